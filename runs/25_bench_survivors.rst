Testbench survivors of the mutants check
=========================================

The mutants check draws 30 mutants over all modules and 20 more in control
logic, and the testbench must catch 26 and 14 of them. At release 1.1 the
release draw passed, but most other seeds missed a bar on survivors in the
base logic (design review, R9). For release 1.2 the testbench was opened for
change with its limits kept. The base was drawn at the release draw and at
seeds 1 to 20, the testbench gained checks for the survivors that the ports
can show, and the draws were run again on the new testbench. Every run used
``signoff run signoff/scan_engine.toml --only mutants`` on five cores, with
the RTL, the draw and the limits unchanged.

1. Testbench changes against release 1.1
----------------------------------------

The checks below were added to the vector generator, whose reference model
is unchanged. No existing check was removed or loosened. Every existing
section of every run is unchanged, the vectors of the six other cases are
the same byte for byte, and each new section follows the last one of its
run. The registers run gained one script operation (0x20),
a transfer with ``hsel`` low, and the errors run one more (0x21), a poll
that accepts only the old or the new value of a register. The testbench
keeps 11 runs (12 with either revision's patch). All of them pass in
Verilator, and the three changed runs pass in the four-state simulator.

The table lists the new sections by run, with the marker that each one
prints and the survivors that it answers.

=============  ======  ==============================================================  ==========================
Run            Marker  Check                                                           Answers
=============  ======  ==============================================================  ==========================
registers      708     A runner-up that is stopped is not shown when the oldest        ``wait_tracker`` runner-up
                       completes (eight rounds at moving scan positions)               refresh
registers      709     A network frame that parks first starts the wait, and the       park start, its current
                       completing combine ends it                                      term
registers      70A     Rank-map writes leave ``MAP_DATA_LO`` and ``MAP_DATA_HI`` as    map read completion, map
                       written, and entries 44 and 300 do not reach each other         macro enables
registers      70B     Tick period at dividers 2999 and 1499 over ten periods          tick compare
registers      70C     Transfers with ``hsel`` low are not taken (operation 0x20)      AHB select
registers      70D     A write to ``EVENT`` is ignored while an event is held          read decode
registers      70E     ``EVENT`` polled while each of 92 collectives completes, each   event sequence update
                       read giving no event or the whole new one
errors         512     A header with one ``tkeep`` lane clear is dropped, for all 32   keep reduction of the
                       lanes on both inputs                                            receive port
errors         513     One lane clear on the first payload beat poisons the            none, the survivor is A3
                       collective
errors         514     ``DROP_CAUSE`` polled while drops of two causes alternate over  drop cause update
                       92 rounds, each read giving the old or the whole new cause
                       (operation 0x21)
doubling       2F1     512 ranks and four segments park a frame at each of the 10      park bits of the context
                       steps, in both parities                                         macro
=============  ======  ==============================================================  ==========================

The new sections lengthen three runs. At the built lane count of 4 the
registers run grew from 67,429 to 129,722 core cycles, the errors run from
20,172 to 30,973 and the doubling run from 59,344 to 61,718. The eleven runs
took 3.2 s of simulation together in the bench check, against the limit of
40 s.

Revision B's testbench patch no longer applied, because its two new script
operations follow the last one of the list, where 0x20 and 0x21 now stand.
Its context was refreshed, with the added and removed lines unchanged, and
the vectors that its patched generator writes equal the patched ones. Both
revisions' patches apply (``git apply --check``), and both patched
testbenches pass with their 12 runs. Revision A's patch applied unchanged.

2. Caught per seed
------------------

The table gives the caught mutants of each draw, over all modules and in
control logic, against the bars of 26 and 14. The draws before the changes
ran from a clean checkout of the release 1.1 testbench (commit b99a341).
The draws after the changes are runs of the mutants check on the
testbench of release 1.2 (commit 4aa67aa, the record run's), each draw with
its own seed. The last column
gives how many of the draw's survivors the final testbench catches when
each survivor is simulated again on its own with every run, as the check
does. That column is not a run of the check. A mutant that a proof shows
to change no output, or that the check sets aside, is replaced and does
not count.

=======  ==========  ==========  =====  ==========  ==========  =====  =========  ==========
Draw     All         Control     Bars   All         Control     Bars   Bench      Survivors
=======  ==========  ==========  =====  ==========  ==========  =====  =========  ==========
release  29/30       17/20       pass   29/30       17/20       pass   4aa67aa    0/4
1        24/30       15/20       fail   25/30       18/20       fail   4aa67aa    4/11
2        28/30       13/20       fail   29/30       14/20       pass   4aa67aa    2/9
3        23/30       18/20       fail   24/30       18/20       fail   4aa67aa    1/9
4        25/30       18/20       fail   25/30       18/20       fail   4aa67aa    0/7
5        24/30       18/20       fail   25/30       18/20       fail   4aa67aa    1/8
6        28/30       17/20       pass   29/30       19/20       pass   4aa67aa    3/5
7        23/30       20/20       fail   24/30       20/20       fail   4aa67aa    1/7
8        24/30       17/20       fail   26/30       17/20       pass   4aa67aa    2/9
9        26/30       19/20       pass   27/30       19/20       pass   4aa67aa    1/5
10       23/30       17/20       fail   24/30       17/20       fail   4aa67aa    1/10
11       28/30       16/20       pass   28/30       17/20       pass   4aa67aa    1/6
12       21/30       15/20       fail   22/30       15/20       fail   4aa67aa    1/14
13       24/30       15/20       fail   26/30       15/20       pass   4aa67aa    2/11
14       25/30       16/20       fail   26/30       16/20       pass   4aa67aa    1/9
15       26/30       16/20       pass   26/30       16/20       pass   4aa67aa    0/8
16       24/30       18/20       fail   24/30       18/20       fail   4aa67aa    0/8
17       26/30       12/20       fail   26/30       12/20       fail   4aa67aa    0/12
18       25/30       19/20       fail   25/30       19/20       fail   4aa67aa    0/6
19       25/30       16/20       fail   25/30       16/20       fail   4aa67aa    0/9
20       26/30       18/20       pass   26/30       18/20       pass   4aa67aa    0/6
=======  ==========  ==========  =====  ==========  ==========  =====  =========  ==========

Before the changes, 6 of the 21 draws met both bars: the release draw and
seeds 6, 9, 11, 15 and 20. On the testbench of release 1.2, 10 do: the
release draw and seeds 2, 6, 8, 9, 11, 13, 14, 15 and 20. The release draw
keeps 29 of 30 and 17 of 20, because its four survivors are clock-gate
enables and write-buffer terms that no port shows (A1, A2). Seeds 1, 3, 4,
5, 7, 10, 12, 16, 18 and 19 still miss the bar over all modules, at 22 to
25 of 30, and seed 17 the bar in control logic, at 12 of 20. Over seeds 1
to 20 the final testbench catches 21 of the 169 survivors when they are
simulated again, in the register file, the receive ports, the rank map,
the wait tracker and the context macro. Earlier runs of the release draw
and seeds 1 to 5 on intermediate testbenches gave the same or one fewer
caught mutant and are not listed.

3. Survivors
------------

Every mutant that survived the testbench of release 1.1 is listed once,
with the seeds that drew it (R for the release draw) and its outcome on the
new testbench. A caught mutant names the run that catches it. An entry A1
to A8 refers to the arguments of section 4. Open entries have neither a
test nor an argument yet. Of the 169 survivors, 21 are caught, 44 have an
argument and 104 are open.

.. list-table::
   :header-rows: 1
   :widths: 56 12 8 10 14

   * - Mutant
     - Module
     - Draw
     - Seeds
     - Outcome
   * - rtl/ahb_bridge.sv:104: u_ahb_bridge.ahb_hsel stuck at 1 in 'ahb_hsel & ahb_hready', in the logic of u_ahb_bridge.address_phase
     - ahb_bridge
     - control
     - 1
     - caught, registers
   * - rtl/ahb_bridge.sv:173: 'bus_state_next == BUS_DONE' stuck at 0 in '(bus_state_next == BUS_IDLE) \| (bus_state_next == BUS_DONE)', in the logic of u_ahb_bridge.ahb_hreadyout
     - ahb_bridge
     - control
     - 12
     - open
   * - rtl/ahb_bridge.sv:185: 'fabric_rst_n && accepting && address_phase' inverted as the condition of 'if (fabric_rst_n && accepting && address_phase) begin', in the logic of u_ahb_bridge.hold_address
     - ahb_bridge
     - control
     - 14
     - open
   * - rtl/ahb_bridge.sv:192: u_ahb_bridge.fabric_rst_n stuck at 1 in 'fabric_rst_n && bus_state == BUS_CAPTURE', in the logic of u_ahb_bridge.hold_wdata
     - ahb_bridge
     - control
     - 9
     - A4
   * - rtl/ahb_bridge.sv:312: u_ahb_bridge.link_issue inverted as the condition of 'if (link_issue) begin', in the logic of u_ahb_bridge.request_address
     - ahb_bridge
     - all
     - 1
     - A4
   * - rtl/ahb_bridge.sv:312: u_ahb_bridge.link_issue inverted as the condition of 'if (link_issue) begin', in the logic of u_ahb_bridge.request_wdata
     - ahb_bridge
     - control
     - 2
     - A4
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk inverted at pin CLK of u_send_unit.u_tx_fifo.g_entry[3].u_gate.u_icg
     - clock_gate
     - all
     - 1
     - open
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk stuck at 0 at pin CLK of u_psum_store.gen_bank[0].u_bank.u_gate_entry0.u_icg
     - clock_gate
     - all
     - 6
     - A2
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk stuck at 1 at pin CLK of u_psum_store.gen_bank[4].u_bank.u_gate_entry0.u_icg
     - clock_gate
     - all
     - 11
     - open
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.test_enable inverted at pin SE of u_psum_store.gen_bank[6].u_bank.u_gate_entry1.u_icg
     - clock_gate
     - all
     - 8
     - A1
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.test_enable inverted at pin SE of u_reduction_array.gen_lane[1].u_lane.u_gate_float_ex1.u_icg
     - clock_gate
     - all
     - 20
     - A1
   * - rtl/clock_gate.sv:13: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.test_enable inverted at pin SE of u_schedule_unit.u_context_copy_gate.u_icg
     - clock_gate
     - all
     - 10
     - open
   * - rtl/clock_gate.sv:13: u_reduction_array.gen_lane[2].u_lane.u_gate_float_ex2.enable stuck at 1 at pin ENA of u_reduction_array.gen_lane[2].u_lane.u_gate_float_ex2.u_icg
     - clock_gate
     - all
     - 7
     - A1
   * - rtl/context_store.sv:26: u_context_store.read stuck at 1 in 'read \| write', in the logic of u_context_store.u_sram.enable
     - context_store
     - all
     - 10 13 17
     - open
   * - rtl/context_store.sv:26: u_context_store.u_sram.write stuck at 1 in 'read \| write', in the logic of u_context_store.u_sram.enable
     - context_store
     - all
     - 5
     - open
   * - rtl/crossbar.sv:47: u_send_unit.u_crossbar.valid stuck at 1 in 'valid & mirror_closed', in the logic of u_send_unit.u_crossbar.g_output[1].mirror_pass
     - crossbar
     - all
     - 3
     - open
   * - rtl/float_adder.sv:198: u_reduction_array.gen_lane[1].u_lane.u_float_wide.ex1_sticky_shift[1] inverted in 'COUNT_BITS'(position) < ex1_sticky_shift', in the logic of u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped_mask
     - float_adder
     - all
     - 7
     - open
   * - rtl/float_adder.sv:202: u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped_mask[24] stuck at 0 in 'unaligned & dropped_mask', in the logic of u_reduction_array.gen_lane[1].u_lane.u_float_wide.dropped
     - float_adder
     - all
     - 18
     - open
   * - rtl/header_parser.sv:104: 'in_source == SOURCE_CONFIG' stuck at 0, in the logic of u_header_parser.map_access
     - header_parser
     - all
     - 3
     - open
   * - rtl/header_parser.sv:69: u_header_parser.in_beat[106] stuck at 0 in '\|in_beat.data[255:96]', in the logic of u_header_parser.reserved_bad
     - header_parser
     - all
     - 18
     - open
   * - rtl/header_parser.sv:94: u_header_parser.beat_bad stuck at 0 in 'ph_malformed \| beat_bad', in the logic of u_header_parser.malformed
     - header_parser
     - all
     - 4
     - A3
   * - rtl/header_parser.sv:94: u_header_parser.ph_malformed stuck at 1 in 'ph_malformed \| beat_bad', in the logic of u_header_parser.malformed
     - header_parser
     - all
     - 12
     - open
   * - rtl/host_port.sv:55: u_host_port.held_keep[26] stuck at 1 in '&held_keep', in the logic of u_host_port.beat
     - host_port
     - all
     - 12
     - caught, errors
   * - rtl/host_port.sv:55: u_host_port.held_keep[3] stuck at 1 in '&held_keep', in the logic of u_host_port.beat
     - host_port
     - all
     - 8
     - caught, errors
   * - rtl/host_port.sv:55: u_host_port.held_keep[4] stuck at 1 in '&held_keep', in the logic of u_host_port.beat
     - host_port
     - all
     - 13
     - caught, errors
   * - rtl/operand_arbiter.sv:117: 'data_grant[g] <= 4'b0001 << SOURCE_NETWORK' stuck at 0, in the logic of u_operand_arbiter.data_grant
     - operand_arbiter
     - all
     - 13
     - open
   * - rtl/operand_arbiter.sv:117: u_core_reset.delayed stuck at 1 in 'data_grant[g] <= 4'b0001 << SOURCE_NETWORK', in the logic of u_operand_arbiter.data_grant
     - operand_arbiter
     - all
     - 16
     - open
   * - rtl/operand_arbiter.sv:125: u_schedule_unit.u_work_queue.head_item[17] stuck at 1 in '{GROUP_BITS{data_grant[g][SOURCE_INTERNAL]}} & internal_beat.data[g\*GROUP_BITS +: GROUP_BITS]', in the logic of u_header_parser.in_beat
     - operand_arbiter
     - all
     - 4
     - open
   * - rtl/output_fifo.sv:114: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_host_fifo.g_group[2].group_empty
     - output_fifo
     - all
     - 13
     - open
   * - rtl/output_fifo.sv:114: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_tx_fifo.g_group[7].group_empty
     - output_fifo
     - all
     - 14
     - open
   * - rtl/output_fifo.sv:147: u_send_unit.u_host_fifo.reserved_down_two[3] inverted
     - output_fifo
     - control
     - 10
     - open
   * - rtl/output_fifo.sv:147: u_send_unit.u_tx_fifo.reserved_down_two[3] stuck at 0
     - output_fifo
     - all
     - 12
     - open
   * - rtl/output_fifo.sv:152: the case match for '3'b100: begin' stuck at 0, in the logic of u_send_unit.u_tx_fifo.credit_next
     - output_fifo
     - control
     - 4
     - open
   * - rtl/output_fifo.sv:172: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_send_unit.u_host_fifo.reserved
     - output_fifo
     - control
     - 16
     - open
   * - rtl/output_fifo.sv:86: '~rst_n' stuck at 0 in '(push & (write_slot == POINTER_BITS'(i))) \| ~rst_n', in the logic of u_send_unit.u_tx_fifo.g_entry[1].entry_enable
     - output_fifo
     - control
     - 10
     - A1
   * - rtl/psum_bank.sv:109: 'insert & insert_position' stuck at 1, in the logic of u_psum_store.gen_bank[1].u_bank.u_gate_entry1.enable
     - psum_bank
     - all
     - 5
     - A2
   * - rtl/psum_bank.sv:109: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in '!rst_n', in the logic of u_psum_store.gen_bank[2].u_bank.u_gate_entry1.enable
     - psum_bank
     - control
     - 16
     - A1
   * - rtl/psum_bank.sv:146: u_psum_store.gen_bank[3].u_bank.insert_position stuck at 1 in 'incoming0 ? insert_position : match0[1]', in the logic of u_psum_store.gen_bank[3].u_bank.lookup0_position
     - psum_bank
     - all
     - 10
     - A2
   * - rtl/psum_bank.sv:53: u_psum_store.gen_bank[6].u_bank.valid[0] stuck at 0 in 'valid[0] \| valid[1]', in the logic of u_psum_store.gen_bank[6].u_bank.occupied
     - psum_bank
     - control
     - 12
     - open
   * - rtl/psum_bank.sv:54: u_psum_store.gen_bank[4].u_bank.valid[1] inverted in 'valid[0] & valid[1]', in the logic of u_psum_store.gen_bank[4].u_bank.full
     - psum_bank
     - all
     - 14
     - open
   * - rtl/psum_bank.sv:67: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[3].u_bank.drain
     - psum_bank
     - control
     - 12
     - open
   * - rtl/psum_bank.sv:67: u_psum_store.gen_bank[2].u_bank.drain stuck at 1
     - psum_bank
     - control
     - 20
     - open
   * - rtl/psum_bank.sv:68: 'read \| occupied' stuck at 1 in 'write & (read \| occupied)', in the logic of u_psum_store.gen_bank[6].u_bank.insert
     - psum_bank
     - control
     - 13
     - open
   * - rtl/psum_bank.sv:69: '!older' stuck at 0, in the logic of u_psum_store.gen_bank[4].u_bank.insert_position
     - psum_bank
     - control
     - R
     - A2
   * - rtl/psum_bank.sv:69: u_psum_store.gen_bank[0].u_bank.older stuck at 1 in '!older', in the logic of u_psum_store.gen_bank[0].u_bank.insert_position
     - psum_bank
     - control
     - 1
     - A2
   * - rtl/psum_bank.sv:69: u_psum_store.gen_bank[0].u_bank.valid[1] stuck at 0 in 'valid[!older]', in the logic of u_psum_store.gen_bank[0].u_bank.insert_position
     - psum_bank
     - control
     - 15
     - A2
   * - rtl/psum_bank.sv:69: u_psum_store.gen_bank[1].u_bank.older inverted in '!older', in the logic of u_psum_store.gen_bank[1].u_bank.insert_position
     - psum_bank
     - control
     - 17
     - A2
   * - rtl/psum_bank.sv:69: u_psum_store.gen_bank[4].u_bank.older stuck at 1 in '!older', in the logic of u_psum_store.gen_bank[4].u_bank.insert_position
     - psum_bank
     - all
     - 12
     - A2
   * - rtl/psum_bank.sv:69: u_psum_store.gen_bank[7].u_bank.older stuck at 1 in 'valid[!older] ? older : !older', in the logic of u_psum_store.gen_bank[7].u_bank.insert_position
     - psum_bank
     - control
     - 19
     - A2
   * - rtl/psum_bank.sv:71: u_psum_store.gen_bank[5].u_bank.ram_enable stuck at 1
     - psum_bank
     - control
     - 17
     - open
   * - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[3].u_bank.ram_write
     - psum_bank
     - control
     - 2
     - open
   * - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[4].u_bank.ram_write
     - psum_bank
     - all
     - 17
     - open
   * - rtl/psum_bank.sv:72: '!read' stuck at 1, in the logic of u_psum_store.gen_bank[7].u_bank.ram_write
     - psum_bank
     - control
     - 14
     - open
   * - rtl/psum_bank.sv:82: bit 0 of 'older ? 2'b01 : 2'b10' stuck at 1, in the logic of u_psum_store.gen_bank[4].u_bank.valid_kept
     - psum_bank
     - all
     - 15
     - open
   * - rtl/psum_bank.sv:82: u_psum_store.gen_bank[1].u_bank.drain stuck at 1 as the condition of 'drain ? (older ? 2'b01 : 2'b10) & valid : valid', in the logic of u_psum_store.gen_bank[1].u_bank.valid_kept
     - psum_bank
     - control
     - 2
     - A2
   * - rtl/psum_bank.sv:82: u_psum_store.gen_bank[7].u_bank.valid[1] inverted in '(older ? 2'b01 : 2'b10) & valid', in the logic of u_psum_store.gen_bank[7].u_bank.valid_kept
     - psum_bank
     - all
     - 5
     - A2
   * - rtl/psum_bank.sv:85: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_psum_store.gen_bank[0].u_bank.older
     - psum_bank
     - control
     - 15
     - open
   * - rtl/psum_bank.sv:88: u_psum_store.gen_bank[3].u_bank.insert inverted as the condition of 'end else if (insert) begin', in the logic of u_psum_store.gen_bank[3].u_bank.older
     - psum_bank
     - control
     - 2
     - open
   * - rtl/psum_bank.sv:90: u_psum_store.gen_bank[6].u_bank.insert_position stuck at 0 as the condition of 'valid_kept[!insert_position]', in the logic of u_psum_store.gen_bank[6].u_bank.older
     - psum_bank
     - all
     - 16
     - A2
   * - rtl/psum_bank.sv:90: u_psum_store.gen_bank[7].u_bank.insert_position stuck at 0 in '!insert_position', in the logic of u_psum_store.gen_bank[7].u_bank.older
     - psum_bank
     - all
     - 7
     - A2
   * - rtl/psum_bank.sv:90: u_psum_store.gen_bank[7].u_bank.valid_kept[0] stuck at 1 in 'valid_kept[!insert_position]', in the logic of u_psum_store.gen_bank[7].u_bank.older
     - psum_bank
     - control
     - 20
     - open
   * - rtl/psum_bank.sv:93: '!older' inverted, in the logic of u_psum_store.gen_bank[5].u_bank.older
     - psum_bank
     - control
     - 6
     - A2
   * - rtl/psum_bank.sv:93: 'drain ? !older : older' stuck at 0, in the logic of u_psum_store.gen_bank[3].u_bank.older
     - psum_bank
     - control
     - 19
     - open
   * - rtl/psum_bank.sv:93: u_psum_store.gen_bank[7].u_bank.older stuck at 0 in '!older', in the logic of u_psum_store.gen_bank[7].u_bank.older
     - psum_bank
     - control
     - 17
     - open
   * - rtl/psum_store.sv:105: u_core_reset.delayed stuck at 1 in 'phase <= 1'b0;', in the logic of u_psum_store.gen_halves.phase
     - psum_store
     - control
     - 8
     - A7
   * - rtl/psum_store.sv:142: u_psum_store.gen_bank[0].u_bank.lookup0_row[1] stuck at 1 in 'ex3_address == read0_address', in the logic of u_psum_store.port0_match
     - psum_store
     - all
     - 17
     - open
   * - rtl/psum_store.sv:144: 'ex1_address == read1_address' stuck at 0, in the logic of u_psum_store.port1_match
     - psum_store
     - control
     - 17
     - open
   * - rtl/psum_store.sv:172: 'slot.dtype != DTYPE_INT32' inverted, in the logic of u_psum_store.float_combine
     - psum_store
     - control
     - 19
     - open
   * - rtl/psum_store.sv:183: u_psum_store.slot[290] stuck at 1 in 'slot.read1 & bank_full[port1_unit]', in the logic of u_psum_store.wait_buffer
     - psum_store
     - control
     - 12
     - open
   * - rtl/psum_store.sv:223: 'port1_unit == unit' stuck at 1 in 'port1_read && (port1_unit == unit)', in the logic of u_psum_store.bank_read
     - psum_store
     - all
     - 3
     - open
   * - rtl/psum_store.sv:223: 'port1_unit == unit' stuck at 1, in the logic of u_psum_store.bank_read
     - psum_store
     - control
     - 17
     - open
   * - rtl/psum_store.sv:370: u_psum_store.rd_float_combine stuck at 0
     - psum_store
     - all
     - 16
     - open
   * - rtl/psum_store.sv:430: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 0 in '!rst_n', in the logic of u_psum_store.u_gate_operand_a.enable
     - psum_store
     - control
     - 2
     - A1
   * - rtl/psum_store.sv:467: u_psum_store.gen_read_lane[2].port0_buffered stuck at 0
     - psum_store
     - all
     - 20
     - open
   * - rtl/psum_store.sv:486: bit 102 of 'bank_entry0_data[port1_lane_unit]' stuck at 1 in 'port1_word = port1_position ? bank_entry1_data[port1_lane_unit][LOW +: WORD_BITS] :', in the logic of u_psum_store.gen_read_lane[3].port1_word
     - psum_store
     - all
     - 19
     - open
   * - rtl/rank_map.sv:29: u_rank_map.access stuck at 1 in 'access & ~index[8]', in the logic of u_rank_map.enable_low
     - rank_map
     - control
     - 11
     - open
   * - rtl/rank_map.sv:30: u_rank_map.enable_high stuck at 1
     - rank_map
     - all
     - 6
     - caught, registers
   * - rtl/rank_map.sv:35: u_rank_map.read_high inverted in 'read_high <= index[8];', in the logic of u_rank_map.read_high
     - rank_map
     - all
     - 3
     - A6
   * - rtl/reduction_array.sv:57: '!rst_n' inverted, in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex1
     - reduction_array
     - control
     - 1
     - A1
   * - rtl/reduction_array.sv:57: u_reduction_array.in_valid stuck at 1 in 'in_valid \| !rst_n', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex1
     - reduction_array
     - all
     - 4
     - A1
   * - rtl/reduction_array.sv:58: '!rst_n' inverted, in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex2
     - reduction_array
     - control
     - 3 17
     - A1
   * - rtl/reduction_array.sv:58: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in '!rst_n', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex2
     - reduction_array
     - all
     - 8
     - A1
   * - rtl/reduction_array.sv:59: '!rst_n' inverted in 'valid_ex3 \| !rst_n', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex3
     - reduction_array
     - control
     - 18
     - A1
   * - rtl/reduction_array.sv:59: '!rst_n' stuck at 0 in 'valid_ex3 \| !rst_n', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex3
     - reduction_array
     - control
     - 17
     - A1
   * - rtl/reduction_array.sv:59: '!rst_n' stuck at 1 in 'valid_ex3 \| !rst_n', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_ex3
     - reduction_array
     - control
     - R
     - A1
   * - rtl/reduction_array.sv:60: '!rst_n' stuck at 0, in the logic of u_reduction_array.gen_lane[0].u_lane.enable_wb
     - reduction_array
     - control
     - 14
     - A1
   * - rtl/reduction_array.sv:78: '!rst_n' stuck at 0, in the logic of u_reduction_array.gen_lane[2].u_lane.enable_float_ex1
     - reduction_array
     - all
     - R
     - A1
   * - rtl/reduction_array.sv:78: u_reduction_array.gen_lane[1].u_lane.enable_float_ex1 stuck at 1
     - reduction_array
     - all
     - 19
     - A1
   * - rtl/reduction_array.sv:78: u_reduction_array.in_valid stuck at 1 in 'in_valid & float_sum_ex1', in the logic of u_reduction_array.gen_lane[0].u_lane.enable_float_ex1
     - reduction_array
     - all
     - 12
     - A1
   * - rtl/reduction_array.sv:79: u_core_reset.delayed inverted in '!rst_n', in the logic of u_reduction_array.gen_lane[2].u_lane.enable_float_ex2
     - reduction_array
     - control
     - 13
     - A1
   * - rtl/reduction_array.sv:79: u_reduction_array.valid_ex2 stuck at 1 in 'valid_ex2 & float_sum_ex2', in the logic of u_reduction_array.gen_lane[2].u_lane.enable_float_ex2
     - reduction_array
     - control
     - R
     - A1
   * - rtl/reduction_lane.sv:106: bit 4 of '{16{take_ex2}} & ex2_value[15:0]' stuck at 0, in the logic of u_reduction_array.gen_lane[1].u_lane.operand_b
     - reduction_lane
     - all
     - 15
     - open
   * - rtl/reduction_lane.sv:187: '!pass_b' stuck at 1 in '!pass_a & !pass_b', in the logic of u_reduction_array.gen_lane[2].u_lane.combine
     - reduction_lane
     - all
     - 14
     - open
   * - rtl/register_file.sv:136: u_register_file.write_access stuck at 1 in 'write_access & (word == WORD_MAP_INDEX)', in the logic of u_register_file.write_map_index
     - register_file
     - control
     - 17
     - open
   * - rtl/register_file.sv:156: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_register_file.irq_level
     - register_file
     - control
     - 13
     - open
   * - rtl/register_file.sv:231: u_schedule_unit.done_event inverted as the condition of 'end else if (done_event) begin', in the logic of u_register_file.event_sequence
     - register_file
     - control
     - 1
     - caught, registers
   * - rtl/register_file.sv:246: u_schedule_unit.drop_event inverted as the condition of 'end else if (drop_event) begin', in the logic of u_register_file.cause_code
     - register_file
     - control
     - 6
     - caught, errors
   * - rtl/register_file.sv:255: bit 29 of the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_register_file.drop_count
     - register_file
     - control
     - 13
     - open
   * - rtl/register_file.sv:260: u_register_file.drop_count[13] stuck at 0 in 'drop_count + 1'b1', in the logic of u_register_file.drop_count
     - register_file
     - control
     - 11
     - open
   * - rtl/register_file.sv:278: u_register_file.tick_count[11] stuck at 0 in 'tick_count >= tick_divider', in the logic of u_register_file.tick_due
     - register_file
     - all
     - 7
     - caught, registers
   * - rtl/register_file.sv:310: 'command_operation == CONFIG_MAP_READ' stuck at 1, in the logic of u_register_file.map_read_done
     - register_file
     - control
     - 1
     - caught, registers
   * - rtl/register_file.sv:314: u_register_file.waiting_context stuck at 1
     - register_file
     - control
     - 15
     - open
   * - rtl/register_file.sv:315: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_register_file.waiting_map
     - register_file
     - control
     - 3
     - A5
   * - rtl/register_file.sv:340: bit 0 of a constant inverted in 'waiting_map <= 1'b0;', in the logic of u_register_file.waiting_map
     - register_file
     - control
     - 8
     - A5
   * - rtl/register_file.sv:99: '~request_write' stuck at 1, in the logic of u_register_file.read_access
     - register_file
     - all
     - 10
     - caught, registers
   * - rtl/rx_port.sv:55: u_rx_port.held_keep[12] stuck at 1 in '&held_keep', in the logic of u_rx_port.beat
     - rx_port
     - all
     - 2
     - caught, errors
   * - rtl/rx_port.sv:55: u_rx_port.held_keep[13] stuck at 1 in '&held_keep', in the logic of u_rx_port.beat
     - rx_port
     - all
     - 8
     - caught, errors
   * - rtl/rx_port.sv:55: u_rx_port.held_keep[30] stuck at 1 in '&held_keep', in the logic of u_rx_port.beat
     - rx_port
     - all
     - 13
     - caught, errors
   * - rtl/rx_port.sv:55: u_rx_port.held_keep[3] stuck at 1 in '&held_keep', in the logic of u_rx_port.beat
     - rx_port
     - all
     - 5
     - caught, errors
   * - rtl/scan_pkg.sv:163: bit 0 of 'x & y' stuck at 1 in 'generate_bits[0] \| (propagate_bits[0] & carry_in)', in the logic of u_schedule_unit.u_wait_tracker.gen_count[1].best_age
     - scan_pkg
     - all
     - 9
     - open
   * - rtl/scan_pkg.sv:169: bit 16 of 'x ^ y' stuck at 1 in 'group_propagate[bit_index] & group_generate[source]', in the logic of u_reduction_array.gen_lane[3].u_lane.u_float_wide.rounded
     - scan_pkg
     - all
     - 15
     - open
   * - rtl/scan_pkg.sv:170: 'group_propagate[bit_index] & group_propagate[source]' stuck at 1 in 'group_propagate[bit_index] & group_propagate[source]', in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.exponent_ab
     - scan_pkg
     - all
     - 18
     - open
   * - rtl/scan_pkg.sv:170: 'group_propagate[bit_index] & group_propagate[source]' stuck at 1 in 'group_propagate[bit_index] & group_propagate[source]', in the logic of u_schedule_unit.u_wait_tracker.gen_count[0].runner_age
     - scan_pkg
     - all
     - 4
     - open
   * - rtl/scan_pkg.sv:192: 'group_generate[bit_index] = group_generate[bit_index] \|' inverted, in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.order_full
     - scan_pkg
     - all
     - 5
     - open
   * - rtl/scan_pkg.sv:192: bit 3 of 'x & y' stuck at 0 in 'group_generate[bit_index] = group_generate[bit_index] \|', in the logic of u_reduction_array.gen_lane[0].u_lane.u_float_wide.gen_narrow.order_low
     - scan_pkg
     - all
     - 7
     - open
   * - rtl/schedule_decision.sv:121: bit 0 of a constant inverted in '5'(i) >= position', in the logic of u_schedule_unit.u_decision.receives_next
     - schedule_decision
     - all
     - 19
     - open
   * - rtl/schedule_decision.sv:121: u_schedule_unit.u_decision.step_after[2] stuck at 0 in '5'(i) >= position', in the logic of u_schedule_unit.u_decision.reach_after
     - schedule_decision
     - all
     - 12
     - open
   * - rtl/schedule_decision.sv:134: 'carry[i-1] & value[i-1]' stuck at 0, in the logic of u_schedule_unit.u_decision.map_here
     - schedule_decision
     - all
     - 18
     - open
   * - rtl/schedule_decision.sv:134: 'power[i] \| (carry[i-1] & value[i-1])' stuck at 1 in 'carry[i-1] & value[i-1]', in the logic of u_schedule_unit.u_decision.partner_above
     - schedule_decision
     - all
     - 2
     - open
   * - rtl/schedule_decision.sv:637: u_schedule_unit.u_decision.send_at_after stuck at 1 in 'end else if (final_step) begin', in the logic of u_schedule_unit.u_decision.continue_exists
     - schedule_decision
     - all
     - 1
     - open
   * - rtl/schedule_decision.sv:696: u_schedule_unit.u_decision.parity stuck at 1 in '!parity', in the logic of u_schedule_unit.u_decision.segments_pending
     - schedule_decision
     - all
     - 7
     - open
   * - rtl/schedule_decision.sv:700: u_schedule_unit.u_decision.next_early stuck at 1
     - schedule_decision
     - control
     - 14
     - open
   * - rtl/schedule_decision.sv:700: u_schedule_unit.u_decision.segments_early[0] stuck at 1 in '\|segments_early', in the logic of u_schedule_unit.u_decision.next_early
     - schedule_decision
     - all
     - 9
     - open
   * - rtl/schedule_decision.sv:811: u_schedule_unit.u_decision.in_current inverted in '(action == ACTION_PARK) & is_network & in_current', in the logic of u_schedule_unit.u_decision.wait_start
     - schedule_decision
     - control
     - 2
     - caught, registers
   * - rtl/schedule_unit.sv:198: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_schedule_unit.pc_valid
     - schedule_unit
     - control
     - 2
     - open
   * - rtl/schedule_unit.sv:491: u_schedule_unit.config_slot[266] stuck at 1
     - schedule_unit
     - all
     - 18
     - open
   * - rtl/schedule_unit.sv:556: '!expand_copy' stuck at 0 in 'valid_copy & start_copy & !expand_copy', in the logic of u_schedule_unit.slot_data
     - schedule_unit
     - all
     - 10
     - open
   * - rtl/schedule_unit.sv:594: '!rst_n' stuck at 0, in the logic of u_schedule_unit.u_slot_gate.enable
     - schedule_unit
     - control
     - 4
     - A1
   * - rtl/schedule_unit.sv:615: u_schedule_unit.decision_result stuck at 1 in 'header_commit & decision_result', in the logic of u_schedule_unit.context_result_valid
     - schedule_unit
     - control
     - 19
     - open
   * - rtl/schedule_unit.sv:704: u_schedule_unit.gen_lookup[1].mask inverted
     - schedule_unit
     - all
     - 17
     - open
   * - rtl/schedule_unit.sv:705: u_schedule_unit.gen_lookup[1].value inverted
     - schedule_unit
     - control
     - 5
     - open
   * - rtl/schedule_unit.sv:705: u_schedule_unit.gen_lookup[1].value stuck at 0
     - schedule_unit
     - control
     - 11
     - open
   * - rtl/schedule_unit.sv:707: '!mask' stuck at 0, in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - all
     - 8
     - open
   * - rtl/schedule_unit.sv:707: u_schedule_unit.gen_lookup[1].was_active stuck at 0 in 'was_active & !mask', in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - control
     - 13
     - open
   * - rtl/schedule_unit.sv:707: u_schedule_unit.gen_lookup[1].was_active stuck at 1 in 'was_active & !mask', in the logic of u_schedule_unit.lookup_written
     - schedule_unit
     - all
     - 16
     - open
   * - rtl/schedule_unit.sv:781: 'in_source != SOURCE_CONFIG' inverted, in the logic of u_schedule_unit.ph_reserved
     - schedule_unit
     - all
     - 15
     - open
   * - rtl/schedule_unit.sv:820: u_schedule_unit.wait_start stuck at 0
     - schedule_unit
     - control
     - 6
     - caught, registers
   * - rtl/schedule_unit.sv:828: 'header_commit & decision_wait_start' stuck at 0, in the logic of u_schedule_unit.wait_start
     - schedule_unit
     - control
     - 11
     - caught, registers
   * - rtl/schedule_unit.sv:828: u_schedule_unit.header_commit stuck at 1 in 'header_commit & decision_wait_start', in the logic of u_schedule_unit.wait_start
     - schedule_unit
     - all
     - 1
     - open
   * - rtl/send_unit.sv:105: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in '~rst_n', in the logic of u_send_unit.gen_halves.u_xb_low_gate.enable
     - send_unit
     - all
     - 1
     - A1
   * - rtl/send_unit.sv:136: u_send_unit.beat_valid stuck at 1 in 'beat_valid & writeback_tag.map_write', in the logic of u_send_unit.map_write
     - send_unit
     - control
     - 8
     - open
   * - rtl/send_unit.sv:154: u_send_unit.xb_map_read stuck at 1
     - send_unit
     - all
     - 20
     - open
   * - rtl/send_unit.sv:154: u_send_unit.xb_valid stuck at 1
     - send_unit
     - control
     - 5 10
     - open
   * - rtl/send_unit.sv:233: bit 54 of a constant inverted in 'xb_map_read ? map_read_data : '0', in the logic of u_send_unit.destination_header
     - send_unit
     - all
     - 11
     - open
   * - rtl/skid_buffer.sv:76: u_psum_store.gen_bank[0].u_bank.rst_n stuck at 1 in '!rst_n', in the logic of u_rx_port.u_skid_buffer.ready
     - skid_buffer
     - all
     - 10
     - open
   * - rtl/sram_256x128.sv:15: u_psum_store.gen_bank[7].u_bank.ram_enable stuck at 1 at pin ce_in of u_psum_store.u_bank3_hi.u_ram
     - sram_256x128
     - all
     - 12
     - open
   * - rtl/sram_256x64.sv:15: u_psum_store.gen_bank[0].u_bank.u_gate_entry0.clk inverted at pin clk of u_rank_map.u_map1.u_macro
     - sram_256x64
     - all
     - 9
     - open
   * - rtl/sram_64x256.sv:15: u_schedule_unit.writeback_data[139] stuck at 0 at pin wd_in of u_context_store.u_sram.u_macro
     - sram_64x256
     - all
     - 3
     - caught, doubling
   * - rtl/sram_64x256.sv:15: u_schedule_unit.writeback_data[197] stuck at 0 at pin wd_in of u_context_store.u_sram.u_macro
     - sram_64x256
     - all
     - 14
     - caught, doubling
   * - u_schedule_unit.u_wait_tracker.now_next[1] inverted in 'memwr_v2', in the logic of u_schedule_unit.u_wait_tracker.start
     - u_wait_tracker
     - all
     - 7
     - open
   * - bit 0 of a constant inverted in 'memwr_v2', in the logic of u_schedule_unit.u_work_queue.items
     - u_work_queue
     - all
     - 13
     - open
   * - bit 12 of a constant inverted in 'memwr_v2', in the logic of u_schedule_unit.u_work_queue.items
     - u_work_queue
     - all
     - 3
     - A8
   * - rtl/wait_tracker.sv:246: u_schedule_unit.u_wait_tracker.visit_before_best stuck at 0 in 'end else if (runner_touched.valid & runner_first) begin', in the logic of u_schedule_unit.u_wait_tracker.visit_before_best_held
     - wait_tracker
     - all
     - 4
     - open
   * - rtl/wait_tracker.sv:266: 'sample_index == runner_held.communicator' stuck at 0 in 'runner_held.valid & (sample_index == runner_held.communicator)', in the logic of u_schedule_unit.u_wait_tracker.best_next
     - wait_tracker
     - all
     - 1
     - caught, registers
   * - rtl/wait_tracker.sv:310: u_schedule_unit.u_wait_tracker.touch stuck at 1 in 'touch & (touch_communicator == COMM_BITS'(c))', in the logic of u_schedule_unit.u_wait_tracker.gen_communicator[14].touched
     - wait_tracker
     - control
     - 12
     - open
   * - rtl/wait_tracker.sv:311: 'sample_index == COMM_BITS'(c)' stuck at 0, in the logic of u_schedule_unit.u_wait_tracker.gen_communicator[30].visited
     - wait_tracker
     - all
     - 16
     - open
   * - rtl/wait_tracker.sv:57: bit 4 of a constant inverted in 'if (!rst_n) begin', in the logic of u_schedule_unit.u_wait_tracker.now
     - wait_tracker
     - all
     - 12
     - open
   * - rtl/wait_tracker.sv:71: 'stamp_saturated \|\| (elapsed >= STAMP_BITS'(AGE_LIMIT))' stuck at 0, in the logic of u_schedule_unit.u_wait_tracker.gen_count[0].runner_age
     - wait_tracker
     - all
     - 19
     - open
   * - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.best[13] stuck at 1 in 'first_communicator < second_communicator', in the logic of u_schedule_unit.u_wait_tracker.runner_first_by_count
     - wait_tracker
     - all
     - 20
     - open
   * - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.gen_count[1].visit_age[1] stuck at 0 in 'first_age == second_age', in the logic of u_schedule_unit.u_wait_tracker.visit_before_best_by_count
     - wait_tracker
     - all
     - 8
     - open
   * - rtl/wait_tracker.sv:83: u_schedule_unit.u_wait_tracker.runner[15] stuck at 1 in 'first_communicator < second_communicator', in the logic of u_schedule_unit.u_wait_tracker.runner_first_by_count
     - wait_tracker
     - all
     - 19
     - open
   * - rtl/wait_tracker.sv:95: '!waiting[touch_communicator]' stuck at 1 in 'touch_start & !waiting[touch_communicator]', in the logic of u_schedule_unit.u_wait_tracker.touch_waiting
     - wait_tracker
     - control
     - 15
     - open
   * - rtl/wait_tracker.sv:95: 'touch_start & !waiting[touch_communicator]' stuck at 0 in 'touch_restart \| (touch_start & !waiting[touch_communicator])', in the logic of u_schedule_unit.u_wait_tracker.touch_waiting
     - wait_tracker
     - all
     - 9
     - caught, registers
   * - rtl/work_queue.sv:38: u_schedule_unit.u_work_queue.count[2] stuck at 0 in 'count != '0', in the logic of u_schedule_unit.u_work_queue.head_valid
     - work_queue
     - all
     - 3
     - open
   * - rtl/work_queue.sv:40: u_schedule_unit.u_work_queue.cancelled[2] stuck at 0 in 'cancelled[read_pointer]', in the logic of u_schedule_unit.u_work_queue.head_cancelled
     - work_queue
     - all
     - 5
     - open
   * - rtl/work_queue.sv:40: u_schedule_unit.u_work_queue.head_cancelled stuck at 0
     - work_queue
     - all
     - 12
     - open
   * - rtl/work_queue.sv:64: 'push && (write_pointer == POINTER_BITS'(i))' inverted, in the logic of u_schedule_unit.u_work_queue.cancelled
     - work_queue
     - all
     - 10
     - open
   * - rtl/work_queue.sv:96: u_schedule_unit.u_work_queue.committed[0] stuck at 0
     - work_queue
     - all
     - 16
     - open
   * - rtl/work_queue.sv:98: u_schedule_unit.u_work_queue.full stuck at 0
     - work_queue
     - all
     - 14
     - open

