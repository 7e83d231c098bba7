Surviving mutants answered
==========================

Run 25 left 104 of the 169 mutants that survived the draws at seeds 1 to 20
with neither a test nor an argument. The testbench was opened again with its
limits kept, and each of the 104 was read in the RTL and in the draw's
mutated design, then either shown at a port by a new section, argued to
change no port at 4 lanes, or left open with the reason. Every survivor was
simulated again on its own, on the mutated design of each draw that drew
it, with every run of the final testbench (commit 84b4951). The RTL, the
draw and the limits are unchanged.

1. Testbench changes
--------------------

The changes below were made against the testbench of release 1.2's first
record (commit 4aa67aa). No existing check was removed or loosened, every
new section follows the last section of its run and draws its data from a
generator of its own, and the vector files of every run only gained lines.
No run and no script operation was added, so the testbench keeps 11 runs
(12 with either revision's patch). Two changes reach beyond one section:

* the AHB master drives the inverted address on ``ahb_haddr`` after each
  address phase (``htrans`` idle), so a slave that samples the address late
  reads a wrong one in every run;
* the frame tables hold 8,192 frames instead of 4,096, for the drop count
  section of the errors run.

The table lists the new sections by run and marker, with the survivors that
each one catches.

============  ======  ================================================================  ===================
Run           Marker  Check                                                             Catches
============  ======  ================================================================  ===================
operations    2E2     Lone 16-beat combines, timed to the cycle, while each unit takes  S042, S043
                      four write-backs
operations    2E3     Float operands chosen bit by bit (sticky bits at shifts 22 and    S009, S010, S056,
                      25, a rounding carry through 16 ones, magnitudes first apart in   S059, S060
                      bits 15:12, BF16 halves apart in bit 3), in every word and order
operations    2E4     A lone host frame of another communicator in each of the cycles   S065, S067, S068
                      after a completion that queues no work keeps the lone timing
operations    2E5     The same for a lone network frame behind a resend that ends its   S016
                      segment
doubling      2F2     W-form ranks whose sums carry across rank bits 3 to 6, and a      S061 to S065
                      host frame two collectives ahead right after a final combine
hazards       304     Two sets of communicators with host and network frames arriving   S030, S035
                      together, sharing the array
ordering      408     A frame parked at the bottom of the store held across other       S034
                      communicators' replay chains
errors        515     Every reserved header bit on its own, on both inputs              S012
errors        516     8,192 header-only malformed frames bring ``DROP_COUNT`` to        S053
                      0x2008
backpressure  603     One output held until its stage and all 10 FIFO entries are full  S019 to S022
                      while the other output keeps moving, and drops at a nearly full
                      FIFO with the output released at a swept cycle
registers     70F     ``MAP_INDEX`` read twice, then the entry it selects               S050
registers     710     Map reads of entry 300 while rank 0 looks up entries 257, 258     S087
                      and 260 in the same macro
registers     711     Waiters with equal ages show the lowest number, and an age holds  S088, S092
                      at 255 after the stamp wraps
registers     712     A network frame that parks while its communicator waits neither   S091, S098
                      ends the wait nor restarts its age
registers     713     A saturated runner-up replaces the oldest ahead of a younger      S094
                      waiter visited just after it
registers     714     The oldest stays shown while the runner-up passes ages 60 to      S058
                      210, read around the borrows at 64, 128 and 192
registers     715     Context reads while headers of another communicator stream past   S072
registers     716     A parked frame of the next collective keeps the wait              S066
registers     717     No wait starts from a stale payload beat in PC                    S080
registers     718     Both halves of ``ACTIVE`` rewritten with their own values while   S073 to S078
                      a header stands in PC, released one cycle later each round
============  ======  ================================================================  ===================

The eleven runs grew from 371,211 to 532,525 core cycles. The registers run
grew most, from 129,722 to 212,492, and the backpressure runs from about
7,100 to 32,400 each. In the bench check of the merged testbench the eleven
runs took 3.6 s of simulation together, against the limit of 40 s. A mutant
that the backpressure section catches by a frame that never leaves fails
only after the testbench's wait of 200,000 cycles, about 2 s.

All eleven runs pass in Verilator and in the four-state simulator. Both
revisions' testbench patches apply without a change to their context, each
patched generator writes the patched vectors byte for byte, and the bench
check passes with 12 runs for both revisions.

2. Caught per seed
------------------

The table gives the caught mutants of each draw, over all modules and in
control logic, against the bars of 26 and 14, on three testbenches: release
1.1's (commit b99a341) and release 1.2's first record (commit 4aa67aa), both
from run 25, and the testbench of this run (commit 68770f6). The draws of
seeds 1 to 20 are runs of the mutants check from a clean checkout, two cores
each, and the release draw is the record run's (run 30). Each seed draws the
same mutants on every testbench.

=======  ==========  ==========  =====  ==========  ==========  =====  ==========  ==========  =====
Draw     1.1 all     1.1 ctrl    Bars   4aa67aa     4aa67aa     Bars   68770f6     68770f6     Bars
                                        all         control            all         control
=======  ==========  ==========  =====  ==========  ==========  =====  ==========  ==========  =====
release  29/30       17/20       pass   29/30       17/20       pass   29/30       17/20       pass
1        24/30       15/20       fail   25/30       18/20       fail   27/30       18/20       pass
2        28/30       13/20       fail   29/30       14/20       pass   30/30       15/20       pass
3        23/30       18/20       fail   24/30       18/20       fail   25/30       18/20       fail
4        25/30       18/20       fail   25/30       18/20       fail   27/30       19/20       pass
5        24/30       18/20       fail   25/30       18/20       fail   26/30       19/20       pass
6        28/30       17/20       pass   29/30       19/20       pass   29/30       19/20       pass
7        23/30       20/20       fail   24/30       20/20       fail   28/30       20/20       pass
8        24/30       17/20       fail   26/30       17/20       pass   27/30       17/20       pass
9        26/30       19/20       pass   27/30       19/20       pass   29/30       19/20       pass
10       23/30       17/20       fail   24/30       17/20       fail   25/30       18/20       fail
11       28/30       16/20       pass   28/30       17/20       pass   28/30       19/20       pass
12       21/30       15/20       fail   22/30       15/20       fail   24/30       16/20       fail
13       24/30       15/20       fail   26/30       15/20       pass   26/30       16/20       pass
14       25/30       16/20       fail   26/30       16/20       pass   26/30       18/20       pass
15       26/30       16/20       pass   26/30       16/20       pass   27/30       17/20       pass
16       24/30       18/20       fail   24/30       18/20       fail   26/30       19/20       pass
17       26/30       12/20       fail   26/30       12/20       fail   28/30       14/20       pass
18       25/30       19/20       fail   25/30       19/20       fail   28/30       19/20       pass
19       25/30       16/20       fail   25/30       16/20       fail   27/30       17/20       pass
20       26/30       18/20       pass   26/30       18/20       pass   26/30       19/20       pass
=======  ==========  ==========  =====  ==========  ==========  =====  ==========  ==========  =====

On this testbench 18 of the 21 draws meet both bars, against 10 on the
first record's testbench and 6 on release 1.1's. Seeds 3, 10 and 12 still
miss the bar over all modules, at 25, 25 and 24 of 30. Every survivor of
these three draws is one of run 25's or this run's, with an argument or
open in section 5. The release draw keeps 29 of 30 and 17 of 20, and its
four survivors are the clock-gate enables and write-buffer terms of A1 and
A2. The draws took 6 to 23 minutes each, longer than on the first
testbench, because a mutant that stops a frame is caught only after the
testbench's wait of 200,000 cycles (214 mutants hung over the twenty draws).

3. Outcome of each survivor
---------------------------

The table gives each of the 104 survivors that run 25 left open, with the
seeds that drew it and its outcome. A caught survivor names the first run
and the section that catch it. A1 to A8 are the arguments of run 25 and A9
to A31 those of section 4. Open survivors carry a class from section 5: T
for timing or order that the specification leaves free, U for a value that
the interface leaves undefined, L for a sequence beyond the run budget and
N for no showing sequence found. Of the 104, 42 are caught, 42 have an
argument and 20 are open.

.. list-table::
   :header-rows: 1
   :widths: 6 50 12 8 8 16

   * - Id
     - Mutant
     - Module
     - Draw
     - Seeds
     - Outcome
   * - S001
     - rtl/ahb_bridge.sv:173: 'bus_state_next == BUS_DONE' stuck at 0 in '(bus_state_next == BUS_IDLE) \| (bus_state_next == BUS_DONE)', in the logic of u_ahb_bridge.ahb_hreadyout
     - ahb_bridge
     - control
     - 12
     - open, T
   * - S002
     - rtl/ahb_bridge.sv:185: 'fabric_rst_n && accepting && address_phase' inverted as the condition of 'if (fabric_rst_n && accepting && address_phase) begin', in the logic of u_ahb_bridge.hold_address
     - ahb_bridge
     - control
     - 14
     - caught, all runs (AHB master)
   * - S003
     - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk inverted at pin CLK of u_send_unit.u_tx_fifo.g_entry[3].u_gate.u_icg
     - clock_gate
     - all
     - 1
     - open, U
   * - S004
     - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk stuck at 1 at pin CLK of u_psum_store.gen_bank[4].u_bank.u_gate_entry0.u_icg
     - clock_gate
     - all
     - 11
     - A2
   * - S005
     - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.test_enable inverted at pin SE of u_schedule_unit.u_context_copy_gate.u_icg
     - clock_gate
     - all
     - 10
     - A29
   * - S006
     - rtl/context_store.sv:26: u_context_store.read stuck at 1 in 'read \| write', in the logic of u_context_store.u_sram.enable
     - context_store
     - all
     - 10 13 17
     - A9
   * - S007
     - rtl/context_store.sv:26: u_context_store.u_sram.write stuck at 1 in 'read \| write', in the logic of u_context_store.u_sram.enable
     - context_store
     - all
     - 5
     - A9
   * - S008
     - rtl/crossbar.sv:47: u_send_unit.u_crossbar.valid stuck at 1 in 'valid & mirror_closed', in the logic of u_send_unit.u_crossbar.g_output[1].mirror_pass
     - crossbar
     - all
     - 3
     - A17
   * - S009
     - rtl/float_adder.sv:198: u_reduction_array.gen_lane[1].u_lane.u_float_wide.ex1_sticky_shift[1] inverted in 'COUNT_BITS'(position) < ex1_sticky_shift', in the logic of u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped_mask
     - float_adder
     - all
     - 7
     - caught, operations 2E3
   * - S010
     - rtl/float_adder.sv:202: u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped_mask[24] stuck at 0 in 'unaligned & dropped_mask', in the logic of u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped
     - float_adder
     - all
     - 18
     - caught, operations 2E3
   * - S011
     - rtl/header_parser.sv:104: 'in_source == SOURCE_CONFIG' stuck at 0, in the logic of u_header_parser.map_access
     - header_parser
     - all
     - 3
     - open, T
   * - S012
     - rtl/header_parser.sv:69: u_header_parser.in_beat[106] stuck at 0 in '\|in_beat.data[255:96]', in the logic of u_header_parser.reserved_bad
     - header_parser
     - all
     - 18
     - caught, errors 515
   * - S013
     - rtl/header_parser.sv:94: u_header_parser.ph_malformed stuck at 1 in 'ph_malformed \| beat_bad', in the logic of u_header_parser.malformed
     - header_parser
     - all
     - 12
     - A3
   * - S014
     - rtl/operand_arbiter.sv:117: 'data_grant[g] <= 4'b0001 << SOURCE_NETWORK' stuck at 0, in the logic of u_operand_arbiter.data_grant
     - operand_arbiter
     - all
     - 13
     - open, U
   * - S015
     - rtl/operand_arbiter.sv:117: u_core_reset.delayed stuck at 1 in 'data_grant[g] <= 4'b0001 << SOURCE_NETWORK', in the logic of u_operand_arbiter.data_grant
     - operand_arbiter
     - all
     - 16
     - open, U
   * - S016
     - rtl/operand_arbiter.sv:125: u_schedule_unit.u_work_queue.head_item[17] stuck at 1 in '{GROUP_BITS{data_grant[g][SOURCE_INTERNAL]}} & internal_beat.data[g\*GROUP_BITS +: GROUP_BITS]', in the logic of u_header_parser.in_beat
     - operand_arbiter
     - all
     - 4
     - caught, operations 2E5
   * - S017
     - rtl/output_fifo.sv:114: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_host_fifo.g_group[2].group_empty
     - output_fifo
     - all
     - 13
     - open, U
   * - S018
     - rtl/output_fifo.sv:114: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_tx_fifo.g_group[7].group_empty
     - output_fifo
     - all
     - 14
     - open, U
   * - S019
     - rtl/output_fifo.sv:147: u_send_unit.u_host_fifo.reserved_down_two[3] inverted
     - output_fifo
     - control
     - 10
     - caught, backpressure 603
   * - S020
     - rtl/output_fifo.sv:147: u_send_unit.u_tx_fifo.reserved_down_two[3] stuck at 0
     - output_fifo
     - all
     - 12
     - caught, backpressure 603
   * - S021
     - rtl/output_fifo.sv:152: the case match for '3'b100: begin' stuck at 0, in the logic of u_send_unit.u_tx_fifo.credit_next
     - output_fifo
     - control
     - 4
     - caught, backpressure 603
   * - S022
     - rtl/output_fifo.sv:172: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_host_fifo.reserved
     - output_fifo
     - control
     - 16
     - caught, backpressure 603
   * - S023
     - rtl/psum_bank.sv:53: u_psum_store.gen_bank[6].u_bank.valid[0] stuck at 0 in 'valid[0] \| valid[1]', in the logic of u_psum_store.gen_bank[6].u_bank.occupied
     - psum_bank
     - control
     - 12
     - A2
   * - S024
     - rtl/psum_bank.sv:54: u_psum_store.gen_bank[4].u_bank.valid[1] inverted in 'valid[0] & valid[1]', in the logic of u_psum_store.gen_bank[4].u_bank.full
     - psum_bank
     - all
     - 14
     - A2
   * - S025
     - rtl/psum_bank.sv:67: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[3].u_bank.drain
     - psum_bank
     - control
     - 12
     - A2
   * - S026
     - rtl/psum_bank.sv:67: u_psum_store.gen_bank[2].u_bank.drain stuck at 1
     - psum_bank
     - control
     - 20
     - A2
   * - S027
     - rtl/psum_bank.sv:68: 'read \| occupied' stuck at 1 in 'write & (read \| occupied)', in the logic of u_psum_store.gen_bank[6].u_bank.insert
     - psum_bank
     - control
     - 13
     - A12
   * - S028
     - rtl/psum_bank.sv:71: u_psum_store.gen_bank[5].u_bank.ram_enable stuck at 1
     - psum_bank
     - control
     - 17
     - A11
   * - S029
     - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[3].u_bank.ram_write
     - psum_bank
     - control
     - 2
     - A16
   * - S030
     - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[4].u_bank.ram_write
     - psum_bank
     - all
     - 17
     - caught, hazards 304
   * - S031
     - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[7].u_bank.ram_write
     - psum_bank
     - control
     - 14
     - A16
   * - S032
     - rtl/psum_bank.sv:82: bit 0 of 'older ? 2'b01 : 2'b10' stuck at 1, in the logic of u_psum_store.gen_bank[4].u_bank.valid_kept
     - psum_bank
     - all
     - 15
     - A2
   * - S033
     - rtl/psum_bank.sv:85: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_psum_store.gen_bank[0].u_bank.older
     - psum_bank
     - control
     - 15
     - A2
   * - S034
     - rtl/psum_bank.sv:88: u_psum_store.gen_bank[3].u_bank.insert inverted as the condition of 'end else if (insert) begin', in the logic of u_psum_store.gen_bank[3].u_bank.older
     - psum_bank
     - control
     - 2
     - caught, ordering 408
   * - S035
     - rtl/psum_bank.sv:90: u_psum_store.gen_bank[7].u_bank.valid_kept[0] stuck at 1 in 'valid_kept[!insert_position]', in the logic of u_psum_store.gen_bank[7].u_bank.older
     - psum_bank
     - control
     - 20
     - caught, hazards 304
   * - S036
     - rtl/psum_bank.sv:93: 'drain ? !older : older' stuck at 0, in the logic of u_psum_store.gen_bank[3].u_bank.older
     - psum_bank
     - control
     - 19
     - A2
   * - S037
     - rtl/psum_bank.sv:93: u_psum_store.gen_bank[7].u_bank.older stuck at 0 in '!older', in the logic of u_psum_store.gen_bank[7].u_bank.older
     - psum_bank
     - control
     - 17
     - A2
   * - S038
     - rtl/psum_store.sv:142: u_psum_store.gen_bank[0].u_bank.lookup0_row[1] stuck at 1 in 'ex3_address == read0_address', in the logic of u_psum_store.port0_match
     - psum_store
     - all
     - 17
     - A15
   * - S039
     - rtl/psum_store.sv:144: 'ex1_address == read1_address' stuck at 0, in the logic of u_psum_store.port1_match
     - psum_store
     - control
     - 17
     - A13
   * - S040
     - rtl/psum_store.sv:172: 'slot.dtype != DTYPE_INT32' inverted, in the logic of u_psum_store.float_combine
     - psum_store
     - control
     - 19
     - A14
   * - S041
     - rtl/psum_store.sv:183: u_psum_store.slot[290] stuck at 1 in 'slot.read1 & bank_full[port1_unit]', in the logic of u_psum_store.wait_buffer
     - psum_store
     - control
     - 12
     - A2
   * - S042
     - rtl/psum_store.sv:223: 'port1_unit == unit' stuck at 1 in 'port1_read && (port1_unit == unit)', in the logic of u_psum_store.bank_read
     - psum_store
     - all
     - 3
     - caught, operations 2E2
   * - S043
     - rtl/psum_store.sv:223: 'port1_unit == unit' stuck at 1, in the logic of u_psum_store.bank_read
     - psum_store
     - control
     - 17
     - caught, operations 2E2
   * - S044
     - rtl/psum_store.sv:370: u_psum_store.rd_float_combine stuck at 0
     - psum_store
     - all
     - 16
     - A14
   * - S045
     - rtl/psum_store.sv:467: u_psum_store.gen_read_lane[2].port0_buffered stuck at 0
     - psum_store
     - all
     - 20
     - A15
   * - S046
     - rtl/psum_store.sv:486: bit 102 of 'bank_entry0_data[port1_lane_unit]' stuck at 1 in 'port1_word = port1_position ? bank_entry1_data[port1_lane_unit][LOW +: WORD_BITS] :', in the logic of u_psum_store.gen_read_lane[3].port1_word
     - psum_store
     - all
     - 19
     - A2
   * - S047
     - rtl/rank_map.sv:29: u_rank_map.access stuck at 1 in 'access & ~index[8]', in the logic of u_rank_map.enable_low
     - rank_map
     - control
     - 11
     - A10
   * - S048
     - rtl/reduction_lane.sv:106: bit 4 of '{16{take_ex2}} & ex2_value[15:0]' stuck at 0, in the logic of u_reduction_array.gen_lane[1].u_lane.operand_b
     - reduction_lane
     - all
     - 15
     - A19
   * - S049
     - rtl/reduction_lane.sv:187: '!pass_b' stuck at 1 in '!pass_a & !pass_b', in the logic of u_reduction_array.gen_lane[2].u_lane.combine
     - reduction_lane
     - all
     - 14
     - A20
   * - S050
     - rtl/register_file.sv:136: u_register_file.write_access stuck at 1 in 'write_access & (word == WORD_MAP_INDEX)', in the logic of u_register_file.write_map_index
     - register_file
     - control
     - 17
     - caught, registers 70F
   * - S051
     - rtl/register_file.sv:156: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_register_file.irq_level
     - register_file
     - control
     - 13
     - open, T
   * - S052
     - rtl/register_file.sv:255: bit 29 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_register_file.drop_count
     - register_file
     - control
     - 13
     - open, L
   * - S053
     - rtl/register_file.sv:260: u_register_file.drop_count[13] stuck at 0 in 'drop_count + 1'b1', in the logic of u_register_file.drop_count
     - register_file
     - control
     - 11
     - caught, errors 516
   * - S054
     - rtl/register_file.sv:314: u_register_file.waiting_context stuck at 1
     - register_file
     - control
     - 15
     - A30
   * - S055
     - rtl/scan_pkg.sv:163: bit 0 of 'x & y' stuck at 1 in 'generate_bits[0] \| (propagate_bits[0] & carry_in)', in the logic of u_schedule_unit.u_wait_tracker.gen_count[1].best_age
     - scan_pkg
     - all
     - 9
     - open, T
   * - S056
     - rtl/scan_pkg.sv:169: bit 16 of 'x ^ y' stuck at 1 in 'group_propagate[bit_index] & group_generate[source]', in the logic of u_reduction_array.gen_lane[3].u_lane.u_float_wide.rounded
     - scan_pkg
     - all
     - 15
     - caught, operations 2E3
   * - S057
     - rtl/scan_pkg.sv:170: 'group_propagate[bit_index] & group_propagate[source]' stuck at 1 in 'group_propagate[bit_index] & group_propagate[source]', in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.exponent_ab
     - scan_pkg
     - all
     - 18
     - A21
   * - S058
     - rtl/scan_pkg.sv:170: 'group_propagate[bit_index] & group_propagate[source]' stuck at 1 in 'group_propagate[bit_index] & group_propagate[source]', in the logic of u_schedule_unit.u_wait_tracker.gen_count[0].runner_age
     - scan_pkg
     - all
     - 4
     - caught, registers 714
   * - S059
     - rtl/scan_pkg.sv:192: 'group_generate[bit_index] = group_generate[bit_index] \|' inverted, in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.order_full
     - scan_pkg
     - all
     - 5
     - caught, operations 2E3
   * - S060
     - rtl/scan_pkg.sv:192: bit 3 of 'x & y' stuck at 0 in 'group_generate[bit_index] = group_generate[bit_index] \|', in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.gen_narrow.order_low
     - scan_pkg
     - all
     - 7
     - caught, operations 2E3
   * - S061
     - rtl/schedule_decision.sv:121: bit 0 of a constant inverted in '5'(i) >= position', in the logic of u_schedule_unit.u_decision.receives_next
     - schedule_decision
     - all
     - 19
     - caught, doubling 2F2
   * - S062
     - rtl/schedule_decision.sv:121: u_schedule_unit.u_decision.step_after[2] stuck at 0 in '5'(i) >= position', in the logic of u_schedule_unit.u_decision.reach_after
     - schedule_decision
     - all
     - 12
     - caught, doubling 2F2
   * - S063
     - rtl/schedule_decision.sv:134: 'carry[i-1] & value[i-1]' stuck at 0, in the logic of u_schedule_unit.u_decision.map_here
     - schedule_decision
     - all
     - 18
     - caught, doubling 2F2
   * - S064
     - rtl/schedule_decision.sv:134: 'power[i] \| (carry[i-1] & value[i-1])' stuck at 1 in 'carry[i-1] & value[i-1]', in the logic of u_schedule_unit.u_decision.partner_above
     - schedule_decision
     - all
     - 2
     - caught, doubling 2F2
   * - S065
     - rtl/schedule_decision.sv:637: u_schedule_unit.u_decision.send_at_after stuck at 1 in 'end else if (final_step) begin', in the logic of u_schedule_unit.u_decision.continue_exists
     - schedule_decision
     - all
     - 1
     - caught, operations 2E4, doubling 2F2
   * - S066
     - rtl/schedule_decision.sv:696: u_schedule_unit.u_decision.parity stuck at 1 in '!parity', in the logic of u_schedule_unit.u_decision.segments_pending
     - schedule_decision
     - all
     - 7
     - caught, registers 716
   * - S067
     - rtl/schedule_decision.sv:700: u_schedule_unit.u_decision.next_early stuck at 1
     - schedule_decision
     - control
     - 14
     - caught, operations 2E4
   * - S068
     - rtl/schedule_decision.sv:700: u_schedule_unit.u_decision.segments_early[0] stuck at 1 in '\|segments_early', in the logic of u_schedule_unit.u_decision.next_early
     - schedule_decision
     - all
     - 9
     - caught, operations 2E4
   * - S069
     - rtl/schedule_unit.sv:198: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_schedule_unit.pc_valid
     - schedule_unit
     - control
     - 2
     - open, U
   * - S070
     - rtl/schedule_unit.sv:491: u_schedule_unit.config_slot[266] stuck at 1
     - schedule_unit
     - all
     - 18
     - A22
   * - S071
     - rtl/schedule_unit.sv:556: '!expand_copy' stuck at 0 in 'valid_copy & start_copy & !expand_copy', in the logic of u_schedule_unit.slot_data
     - schedule_unit
     - all
     - 10
     - A23
   * - S072
     - rtl/schedule_unit.sv:615: u_schedule_unit.decision_result stuck at 1 in 'header_commit & decision_result', in the logic of u_schedule_unit.context_result_valid
     - schedule_unit
     - control
     - 19
     - caught, registers 715
   * - S073
     - rtl/schedule_unit.sv:704: u_schedule_unit.gen_lookup[1].mask inverted
     - schedule_unit
     - all
     - 17
     - caught, registers 718
   * - S074
     - rtl/schedule_unit.sv:705: u_schedule_unit.gen_lookup[1].value inverted
     - schedule_unit
     - control
     - 5
     - caught, registers 718
   * - S075
     - rtl/schedule_unit.sv:705: u_schedule_unit.gen_lookup[1].value stuck at 0
     - schedule_unit
     - control
     - 11
     - caught, registers 718
   * - S076
     - rtl/schedule_unit.sv:707: '!mask' stuck at 0, in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - all
     - 8
     - caught, registers 718
   * - S077
     - rtl/schedule_unit.sv:707: u_schedule_unit.gen_lookup[1].was_active stuck at 0 in 'was_active & !mask', in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - control
     - 13
     - caught, registers 718
   * - S078
     - rtl/schedule_unit.sv:707: u_schedule_unit.gen_lookup[1].was_active stuck at 1 in 'was_active & !mask', in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - all
     - 16
     - caught, registers 718
   * - S079
     - rtl/schedule_unit.sv:781: 'in_source != SOURCE_CONFIG' inverted, in the logic of u_schedule_unit.ph_reserved
     - schedule_unit
     - all
     - 15
     - open, T
   * - S080
     - rtl/schedule_unit.sv:828: u_schedule_unit.header_commit stuck at 1 in 'header_commit & decision_wait_start', in the logic of u_schedule_unit.wait_start
     - schedule_unit
     - all
     - 1
     - caught, registers 717
   * - S081
     - rtl/send_unit.sv:136: u_send_unit.beat_valid stuck at 1 in 'beat_valid & writeback_tag.map_write', in the logic of u_send_unit.map_write
     - send_unit
     - control
     - 8
     - open, T
   * - S082
     - rtl/send_unit.sv:154: u_send_unit.xb_map_read stuck at 1
     - send_unit
     - all
     - 20
     - A18
   * - S083
     - rtl/send_unit.sv:154: u_send_unit.xb_valid stuck at 1
     - send_unit
     - control
     - 5 10
     - A17
   * - S084
     - rtl/send_unit.sv:233: bit 54 of a constant inverted in 'xb_map_read ? map_read_data : '0', in the logic of u_send_unit.destination_header
     - send_unit
     - all
     - 11
     - A18
   * - S085
     - rtl/skid_buffer.sv:76: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in '!rst_n', in the logic of u_rx_port.u_skid_buffer.ready
     - skid_buffer
     - all
     - 10
     - A31
   * - S086
     - rtl/sram_256x128.sv:15: u_psum_store.gen_bank[7].u_bank.ram_enable stuck at 1 at pin ce_in of u_psum_store.u_bank3_hi.u_ram
     - sram_256x128
     - all
     - 12
     - A11
   * - S087
     - rtl/sram_256x64.sv:15: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk inverted at pin clk of u_rank_map.u_map1.u_macro
     - sram_256x64
     - all
     - 9
     - caught, registers 710
   * - S088
     - u_schedule_unit.u_wait_tracker.now_next[1] inverted in 'memwr_v2', in the logic of u_schedule_unit.u_wait_tracker.start
     - u_wait_tracker
     - all
     - 7
     - caught, registers 711
   * - S089
     - bit 0 of a constant inverted in 'memwr_v2', in the logic of u_schedule_unit.u_work_queue.items
     - u_work_queue
     - all
     - 13
     - A24
   * - S090
     - rtl/wait_tracker.sv:246: u_schedule_unit.u_wait_tracker.visit_before_best stuck at 0 in 'end else if (runner_touched.valid & runner_first) begin', in the logic of u_schedule_unit.u_wait_tracker.visit_before_best_held
     - wait_tracker
     - all
     - 4
     - open, T
   * - S091
     - rtl/wait_tracker.sv:310: u_schedule_unit.u_wait_tracker.touch stuck at 1 in 'touch & (touch_communicator == COMM_BITS'(c))', in the logic of u_schedule_unit.u_wait_tracker.gen_communicator[14].touched
     - wait_tracker
     - control
     - 12
     - caught, registers 712
   * - S092
     - rtl/wait_tracker.sv:311: 'sample_index == COMM_BITS'(c)' stuck at 0, in the logic of u_schedule_unit.u_wait_tracker.gen_communicator[30].visited
     - wait_tracker
     - all
     - 16
     - caught, registers 711
   * - S093
     - rtl/wait_tracker.sv:57: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_schedule_unit.u_wait_tracker.now
     - wait_tracker
     - all
     - 12
     - A25
   * - S094
     - rtl/wait_tracker.sv:71: 'stamp_saturated \|\| (elapsed >= STAMP_BITS'(AGE_LIMIT))' stuck at 0, in the logic of u_schedule_unit.u_wait_tracker.gen_count[0].runner_age
     - wait_tracker
     - all
     - 19
     - caught, registers 713
   * - S095
     - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.best[13] stuck at 1 in 'first_communicator < second_communicator', in the logic of u_schedule_unit.u_wait_tracker.runner_first_by_count
     - wait_tracker
     - all
     - 20
     - A26
   * - S096
     - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.gen_count[1].visit_age[1] stuck at 0 in 'first_age == second_age', in the logic of u_schedule_unit.u_wait_tracker.visit_before_best_by_count
     - wait_tracker
     - all
     - 8
     - open, T
   * - S097
     - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.runner[15] stuck at 1 in 'first_communicator < second_communicator', in the logic of u_schedule_unit.u_wait_tracker.runner_first_by_count
     - wait_tracker
     - all
     - 19
     - A27
   * - S098
     - rtl/wait_tracker.sv:95: '!waiting[touch_communicator]' stuck at 1 in 'touch_start & !waiting[touch_communicator]', in the logic of u_schedule_unit.u_wait_tracker.touch_waiting
     - wait_tracker
     - control
     - 15
     - caught, registers 712
   * - S099
     - rtl/work_queue.sv:38: u_schedule_unit.u_work_queue.count[2] stuck at 0 in 'count != '0', in the logic of u_schedule_unit.u_work_queue.head_valid
     - work_queue
     - all
     - 3
     - A28
   * - S100
     - rtl/work_queue.sv:40: u_schedule_unit.u_work_queue.cancelled[2] stuck at 0 in 'cancelled[read_pointer]', in the logic of u_schedule_unit.u_work_queue.head_cancelled
     - work_queue
     - all
     - 5
     - open, N
   * - S101
     - rtl/work_queue.sv:40: u_schedule_unit.u_work_queue.head_cancelled stuck at 0
     - work_queue
     - all
     - 12
     - open, N
   * - S102
     - rtl/work_queue.sv:64: 'push && (write_pointer == POINTER_BITS'(i))' inverted, in the logic of u_schedule_unit.u_work_queue.cancelled
     - work_queue
     - all
     - 10
     - open, N
   * - S103
     - rtl/work_queue.sv:96: u_schedule_unit.u_work_queue.committed[0] stuck at 0
     - work_queue
     - all
     - 16
     - open, T
   * - S104
     - rtl/work_queue.sv:98: u_schedule_unit.u_work_queue.full stuck at 0
     - work_queue
     - all
     - 14
     - open, T

