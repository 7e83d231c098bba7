Parasitic gap between the flow's SPEF and sign-off's (release 1.1)
===================================================================

The hand-off SPEF of the scan engine is the layout tool's own extraction of
the final layout (``final.spef``), while sign-off extracts the same layout
again in OpenROAD from its DEF. On revision B of release 1.1 the hand-off
timing reads -7.9 ps of setup at SS where sign-off reads +19.1 ps
(integration notes, section 8.3). This record measures the gap on the 1.1
layouts before any change: the base of run 21d, the revisions of run 22 and
the sign-off output of the record run at commit a3e53a0. No layout was
built for it. The hand-off SPEF of each revision is its flow's
``final.spef``, byte for byte.

The figures come from ``make measure-parasitics`` (``flow/measure.mk``),
pointed at each revision's flow folder, sign-off output and hand-off folder
with ``MEASURE_FLOW``, ``MEASURE_SIGNOFF``, ``MEASURE_HANDOFF`` and
``MEASURE_LABEL``. It extracts the layout four times, compares every net of
each SPEF with sign-off's, and times the final netlist (``final.v``) in
OpenSTA with the kit's Liberty views, one mode and corner a session, as a
chip's timer reads the hand-off views. In each session sign-off's SPEF is
read first, then the flow's, then sign-off's again, so that the 20 worst
setup and hold paths of either file are timed through the same pins on
both.

1. Extractions
--------------

The table below gives the four extractions of the base and revision B
against sign-off's SPEF (``parasitics/SS.spef``; sign-off has one set of
rules, so its three corner files are the same). Sign-off extracts with
model 0 of the rules file and with cut resistances of 17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8 and V9, which it sets in
the database first, because the technology LEF gives none. "Equal" counts
the nets whose capacitance or resistance is within 1e-5 of sign-off's.

=================================  ======  =========  ==========  =========  =========
Extraction                         Nets    Total C    Total R     Equal C    Equal R
                                           pF         Mohm        nets       nets
=================================  ======  =========  ==========  =========  =========
Base, sign-off                     65,931  138.570    29.597
Base, OpenROAD, sign-off settings  65,931  138.570    29.597      65,931     65,931
Base, OpenROAD, no cut resistance  65,931  138.570    17.075      65,931     0
Base, layout tool, as the flow     65,939  150.245    29.114      0          0
Base, layout tool, cuts set        65,939  150.245    29.114      0          0
B, sign-off                        65,996  139.110    29.688
B, OpenROAD, sign-off settings     65,996  139.110    29.688      65,996     65,996
B, OpenROAD, no cut resistance     65,996  139.110    17.139      65,996     0
B, layout tool, as the flow        66,004  150.837    29.204      0          0
B, layout tool, cuts set           66,004  150.837    29.204      0          0
=================================  ======  =========  ==========  =========  =========

OpenROAD on the final DEF with sign-off's settings gives sign-off's SPEF,
net for net. The layout is therefore handed to sign-off unchanged, and the
gap lies in the extraction alone. The cut resistance is 42% of sign-off's
total resistance. The layout tool writes the same SPEF, byte for byte,
whether or not the cut resistances and the model are set, so it does not
read them. Even so, its resistance is only 1.6% below sign-off's, while
its capacitance is 8.4% above it, on both layouts. Its SPEF of the final
database is the flow's ``final.spef`` again, with the same totals. The two
differ only in the numbering of some coupling nodes and in the sixth digit
of some coupling values. The 8 nets that only the layout tool writes are
unused AHB inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``), which
have no load.

The layout tool's options for the reach and depth of coupling and for the
coupling threshold were also tried outside make, on revision B: each left
the total at 150.837 pF. Its oldest engine version gave 148.99 pF, still
7.1% above sign-off's.

2. Capacitance and resistance by net class
------------------------------------------

Each net of revision B's flow SPEF is compared below with the same net of
sign-off's, as the ratio flow / sign-off. The base gives the same ratios
within 0.001. A net's class comes from its pins: clock nets (tree nets and
nets to clock pins), nets to macro pins, nets to ports, and other signal
nets by their sink count.