4. Survivors that the ports cannot show
---------------------------------------

The testbench may not look inside the design, so a survivor that changes no
port under any input sequence at 4 lanes can only be answered in writing.
Each argument below covers the survivors marked with its number.

A1, clock-gate enables. These mutants add loads to registers behind a clock
gate in idle cycles, remove their load during a reset, or hold a gate open
through its test pin. Each of these registers is loaded in every cycle in
which its stage holds valid work and is read only in the stage that follows
such a load, so an extra load in an idle cycle, or a reset load that is
missing, reaches no output. They cost power only. A check needs the enable
itself, which a white-box assertion could watch, but the testbench rules
allow none.

A2, the write buffer at 4 lanes. At 4 lanes a partial-sum unit is a macro
of one phase, and the phase alternates with every issued payload half.
Headers and map accesses read and write no unit, and every write-back
follows its issue by the same five cycles, so no unit is read in two
consecutive cycles, and none is written in two consecutive cycles. A
write-back that meets a read of its unit is buffered and drains in the next
cycle, in which that unit has no read. The buffer therefore never holds two
entries, and its lookups only ever match the write-back of the same cycle.
The insert position, the ``older`` flag and the drain select then only need
to agree on where the one entry sits. In the design ``older`` is 0 whenever
the buffer is empty and the entry goes to position 1, so entry 0 is never
used. Each A2 mutant was traced through this sequence. It either leaves
entry 0 unused or moves the entry to position 0 with the flag and the drain
in agreement, so no port changes. A probe of the buffer, run beside the
testbench and not part of it, agrees: over the doubling and hazards runs
the eight units took 772 buffered writes, none of them while an entry was
held, and no unit was ever full.