Together with run 25, the 169 survivors of seeds 1 to 20 stand at 63 caught,
86 argued and 20 open.

4. Arguments
------------

Each argument below holds for every input sequence at 4 lanes. A2 is used
as written in run 25 for S004, S023 to S026, S032, S033, S036, S037, S041
and S046, each traced through its sequence, and A3 for S013. A probe that
counted the events an argument rules out was run beside the testbench for
A13 to A16, A19 and A20 and is not part of the project. It saw none of them
in the eleven runs, which supports the arguments but does not prove them.

A9, the context macro enable (S006, S007). The macro is enabled in every
cycle and its write pin is unchanged, so it holds the same words. Only its
output changes, after a cycle with neither a read nor a write. The schedule
unit takes that output in the first PC cycle of a beat, and uses it only for
a frame start that commits. A beat that needs the context leaves PH only in
a cycle in which its own read reaches the macro, so that read gives the same
word in both designs. A payload beat commits no decision, and a map access
decides a context read that writes nothing back and returns no context
result.

A10, the low rank-map macro enable (S047). The low macro is enabled whenever
index bit 8 is clear, and its write pin is unchanged. The map output is used
only in the cycle after a read, where both designs read the same word, and a
read with bit 8 set selects the high macro, which the mutant does not touch.

A11, the partial-sum macro enables (S028, S086). The macro reads at the
write-back row in an idle cycle, and its write pin is unchanged. The RD
stage uses a macro output only for a port whose read of that unit issued in
the cycle before, and that read enabled the macro in both designs.