=================  ======  =======  =======  ======  ======  =======  =======  ========
Net class          Nets    C, sum   C, p50   C, p5   C, p95  R, sum   R, p50   Coupling
=================  ======  =======  =======  ======  ======  =======  =======  ========
Clock              809     1.108    1.147    0.993   1.295   0.981    0.980    0.420
Macro pin          2,876   1.051    1.063    0.986   1.161   0.993    0.992    0.843
Port               1,340   1.033    1.044    0.939   1.146   0.994    0.994    0.824
Signal, 1 sink     26,740  1.075    1.180    1.051   1.460   0.986    0.982    0.714
Signal, 2-4 sinks  25,101  1.106    1.157    1.054   1.484   0.983    0.980    0.643
Signal, 5+ sinks   9,130   1.111    1.124    1.065   1.247   0.979    0.979    0.527
All                65,996  1.084    1.150    1.038   1.437   0.984    0.981    0.687
=================  ======  =======  =======  ======  ======  =======  =======  ========

The layout tool keeps 31% less coupling capacitance than sign-off and puts
more than that back as capacitance to ground. Net ``_0069_``, for example,
has 3.82 fF to ground and 2.15 fF of coupling in sign-off's file, and 5.12
and 1.13 fF in the flow's. Every net differs. Short nets gain the most (a
median of +18% on nets with one sink), and macro pin and port nets the
least.

3. Revision B's worst path
--------------------------

The flow's worst setup path at SS runs from ``u_ahb_bridge.request_address[4]``
to ``u_register_file.response_rdata[4]``. The table gives each stage on both
files (functional mode): the net that the stage drives, its capacitance and
resistance, the cell's delay and the wire's delay to the next pin.

================================================  ==========================  =====  ======  ====  ======  =======  =========  =======  =========
Driver pin                                        Net driven                  C so   C flow  R so  R flow  Cell so  Cell flow  Wire so  Wire flow
                                                                              fF     fF      ohm   ohm     ps       ps         ps       ps
================================================  ==========================  =====  ======  ====  ======  =======  =========  =======  =========
``u_ahb_bridge.request_address[4]$_DFFE_PP_/QN``  (launch)                                                 418.50   422.16
(wire)                                            ``_0069_``                  5.97   6.25    1217  1197    0.00     0.00       1.23     1.24
``u_register_file._2054_/Y``                      ``u_register_file._0455_``  5.85   6.52    1572  1552    107.97   110.75     1.86     1.92
``u_register_file._2055_/Y``                      ``u_register_file._0456_``  0.50   0.58    277   272     57.58    59.31      0.24     0.24
``u_register_file._2077_/Y``                      ``u_register_file._0478_``  1.68   1.98    465   459     60.34    61.91      1.56     1.56
``u_register_file._2078_/Y``                      ``u_register_file._0479_``  1.61   1.75    497   493     37.89    39.45      0.97     0.88
``rebuffer7785/Y``                                ``net7785``                 11.71  12.44   1974  1946    65.87    68.23      15.23    15.37
``u_register_file._2189_/Y``                      ``u_register_file._0590_``  2.92   3.11    529   522     63.70    64.97      1.25     1.24
``u_register_file._2190_/Y``                      ``u_register_file._0591_``  2.47   2.63    443   439     70.99    72.66      0.98     0.91
``u_register_file._2191_/Y``                      ``u_register_file._0592_``  7.10   7.61    1041  1034    106.48   111.04     4.75     4.31
``u_register_file._2200_/Y``                      ``eco_net13684``            5.35   5.54    763   755     115.76   118.37     2.56     2.51
``eco14169/Y``                                    ``u_register_file._0601_``  5.48   5.64    712   704     68.06    69.10      2.83     2.73
``u_register_file._2201_/Y``                      ``u_register_file._0602_``  5.64   6.18    1016  1009    57.70    60.90      3.93     3.96
Data arrival                                                                                               1268.26  1295.71
Data required                                                                                              1289.02  1287.99
Slack                                                                                                      20.76    -7.72
================================================  ==========================  =====  ======  ====  ======  =======  =========  =======  =========

The same pins read -7.7 ps on the flow's SPEF and +20.8 ps on sign-off's.
The data arrive 27.4 ps later. The launch (clock tree and clock to output)
takes 3.7 ps of it and the cells 24.3 ps, each cell slower by the extra
load on its output (3 to 18%), while the wires are 0.5 ps faster, because
the lower resistance makes up for the higher capacitance. The capture
clock comes 1.0 ps earlier. Sign-off's worst path ends at
``response_rdata[3]`` (+19.1 ps).

4. The 20 worst paths of each revision
--------------------------------------