A3, the malformed flag of a payload beat. The schedule unit reads the
parser's malformed flag with a header only. A partial keep on a payload
beat poisons the collective through the schedule unit's own keep term, so
the flag's payload term is never read.

A4, the bridge's request registers. The register file reads the request
address, direction and data only in the cycle after the issue. The hold
registers that feed them load only while the fabric side accepts a transfer
and is out of reset, and the core side issues only after the request flag
has crossed, at least one fabric cycle and two core cycles after that load.
Loading the request registers in every other cycle therefore gives the same
value in the cycle that is read. A data hold register that also loads in
the first cycle of a fabric reset belongs to a transfer whose request the
reset clears before it is raised, and the next transfer loads it again
before its own request.

A5, the map-command flag. A rank-map result comes only for a rank-map
command, and that command sets the flag, so a flag that is set after reset
or never cleared changes no answer.

A6, the rank-map read select. The select is used only in the cycle after a
read, when it has just been loaded, so its value in any other cycle does
not matter.

A7, the phase after reset. The first slot that issues after a core reset is
a header or a configuration access, which clears the phase, so a phase of 1
at reset never meets a payload half.

A8, the reset value of the work-queue items. An item is read as work only
while the queue holds it, after its push. Before that, only bits 9:4 of the
reset value are read, by the cancel check, so another reset value in bit 12
changes nothing.