A12, a write-back that always enters the buffer (S027). Two write-backs to
one unit are at least three cycles apart at 4 lanes. The mutant still writes
the macro in the cycle of the write-back and also buffers it, so the entry
drains the same word into the same row in the next cycle, or a read of that
row hits the entry with the same word and the drain follows. The entry is
gone before the next write-back, and every read returns the same word.

A13, the port-1 match at distance 1 (S039). The compared addresses carry the
phase, and two issues in consecutive cycles have opposite phases, so the
match is never true at 4 lanes.

A14, the distance-2 float wait (S040, S044). A match at distance 2 needs a
write and a read of one address in the same phase two cycles apart. Within
a frame these belong to different beats and entries, and between frames the
reader's header, which reads nothing, stands between them. The match is
never true, so the float and integer terms of the wait never act.

A15, port-0 hazards and bypass (S038, S045). Port 0 reads a park entry in a
replay or the own entry in an exclusive subtract or final resend. Either was
written at least six cycles before the read, a whole slot and the reader's
header lying between. Port 0 therefore never matches a write in flight,
including the entry with bit 3 inverted, and by A2 never meets a buffered
entry, so its bypass flag is 0 after every read.

A16, write-back data written into the row that is read (S029, S031, bank 3).
A read and a write-back of one unit meet only at a replay's park read
against the accumulator write of an earlier beat, or at a frame start
against the write-back of the frame ahead. In bank 3 both cases read a park
entry of beat 0 or 1, which its own replay consumes and a later park
rewrites before it is read again. The same mutant in bank 0 (S030) is caught,
because the accumulator of beat 0 is read again by resends.