For each mode, corner and check, the 20 worst paths of each file were
timed on both. The table gives the gap (flow minus sign-off slack, ps) over
the union of the two sets, and the mean difference of the paths' cell and
wire delays (flow minus sign-off). For hold a positive gap means that the
flow's file is the kinder.

========  =====  ======  =====  =====  ========  =======  =======  =====  =====  ======
Revision  Mode   Corner  Check  Paths  Gap mean  Gap min  Gap max  Cells  Wires  Launch
========  =====  ======  =====  =====  ========  =======  =======  =====  =====  ======
Base      func   SS      setup  21     -6.5      -13.1    +1.5     +10.2  -0.4   -2.8
Base      func   SS      hold   27     -0.8      -15.8    +5.8     -1.1   -0.7   +1.2
Base      func   FF      setup  22     -0.3      -1.5     +1.2     +0.9   +0.0   -0.3
Base      func   FF      hold   28     -2.9      -13.8    +1.6     -1.3   -2.0   +0.3
Base      func   TT      setup  21     -0.7      -2.3     +1.0     +1.2   +0.0   +0.1
Base      func   TT      hold   27     -3.0      -17.7    +3.0     -1.6   -1.9   +0.5
Base      shift  SS      setup  20     -6.3      -13.6    -0.4     +5.2   +0.1   +1.0
Base      shift  SS      hold   22     +0.7      -0.0     +1.7     +0.0   +0.0   +2.0
Base      shift  FF      setup  21     -2.7      -5.8     -0.2     +2.1   +0.0   +0.1
Base      shift  FF      hold   23     +0.4      +0.1     +0.9     +0.0   +0.0   +0.5
Base      shift  TT      setup  20     -4.1      -8.4     -0.5     +3.2   +0.1   +0.5
Base      shift  TT      hold   21     +0.6      +0.1     +1.3     +0.0   +0.0   +1.0
A         func   SS      setup  21     -6.5      -13.1    +1.0     +10.2  -0.4   -2.7
A         func   SS      hold   27     -0.8      -15.8    +5.8     -1.1   -0.7   +1.2
A         func   FF      setup  22     -1.0      -2.2     +0.4     +0.9   +0.0   +0.5
A         func   FF      hold   28     -2.9      -13.8    +1.6     -1.3   -2.0   +0.3
A         func   TT      setup  21     -1.5      -3.1     +0.2     +1.2   +0.0   +0.9
A         func   TT      hold   27     -3.0      -17.7    +3.0     -1.6   -1.9   +0.5
A         shift  SS      setup  20     -6.3      -13.6    -0.4     +5.2   +0.1   +1.0
A         shift  SS      hold   22     +0.7      -0.0     +1.7     +0.0   +0.0   +2.0
A         shift  FF      setup  21     -2.7      -5.8     -0.2     +2.1   +0.0   +0.2
A         shift  FF      hold   23     +0.4      +0.1     +0.9     +0.0   +0.0   +0.5
A         shift  TT      setup  20     -4.1      -8.4     -0.5     +3.2   +0.1   +0.5
A         shift  TT      hold   21     +0.6      +0.1     +1.3     +0.0   +0.0   +1.0
B         func   SS      setup  21     -9.9      -31.5    +2.0     +12.5  -0.5   -1.8
B         func   SS      hold   25     -0.8      -15.8    +5.8     -1.0   -0.6   +1.4
B         func   FF      setup  22     -1.0      -2.2     +0.4     +0.9   +0.0   +0.5
B         func   FF      hold   28     -2.9      -13.8    +1.5     -1.3   -2.0   +0.3
B         func   TT      setup  21     -0.4      -1.9     +1.3     +1.2   +0.0   -0.2
B         func   TT      hold   26     -3.0      -17.7    +3.0     -1.7   -1.8   +0.5
B         shift  SS      setup  20     -6.3      -13.6    -0.4     +5.2   +0.1   +1.0
B         shift  SS      hold   22     +0.8      -0.0     +1.9     +0.0   +0.0   +2.2
B         shift  FF      setup  21     -2.7      -5.8     -0.2     +2.1   +0.0   +0.2
B         shift  FF      hold   23     +0.5      +0.1     +1.1     +0.0   +0.0   +0.6
B         shift  TT      setup  20     -4.1      -8.4     -0.5     +3.2   +0.1   +0.5
B         shift  TT      hold   21     +0.7      +0.2     +1.3     +0.0   +0.0   +1.2
========  =====  ======  =====  =====  ========  =======  =======  =====  =====  ======

