Flow checks and continuous integration
======================================

The global placement stage now ends with ``flow/placement_checks.tcl``,
which stops the stage with an error, and writes no database, on an
unconstrained endpoint, register or port, on an SDC line that matches
nothing or reads with a warning, on an illegal macro and on an open
supply. CI runs the flow from synthesis through detailed placement in
``build/ci/``, proves the netlist of detailed placement equal to the RTL,
runs the early sign-off on its DEF and the floorplan check on the same
DEF. Each check was seen to fail once on a bad input made in the build
folder. The tools' own lines of these runs are kept in
``tools/logs/placement_checks.txt`` and ``tools/logs/equivalence_runs.txt``.

1. Placement checks
-------------------

The SDC faults were copies of the functional SDC. The misspelled port ran
through ``make`` and stopped the stage. The macro and supply faults were
made with a short odb script on the database before global placement,
which then ran as in the flow, or on the database after it, followed by
the checks alone. The table below lists each bad input and what stopped
it. Every run ended with exit 1, and ``make`` with exit 2.

=====================================  =====================================================
Bad input                              Faults reported
=====================================  =====================================================
``tx_tready`` spelled ``tx_treadyy``   port not found, ``tx_tready`` on no timed path
AHB input delays without ``-clock``    two delays without a clock, 55 ports untimed
Host output delays removed             260 endpoints without a constraint, 260 ports untimed
``fabric_clk`` not created             17 SDC warnings, 94 registers without a clock
Macro moved up 10 nm                   267 pins off the M4 tracks
Macro moved 11 um west                 overlaps its neighbour's halo
Context macro moved 1 um west          outside the core
Macro turned to R0                     outside the core, 267 pins off track, orientation
VDD pin of one flop disconnected       one supply pin open
VDD straps on M5 removed               the VDD grid is not connected
Unchanged design                       none, 11 macros and 17,574 endpoints
=====================================  =====================================================

.. code-block:: text

   placement check: timing: ports on no timed path: 1, such as tx_tready
   placement check: timing: ports on no timed path: 55, such as ahb_hready ahb_hsel ahb_hwrite {ahb_haddr[15]}
   placement check: macro u_psum_store.u_bank2_lo.u_ram: pins off the routing tracks of their layer: 267
   placement check: macro u_psum_store.u_bank0_lo.u_ram: overlaps u_psum_store.u_bank1_lo.u_ram or its halo
   placement check: supplies: supply pins open or on the wrong net: 1, such as {u_core_reset.stage2$_DFF_P_/VDD}
   placement check: supplies: the VDD grid is not connected

Three findings shaped the checks. The setup check of the timer lists the
reset synchronizer's first stage as unconstrained, although a path delay
bounds it, and lists every open scan input. The checks therefore count
endpoints whose worst setup slack is infinite, and scan inputs are not
endpoints while ``scan_en`` is held low. The grid check on placed cells
fails at global placement, because no cell sits on its row yet (60,802
parts of VDD cut off), so the grid is checked as drawn and every cell's
supply pins are checked on their nets. The kit's manufacturing grid is
one database unit, so a macro cannot leave it, and a move shows as macro
pins off the M4 tracks, which the floorplan aligns. Mirrored partial-sum
pairs and the two rank maps abut on edges without pins, so abutment is
allowed there and a halo is required everywhere else.

2. Floorplan check
------------------

The routing layer part of ``flow/check_floorplan.py`` held only the
signal layer setting and the pin layers. It now also holds the clock
layers to M7, fails on a signal net wired above M7 and requires the VDD
and VSS mesh on both M8 and M9. A copy of the placed DEF with the M9
shapes moved to M7 failed:

.. code-block:: text

   signal layers to M7, clock layers to M7, 0 signal nets above M7, mesh of VDD on M8, of VSS on M8
   FAIL the VDD mesh is on M8, planned M8 and M9
   FAIL the VSS mesh is on M8, planned M8 and M9
   floorplan check failed

The DEF of global placement fails the halo part of this check (260 cells
in macro halos before legalization), so CI runs detailed placement first.

3. Equivalence
--------------

``make equivalence`` writes the netlist of detailed placement and proves
it against the RTL with the settings listed in ``tools/README.rst``. The
table below gives the runs that decided those settings.

==============================================  ===========  ==========  ======
Netlist and setting                             Result       Exit        Time
==============================================  ===========  ==========  ======
Stitched global placement, 8 lanes              equivalent   0           20 s
Same, one lane gate changed from NAND to AND    no answer    2           800 s
Correct netlist with both resets named          no answer    2           300 s
Detailed placement, 4 lanes, x taken as given   no answer    2           280 s
Same, x of the RTL free to take any value       equivalent   0           19 s
==============================================  ===========  ==========  ======

The changed gate was not found as a difference. It ended without an
answer, which fails CI as well, but only after the whole budget, so the
budget is 300 s against about 20 s for a pass. Naming the resets made
even the correct netlist run out of time, so the job names none. After
the output FIFOs grew to 10 entries, the reference held an x past the
end of their storage and the proof found no answer until an x of the RTL
could take any value.

4. CI run
---------

``.ci/run`` was run with an empty home folder and no other environment
than the path, on a copy of the working tree. The table below gives the time of each step at 8 threads on
cores 0 to 7.

=====================================  ========  ==============================
Step                                   Time      Result
=====================================  ========  ==============================
Lock, design, bench                    23 s      pass
Lock, design, bench, mutants           260 s     mutants fail
Synthesis through detailed placement   44 s      pass, placement checks passed
Equivalence                            20 s      equivalent
Early sign-off on the placed DEF       197 s     SIGNOFF PARTIAL
Floorplan check                        2 s       pass
=====================================  ========  ==============================

With mutants the whole run would take about 9 minutes. It stops at the
mutants now: 25 of 30 caught (83.3%, at least 85% required), with
survivors in ``psum_store``, ``wait_tracker``, ``schedule_unit``,
``header_parser`` and the reduction lanes' reset enables. The later steps
were timed in a run that left the mutants out.

5. Not checked
--------------

Glitches and crossings are not covered by the equivalence run, whose
control rule is off for two clocks. The early sign-off judges
constraints and taps only. No bad netlist was seen to give exit 1, only
exit 2. The CI script was not run on a machine other than this one.