A17, the crossbar's valid term (S008, S083). The destination bits, the map
result flag and the valid flag are reset together and load from the same
beat valid in the same cycle, so each destination bit implies the valid
flag in every cycle and the valid term is redundant.

A18, the destination header of a transmit header (S082, S084). A header slot
sets the map-read flag whenever it goes to tx, and a transmit header reaches
the FIFO or the output stage only through that path. In every cycle in which
such a header is pushed, the destination header already selects the map
data, so a stuck flag or an inverted constant bit of the other arm is never
seen.

A19, the EX2 operand forward (S048). The forward from EX2 is selected only
for a slot issued two cycles after a producer of the same entry, which does
not arise at 4 lanes (specification, section 6.3). In cycles without a
valid slot the lanes' result registers do not load.

A20, pass-B slots (S049). PASS_B is set only for host replays and resends,
which are internal work whose payload slots carry zero data, so operand A is
0 in every valid PASS_B slot and the changed term gives B.

A21, the exponent difference (S057). Only the carry into bit 7 of the
exponent difference changes. Bit 7 is read only through the shift selected
when A's exponent is not below B's, and every pair of exponents for which
the carry could differ there has A below B. All 65,536 exponent pairs were
checked in a script.

A22, the map-read flag of a map write (S070). The flag loads the rank map's
read select, which A6 covers, and selects the map data into the destination
header, which only a slot bound for tx reaches, and a configuration slot
never goes to tx.