The open survivors fall in four groups. Some need more work than a run's
vector tables hold, such as bit 13 of the drop count, which takes 8,192
drops against 4,096 frames per input. Some sit in the float adder's
alignment and in the wait tracker's age and order terms, where a test needs
operands or ages chosen bit by bit. Some change a port only while its valid
flag is low, or only in one cycle of a race, such as an ``ACTIVE`` write
that meets a frame's activity lookup. A section that swept frames across
such writes in 92 rounds did not catch them and was not kept. The rest,
among them the clock pins of the FIFO entries and macros, the context macro
enable and the credit count, were not analysed in the time of this run.

5. Revision B's new logic
-------------------------

Revision B's configuration was drawn at seed 19, after seeds 1 to 18 in
release 1.1. The draw missed the bar over all modules with 25 of 30, on
survivors in the base logic that the revision shares, and caught 16 of 20
in control logic. One mutant fell on a changed line, the ``IRQ_ENABLE``
write, and ``+test=errors`` caught it:

.. code-block:: text

   rtl/register_file.sv:176: u_register_file.write_irq_enable stuck at 1 as the
   condition of 'irq_enable <= request_wdata[3:0];'   caught, test=errors

Seeds 20 to 40 were then drawn on the testbench of release 1.2 (commit
4aa67aa), beside the record run. 15 of the 21 draws meet both bars. Three
mutants fell on changed lines, and all three were caught:

.. code-block:: text

   seed 24  rtl/register_file.sv:176: write_irq_enable stuck at 0      caught, test=errors
   seed 31  rtl/register_file.sv:182: write_late_limit inverted        caught, test=late
   seed 37  rtl/register_file.sv:182: write_late_limit inverted        caught, test=late

The compare of the age with the limit (``late_wait``) and bit 3 of the
status and of the interrupt level were not drawn. After 40 seeds they still
rest on ``+test=late`` alone, and the revision's testbench patch gained no
test for them.

6. Not checked
--------------

The items below were not run or not checked in this run.

* Revision A's new logic, which was not drawn again.
* The gate-level runs and the coverage check ran on the new testbench
  only in one partial sign-off run of the base before the record run, and
  in the record and release runs of release 1.2 (run 28).
* The four-state simulator ran the registers, errors and doubling runs
  only, the three that changed.

The draws of seeds 5 to 12 were first started in the working checkout while
the testbench was being changed, so their results were dropped and the
seeds were run again from the clean checkout. The draws of seeds 12 to 14
first stopped on a full disk and were run again.