Setup at SS is read 6 to 10 ps worse on average on the flow's file, and up
to 31.5 ps worse on revision B, from the cells' delays. The worst hold paths
in functional mode run from the AHB write data inputs through hold buffers
to ``u_ahb_bridge.hold_wdata``. On the flow's file their cells and wires
read up to 15.8 ps faster or 5.8 ps slower, so the hold gap of single
paths runs from -15.8 to +5.8 ps at SS, from -13.8 to +1.6 ps at FF and
from -17.7 to +3.0 ps at TT.
Scan links read 0 to 2 ps kinder on the flow's file, from the launch
clock, whose tree nets carry 11% more capacitance there.

5. Annotation
-------------

The flow's SPEF was read with the final netlist, as a chip's timer reads
it, in every session. The table gives the counts of each revision, the
same in every mode and corner. "Read warnings" counts the timer's warnings
while it reads the file (a net or pin not found), and "loaded" the
unannotated drivers whose net has a load.

========  ========  ======  ========  ===========  ======  ======
Revision  SPEF      Nets    Read      Unannotated  Partly  Loaded
                            warnings  drivers
========  ========  ======  ========  ===========  ======  ======
Base      flow      65,939  0         18           0       0
Base      sign-off  65,931  0         26           0       0
A         flow      65,951  0         18           0       0
A         sign-off  65,943  0         26           0       0
B         flow      66,004  0         18           0       0
B         sign-off  65,996  0         26           0       0
========  ========  ======  ========  ===========  ======  ======

Every net of the flow's SPEF is found in the netlist and every loaded net is
fully annotated. The 18 unannotated drivers are full adders' ``CON``
outputs whose net has no load and no wire, and sign-off's 8 more are the
unused AHB inputs that its SPEF leaves out.

6. Worst slack by mode and corner
---------------------------------

The table gives the worst slack (ps) that sign-off recorded in its report,
then the timer's on sign-off's SPEF and on the flow's, and the hand-off
report of the layout tool on the flow's SPEF, which covers SS and FF.

========  =====  ======  =====  ========  =============  =========  =====  ========
Revision  Mode   Corner  Check  Recorded  Sign-off SPEF  Flow SPEF  Gap    Hand-off
========  =====  ======  =====  ========  =============  =========  =====  ========
Base      func   SS      setup  +61.8     +61.8          +54.6      -7.2   +52.3
Base      func   SS      hold   +27.3     +27.3          +33.0      +5.8   +32.8
Base      func   FF      setup  +270.8    +270.9         +272.1     +1.2   +276.8
Base      func   FF      hold   +7.9      +7.9           +8.7       +0.8   +8.6
Base      func   TT      setup  +193.6    +194.2         +195.2     +1.0
Base      func   TT      hold   +15.2     +15.2          +17.6      +2.3
Base      shift  SS      setup  +729.8    +729.8         +720.6     -9.3   +720.4
Base      shift  SS      hold   +39.1     +39.1          +40.7      +1.6   +39.6
Base      shift  FF      setup  +921.0    +921.0         +916.8     -4.2   +916.8
Base      shift  FF      hold   +11.3     +14.0          +14.9      +0.9   +11.5
Base      shift  TT      setup  +853.8    +853.8         +847.5     -6.3
Base      shift  TT      hold   +23.8     +23.8          +24.8      +1.1
A         func   SS      setup  +61.8     +61.8          +54.6      -7.2   +52.3
A         func   SS      hold   +27.3     +27.3          +33.0      +5.8   +32.8
A         func   FF      setup  +270.5    +270.7         +271.1     +0.4   +276.8
A         func   FF      hold   +7.9      +7.9           +8.7       +0.8   +8.6
A         func   TT      setup  +194.0    +193.8         +194.0     +0.2
A         func   TT      hold   +15.2     +15.2          +17.6      +2.3
A         shift  SS      setup  +729.8    +729.8         +720.6     -9.3   +720.4
A         shift  SS      hold   +39.1     +39.1          +40.7      +1.6   +39.6
A         shift  FF      setup  +921.0    +921.0         +916.8     -4.2   +916.8
A         shift  FF      hold   +11.3     +14.0          +14.9      +0.9   +11.5
A         shift  TT      setup  +853.8    +853.8         +847.5     -6.3
A         shift  TT      hold   +23.8     +23.8          +24.8      +1.1
B         func   SS      setup  +19.1     +19.1          -7.7       -26.8  -7.9
B         func   SS      hold   +27.3     +27.3          +30.6      +3.3   +30.6
B         func   FF      setup  +270.6    +270.6         +271.0     +0.4   +276.8
B         func   FF      hold   +6.7      +6.7           +7.8       +1.1   +7.8
B         func   TT      setup  +193.6    +193.9         +195.3     +1.3
B         func   TT      hold   +15.2     +15.2          +17.6      +2.3
B         shift  SS      setup  +729.8    +729.8         +720.6     -9.2   +720.4
B         shift  SS      hold   +29.1     +29.1          +30.6      +1.5   +30.6
B         shift  FF      setup  +921.0    +921.0         +916.8     -4.2   +916.8
B         shift  FF      hold   +6.7      +6.7           +7.8       +1.1   +7.8
B         shift  TT      setup  +853.8    +853.8         +847.5     -6.3
B         shift  TT      hold   +16.8     +16.8          +18.1      +1.3
========  =====  ======  =====  ========  =============  =========  =====  ========