A23, the upper bits of a header slot (S071). A network or host header with
any bit set in 255:96 is malformed and dropped, and a dropped header's slot
is never valid. An internal item carries 19 bits, and a configuration access
reads only bits 63:0 of its slot and reaches no output FIFO.

A24, the reset value of a work-queue entry (S089). After a core reset an
entry is read as work only after its push, which writes every bit and clears
its cancel flag. Before that push only bits 9:4 reach the cancel check,
whose flag the push clears. This is A8 for the whole reset value.

A25, the reset value of the tick count (S093). The count and the stamps then
run offset by 16 modulo 512, and no stamp is written in the first cycle after
reset, because the touch inputs are reset by the same reset. Every age is a
difference of count and stamp, so ages, saturation, order and outputs are
unchanged, and no output reads the count itself.

A26, the runner-up age compare in tick cycles (S095). The changed compare is
used only when the runner-up's age is 0 in a tick cycle. A valid runner-up
was stamped in an earlier cycle and is visited at least every 64 ticks, so
its age in a tick cycle is at least 1.

A27, the runner-up number compare in cycles without a tick (S097). With the
best at age 0, the runner-up left by the previous cycle was ordered for the
same count, so it also has age 0 and a higher number. Both the original and
the changed compare are then false.

A28, a full work queue (S099). The changed term differs only when four items
are queued. Under strict priority the queue never holds more than three
(specification, section 6.2, and the pipeline model's check).

A29, the test pin of the context-copy gate (S005). With the gate open in
every cycle, the copy reloads while PC holds a payload beat or nothing, where
the decision's outputs are not taken. Every frame start reloads the copy in
its first PC cycle in both designs, and the decision is taken only at the
commit of that header.

A30, the context flag (S054). A context result comes only for a context
command, which sets the flag in the same cycle, and the bridge holds the bus
until the result, so the flag is set whenever a result arrives. This is A5
for the context flag.

A31, the receive skid buffer's ready in reset (S085). The changed term
differs only in the last cycle of a core reset with a beat held in the skid
register. The valid flags clear at the first reset edge, and the internal
reset lasts at least 7 cycles (specification, section 8.4), so no beat is
held by then.

5. Open survivors
-----------------

Twenty survivors stay open. Each changes a port for some input sequence,
and none of them has a test.

Sixteen show only where the specification leaves a value or a cycle free, so
a test would have to fix behaviour that the specification does not:

* U, values left undefined: S003, S014, S015, S017, S018 and S069 change
  ``tx_tdata`` or ``host_out_tdata`` only while ``tvalid`` is low in or just
  after a core reset, where the interface (section 6) leaves tdata
  undefined.
* T, timing and order left free: S001 adds one AHB wait state to every
  transfer, whose number the interface (section 4.1) does not fix. S011 can
  move input ready or a pick by one cycle. S051 lets ``irq`` fall up to one
  fabric cycle later at a core reset. S055, S090 and S096 show the old best
  waiter for one more cycle, or place a waiter at its next visit, within the
  64 cycles that ``WAIT_STATUS`` may lag. S103 and S104 move a host
  frame's start by one cycle in the hold flag's one case (section 6.2,
  corrected in this release), and S079 does the same when a configuration
  beat sits in PH, a case not shown to be reachable. S081 performs a map write that a core reset
  cut, whose transfer is answered with ERROR and may or may not have taken
  effect.

The other four have a showing sequence that no test holds yet:

* L: S052 keeps bit 29 of ``DROP_COUNT`` clear, which shows after 2^29
  drops, about 537 million core cycles against the bench's budget of about
  5 million.
* N: S100, S101 and S102 lose or misplace the cancel flag of a queued item.
  They show only when a stopped communicator is active again before its old
  item issues and the new collective calls for that item. No such sequence
  was found.

6. Revisions
------------

Revision B was drawn again at seeds 41 to 57, on the testbench of release
1.2's first record (commit 4aa67aa), while the sections above were written.
Two mutants fell on the revision's changed lines, and both were caught:

.. code-block:: text

   seed 41  rtl/register_file.sv:159: irq_set[1] inverted              caught, test=ordering
   seed 50  rtl/register_file.sv:176: write_irq_enable stuck at 0      caught, test=errors

Seeds 58 to 72 were then drawn on the testbench of this run (commit
68770f6), beside the record and release runs. Two mutants fell on changed
lines, and both were caught:

.. code-block:: text

   seed 63  rtl/register_file.sv:176: write_irq_enable inverted        caught, test=errors
   seed 69  rtl/register_file.sv:176: write_irq_enable stuck at 1      caught, test=errors

The compare of the wait's age with ``LATE_LIMIT`` and bit 3 of the status and
of the interrupt level were not drawn in any of the 72 seeds, as a search
of every draw's mutant list for the revision's new signals confirms, and
still rest on ``+test=late`` alone.

Ten of the 17 draws at seeds 41 to 57 met both bars on the earlier
testbench, and 7 of the 15 at seeds 58 to 72 on this one. The draws that
miss a bar miss it on base logic that the revision shares. Of the 111
survivors at seeds 58 to 72, 101 are mutants that no base draw at seeds 1
to 20 drew, so they are outside the survivors answered here and have
neither a test nor an argument. The testbench's margin over the bars at
seeds beyond 20 is therefore not established.

Revision A was drawn at seeds 1 to 6 on the testbench of this run. All six
draws met both bars, and two mutants fell on the revision's new arbiter
logic, both caught:

.. code-block:: text

   seed 3  rtl/operand_arbiter.sv:87: 'eligible[SOURCE_NETWORK] & !host_turn' stuck at 1   hung, test=ordering
   seed 6  rtl/operand_arbiter.sv:118: take stuck at 0 in 'take & !frame_open'             caught, test=arbitration

The changed lines of each draw were found from the revision's patch. A
condition can be named by the line after its own, so the draws were also
searched for the revision's new signal names.

7. Not checked
--------------

* The arguments are reasoned from the RTL. The probes that support A13 to
  A16, A19 and A20 ran beside the testbench and are not kept.
* Several kills rest on exact timing, which an RTL change could move out of
  reach: S019 and S020 on one event at a full FIFO, S034 on the reset
  contents of a buffer entry and on the ordering run's earlier sections,
  S058 and S094 on the scan phase, and S073 to S078 on release delays that
  the section sweeps over two narrow windows.
* S003 is open only for its reset cycle. Outside reset, the claim that no
  push overwrites the head of a non-empty FIFO rests on the credit bound,
  which was read from the RTL and not proved.
* Gate-level runs, coverage and the release draw ran on the new testbench
  only in the record and release runs of run 30.
* S097's argument rests on an ordering of the pair that a probe saw hold in
  every run, but the exact condition that it needs never occurred in the
  testbench.
* Revision B's draws at seeds 41 to 57 ran on the earlier testbench, and
  their survivors were not simulated again on this one.
* S011 and S079 were not shown at a port by any sequence. Their class T
  rests on reading the RTL.