The timer on sign-off's SPEF gives 29 of sign-off's 36 recorded figures
within 0.02 ps. Functional setup differs by up to 0.2 ps at FF and 0.6 ps
at TT, and shift hold at FF on the base and revision A reads 14.0 ps
against 11.3. Sign-off times with its own copies of the sequential views,
whose clock gates carry no ``when`` condition on their clock arcs. Its
worst shift hold endpoint at FF
(``u_psum_store.gen_bank[3].u_bank.entry1_data[109]``, behind a clock gate)
has no path at all in the timer with the stock views, so the timer's shift
figures miss such registers on both files alike.

The gap between the files is 26.8 ps of functional setup at SS on revision
B, 7.2 ps on the base and revision A, and 9.2 to 9.3 ps of shift setup at
SS on all three. The flow's file reads the worst hold up to 5.8 ps kinder.

7. Cause
--------

The gap comes from the layout tool's extraction engine, and from its
capacitance rather than its resistance. On the same layout, with the same
rules, OpenROAD reproduces sign-off's file exactly, and the layout tool
reads 8.4% more capacitance in total (15% on the median net) and 1.6% less
resistance. No setting of the database or of the extraction call that
sign-off uses changes the layout tool's result. The extra capacitance
slows every cell, most at SS, where the cells of the worst setup paths
lose 10 to 12 ps on average against about 1 ps at FF and TT. Hold paths
read either way, by up to 16 ps, so the flow's file bounds neither check.
A SPEF written by OpenROAD from the final DEF with sign-off's settings
would hand the chip sign-off's parasitics.

8. Not measured
---------------

* The timer sessions read the kit's stock Liberty views. Sign-off's copies
  of the sequential views differ in the clock gates' ``when`` conditions,
  and registers behind a clock gate held by case analysis are untimed in
  shift mode here (section 6).
* A stage's cell delay difference is put down to the capacitance of the net
  that it drives. The change of input slew from the stage before also adds
  to it, and was not separated out. Wire delays were compared as the timer
  gives them, with no Elmore split into resistance and capacitance.
* The layout tool's own timer (the hand-off reports) reads functional
  setup at FF as 276.8 ps on every revision and revision B's at SS as
  -7.9 ps, where OpenSTA reads 271.0 to 272.1 and -7.7 ps on the same file.
  That difference was not examined.
* The final re-read of sign-off's file leaves the 8 unused AHB input nets
  with the flow's parasitics. They have no load, and the session checks that
  sign-off's worst slacks read the same as before.
* Why the layout tool grounds coupling and adds capacitance is not known.
  Its options beyond those of section 1 were not tried, and the option
  checks of section 1 ran outside make.
* The timer sessions asked for the worst paths sorted by slack, except the
  last one, revision B's shift mode at TT. That session stopped inside the
  timer's own path search (``can't read "ends"``) and ran once the script
  sorted the paths itself, which selects the same paths.
* Only the 20 worst paths of each file were compared stage by stage. Each
  timing session reads a SPEF four times, and one revision takes 9 minutes
  with ``make -j2 measure-parasitics`` on two cores. That call, run again on
  revision B in one piece, gave the same tables.

The scripts fail on a bad input, which was shown once for each kind: a
missing flow folder stops ``make measure-spef-nets`` at its input check, a
SPEF cut off inside a net and one with a word in place of a capacitance
stop the table writer with the file's name and line, and an extraction
given a missing database exits 1.
