Placed trunk, H-tree and regional gates
=======================================

The clock plan of the specification (Clock tree plan) puts clk_core in a
hand-placed trunk from the southwest pin to the core centre and a
hand-placed H-tree to regional taps, with the divider gates at the taps and
the tree builder completing the subtrees. The stock tree of the signed-off
database could not meet the clock targets: the RLS clk_d4 subtree (divider
gate, four levels, a functional gate, three levels) was longer than the
whole clk_core tree (runs/clock_taps.rst). The clock tree stage now builds
the plan's structure when run with ``CLOCK_TREE=htree``
(``flow/clock_htree.tcl``, ``flow/clock_leaves.tcl``); the default stays
``stock`` until the H-tree database is routed and signed off.

Structure
---------

* A grid of 4 x 4 regions over the core, 58.4 x 36.5 um each. The trunk
  runs up from the clk_core pin and across to the centre with a
  BUFx12f_SL at most 50 um apart (4 buffers), and the H-tree branches in x
  and y in turn to one tap buffer at the centre of each region (15 branch
  buffers, 16 taps). A buffer whose point falls on a macro or its halo
  moves to the nearest free edge; a tap whose region centre is covered
  goes to the free point nearest the centre of the region's registers
  (since the first route, below). The trunk and H-tree nets carry a
  non-default rule of double spacing on M5 and M6 (double width as well
  until the first route).
* Every clock gate, divider or functional, is cloned per region of its
  loads: the divider gates in every region that they reach, the functional
  gates where a region holds 8 loads or more (fewer go to the nearest
  clone), and a gate drives at most 12 clock gates of its region. 139
  clones on the present placed database. The SDC's generated clocks take
  the divider gates' clones by name (``u_div_d4_*.u_icg*``).
* Every register is two cells below its tap: clk_core through a core
  buffer and then a functional gate or a core leaf buffer, the divided
  clocks through their divider gate and then a functional gate or a
  divided leaf buffer. The first stage is sized by its loads (ICGx2, x4 or
  x8DC, BUFx4f, x8 or x12f, all SLVT). The tree builder then builds only
  the 301 leaf trees, each inside one region, and moves the second-stage
  cells to their sinks' centre, from where they are put back at their tap.
  The memories stay on their gates' nets.
* Leaf evening (session of SS alone): the registers below one second-stage
  cell are a leaf; a leaf late by more than 20 ps against its clock's mean
  loses the tree builder's root buffer and gets a larger second-stage cell,
  where that brings it nearer; a leaf early by more than 20 ps gets a delay
  cell below its second-stage cell. clk_fab gets delay cells before the
  shift-mode mux up to the clk_core mean.
* The crossing evening of the stock flow then runs in the same session,
  without bypasses: on the H-tree a bypass of a late leaf overshot (worst
  leaf offset 35.3 ps before, 56.2 ps after).

With both corners loaded a divided clock's slow-corner arrival read about
40 ps early (clk_d4 mean 289.1 ps in a session with SS and FF, 328.9 ps in
a session of SS alone, same database), so the crossing evening, which
compares the divided clocks with clk_core, delayed 90 leaves that were not
early. The tree, the leaf evening and the crossing evening therefore run in
one session of SS alone (``VIEW_CORNER=ss CTS_TREE_ONLY=1``), and the rest
of the clock tree stage (scan order, port registers, setup repair) in a
second session with both corners.

Results at the clock tree stage
-------------------------------

``scripts/clock_report.sh`` on ``4_1_cts_tree`` before the tap change of the first route (estimated wires, clock
wires on M5), ps at SS. The stock column is the signed-off database's
clock tree stage as recorded in runs/clock_taps.rst (taps and evening)
and, for insertion and skew, its routed figures after ECO round G
(runs/eco.rst).

.. code-block:: text

                                    stock tree        H-tree, tree   H-tree, leaf and
                                    (routed, round G) only           crossing evening
   insertion max (mean)
     clk_core                       369.6 (307.1)     339.2 (321.4)  339.2 (321.8)
     clk_d2                         348.0             293.3 (288.2)  346.5 (320.1)
     clk_d4                         507.1 (391.3)     365.2 (328.9)  375.7 (330.7)
     clk_fab                         95.6             96.4            331.7 (330.7)
   skew within the domain, after credit
     clk_core                       128.7             58.9            51.0
     clk_d2                          10.3             12.3            47.1
     clk_d4                         137.2             85.5            82.3
   crossing skew after credit (mean difference)
     clk_d2 to clk_core             -75.3             46.1 (27.5)    -50.5 (-7.1)
     clk_core to clk_d2              71.8            -46.6 (-29.5)    32.1 (12.4)
     clk_core to clk_d4             158.2            -61.3 (-1.8)     67.9 (8.0)
     clk_d4 to clk_core            -125.5            -72.4 (-24.4)   -77.2 (-24.3)

At FF every figure of the last column meets its limit (crossing skew at
most 50.5 ps, skew within clk_d4 55.6 ps). The one miss at SS is the skew
within clk_d4, 82.3 ps after credit on ``u_sched.kernel_index_valid`` to
``u_bank.stage_tap[12].value[9]``: the bank's stage-tap leaves hang below a
divider gate whose other leaves were sized up by the late-leaf step, which
slowed their common first-stage cell. The tap arrives at about 190 ps at SS
(trunk about 70 ps, H-tree about 120 ps), against the plan's 70 and 100 ps.

First route
-----------

The H-tree database went on through hold repair (1,679 delay cells in the
four sessions, against 1,255 on the stock tree; worst hold after them
+8.9 ps at FF) and the routing stage (``make route``). Global routing first
crashed in the parasitics estimate on an H-tree net, because the rule named
only M5 and M6; with every routing layer in the rule it ended with no
overflow. Detailed routing left 3 rect-only violations at the jogs of one
H-tree net (``htree_branch_4``) on M5, from the doubled width; 899,955 um of
wire (885,715 um on the stock tree), setup -0.52 ps on routed estimates
before the ECO.

``scripts/clock_report.sh`` on that ``5_route`` with its extracted
parasitics, ps at SS (FF in brackets where it fails):

.. code-block:: text

   insertion max (mean)     clk_core 266.3 (243.7), clk_d2 251.8, clk_d4 349.0 (255.7),
                            clk_d4 macros 351.7, clk_fab 331.0 (330.0)
   skew within the domain   clk_core 61.5, clk_d2 37.1, clk_d4 152.6 (FF 113.4)
   crossing skew            clk_d2 to clk_core 41.1, clk_core to clk_d2 -28.0,
                            clk_core to clk_d4 60.2, clk_d4 to clk_core -105.0
                            (means differ by -3.5, -9.9, 0.8, -35.7)

Every tap arrived at 117.5 ps. The misses come from the bank's leaves: the
centre of the region holding most of the first bank memory lies on the
memory, so its tap went to the memory's west edge (x 70.5 um), while the
registers of the bank's stage taps stand on its east side (x 118 um and
more); the gate at the tap drove them through 48 um of wire, and they
arrived about 100 ps after the other clk_d4 leaves. The estimates of the
clock tree stage, with clock wires taken on M5, had not shown it (skew
within clk_d4 82.3 ps there).

Two changes follow, and the stage is run again through routing: a tap
whose region centre is covered by a macro now stands at the free point
nearest the centre of that region's registers, and the rule keeps the
width and doubles only the spacing on M5 and M6.

Second route, with both changes (``make route CLOCK_TREE=htree``): detailed
routing ended with 0 violations, 903,548 um of wire, setup -0.18 ps on
routed estimates before the ECO. Its clock tree stage read, on estimated
wires at SS, clk_core insertion 355.4 ps at most and skew within clk_d4
86.8 ps, every other figure within its limit, and every figure at FF
within its limit; the estimates of the first form had read 72 to 80 ps
above its routed insertion. On the second route's extracted parasitics
(``scripts/clock_report.sh``), ps at SS: insertion clk_core 262.5 (mean
243.2), clk_d2 251.9, clk_d4 349.5 (255.4), clk_fab 330.6; skew within
clk_core 51.1, clk_d2 37.4, clk_d4 155.1 (FF 125.5); crossing skew clk_d2
to clk_core 38.3, clk_core to clk_d2 -25.3, clk_core to clk_d4 63.8,
clk_d4 to clk_core -96.6 (means -5.7, -7.2, 3.7, -33.6). The moved tap did
not cure the bank: its stage-tap leaves (``u_bank.stage_tap[3]`` and
others) still arrive about 100 ps after the other clk_d4 leaves, so the
cause lies below the tap and is not yet found; the clock tree stage's
estimates do not show it.

Not checked here: the H-tree database has not been through the ECO or
signed off. The trunk and H-tree nets carry the M5 and M6 rule, but the
router is not held to those layers for them.

Third route: a tap on each side of a covering macro
---------------------------------------------------

``scripts/clock_leaves.tcl`` (per-leaf mean arrival at SS) on the clock
tree stage database of the second form, with the parasitics of a fresh
global route (``GR=1``), showed the late leaves before routing: clk_d4
leaves from 334.1 to 456.6 ps, worst ``u_bank.stage_tap[2].tap_clk`` at
+74.5 ps on the mean. That leaf's gate stood at its tap on the west side
of the first bank memory (x 71.8 um), its registers in the channel between
the two bank memories (x 111 to 118 um). The global route's guides for the
net run south along the memory's west edge to y 84 um, east below the
memory and north again at x 118 um: 31.4 fF of wire, about 165 um, against
8.5 fF for a 46 um trunk net. Its two leaf buffers saw a 192 ps slew. The
region's registers lie on both sides of the memory, so the free point
nearest their centre still fell on the far side for the channel's
registers. A second group, ICGx2 second-stage gates driving 13 to 19 fF of
wire to their leaf trees, was 40 to 60 ps late.

Changes (``flow/clock_htree.tcl``):

* a region whose centre a macro covers is two parts, the loads west and
  east of that macro's centre, each with a tap at the free point nearest
  its loads' centre; the H-tree branch above drives both taps (20 taps in
  all, 4 regions split: both bank memories and two RLS memories);
* a functional gate is cloned on each side of such a macro whatever its
  load count there, so no leaf reaches round a macro;
* second-stage cells are sized by their reach (the farthest load):
  ICGx2 or BUFx4f up to 10 um, ICGx4 or BUFx8 up to 25 um, ICGx8DC or
  BUFx12f beyond; first-stage cells by their loads at 4 and 8 (were 6 and
  20).

On the new clock tree stage database with global-route parasitics the
clk_d4 leaves spread from 330.0 to 401.9 ps (worst leaf +42.0 ps), and on
the routing stage's own global route (``5_1_global_route``) from 328.7 to
383.1 ps (worst +24.2 ps), clk_core from 329.9 to 382.1 ps.

Detailed routing ended with 0 violations and 887,992 um of wire; setup
+0.03 ps on routed estimates before the ECO. ``scripts/clock_report.sh`` on
``5_route`` with its extracted parasitics, ps (excerpt of
``clock_htree_route3.txt`` in this folder):

.. code-block:: text

                                SS                       FF
   insertion max (mean)
     clk_core                   268.3 (237.5)            173.8 (152.7)
     clk_d2                     247.8 (237.2)            156.4 (151.3)
     clk_d4                     288.4 (244.5)            184.8 (156.0)
     clk_d4 macros              253.6 (225.8)            172.7 (146.5)
     clk_fab                    332.5 (331.1)            186.3 (184.8)
   skew within the domain, after credit (setup / hold)
     clk_core                   -60.2 / 62.2             -37.0 / 36.8
     clk_d2                     -27.6 / 40.8             -18.5 / 22.7
     clk_d4                     -65.0 / 45.8             -39.3 / 52.3
   crossing skew after credit (mean difference)
     clk_d2 to clk_core         -44.1 (-16.3)            -23.7 (-8.4)
     clk_core to clk_d2         -41.2 (-10.2)            -26.4 (-7.4)
     clk_core to clk_d4          59.4 (5.2)               36.1 (2.9)
     clk_d4 to clk_core         -56.8 (-13.2)            -36.8 (-6.9)

Every clock figure met its limit at SS and FF on this routed database
(RESULT: PASS in both sessions), but the report read it without the
parasitics of the tree's own nets and is void (fourth route, below). Still to run on it: the ECO rounds and
sign-off. The ECO's clock step found seven divider-gate nets over the
55 ps pin-slew mark at TT (56.0 to 82.2 ps), which it leaves, since their
drivers are clock gates.

Fourth route: the tree's nets with their parasitics
---------------------------------------------------

The third route's figures above are not valid. In that database every
trunk, branch, tap and second-stage net of the H-tree, and the leaf delay
and clk_fab pad nets, had the name of the cell that drives it. Sign-off's
parasitics check on its final database named 118 such nets (``htree_tap_0``,
``htree_core_0``, ``htree_trunk_*`` and others) as having no or partial
parasitics, and Verilator refused its netlist ("Instance has the same name
as variable"). ``scripts/clock_report.sh`` read the same SPEF and, having
no check on it, timed those nets as bare pins: every clock but clk_fab,
whose path does not run through them, read about 95 ps early. The same
holds for the first and second routes' figures, and for the 72 to 80 ps
by which the clock tree stage's estimates had read above them.

Changes: the tree's nets take the cell's name with ``_clk``
(``flow/clock_htree.tcl``, ``flow/clock_leaves.tcl``); every saved stage
and the final database stop on a net that shares an instance's name
(``check_net_names`` in ``flow/setup.tcl``, seen to stop on a floorplan
database given one such net); the clock report stops when a net with
loads has no parasitics in its SPEF (seen to stop on this route's SPEF
with the parasitics of ``htree_tap_9_clk`` taken out, and to pass on the
whole file).

The whole flow ran again from synthesis in ``build/sic`` with the H-tree:
global route without overflow, detailed routing 0 violations, 885,991 um
of wire, setup -0.24 ps and hold -58.9 ps on routed estimates before the
ECO. ``scripts/clock_report.sh`` on ``5_route`` with its extracted
parasitics, ps (``clock_htree_route4.txt`` in this folder):

.. code-block:: text

                                SS                       FF
   insertion max (mean)
     clk_core                   378.6 (332.9)  FAIL      258.0 (226.3)
     clk_d2                     339.7 (328.8)            227.2 (222.0)
     clk_d4                     379.0 (344.2)            260.0 (232.2)
     clk_d4 macros              350.5 (331.2)            245.4 (228.4)
     clk_fab                    339.2 (337.8)            189.3 (187.7)
   skew within the domain, after credit (setup / hold)
     clk_core                   -65.1 / 80.6   FAIL      -43.1 / 49.8
     clk_d2                     -27.2 / 40.9             -18.0 / 22.8
     clk_d4                     -74.6 / 60.6             -47.2 / 36.3
   crossing skew after credit (mean difference)
     clk_d2 to clk_core          46.9 (-13.5)             29.4 (-5.9)
     clk_core to clk_d2         -48.3 (-16.6)            -31.5 (-12.0)
     clk_core to clk_d4         -65.6 (8.7)              -46.3 (4.1)
     clk_d4 to clk_core         -73.0 (-14.5)            -51.3 (-8.3)

Against the stock tree after its ECO (runs/eco.rst: clk_core insertion
369.6 ps, clk_d4 507.1 ps, skew within clk_core 128.7 and clk_d4 137.2 ps,
clk_core to clk_d4 158.2 ps), every crossing and every skew but the hold
side of clk_core meets its limit, and clk_d4's insertion falls by 128 ps.
The clk_core insertion misses its 350 ps target by 28.6 ps at SS, and its
hold-side skew its 80 ps limit by 0.6 ps, on ``u_kernel.sum_high_1_q[1]``
to ``est_data[1]``.

Where the insertion goes (``scripts/clock_leaves.tcl`` with
``CLOCK=clk_core``, latest register ``est_index[0]`` at 349.3 ps on the
launch side): the port 4.4 ps, four trunk buffers 76.3 ps, four H-tree
levels 120.2 ps, the tap 22.5 ps, the core stage cell 31.1 ps, the
functional gate 23.6 ps, two levels of the tree builder's leaf tree
57.0 ps and the last wire 14.2 ps: thirteen stages of 20 to 36 ps each,
BUFx12f on the trunk and branches. The depth, not a long wire, sets it.
The latest leaf (``u_kernel.est_clk``, +33.1 ps on the clock's mean)
spreads 25 registers over 59 um from its gate. What would shorten it,
none of it run yet: fewer and larger trunk stages on the spaced M5 and M6
wires (the trunk nets carry 5.7 to 12.8 fF each, well within what one
BUFx12f drives), the tap driving the functional gates directly in place
of the core stage cell, and a leaf tree of one level where a gate drives
few registers.

ECO and sign-off of the fourth route
------------------------------------

The fourth route went through the seven ECO rounds and finishing
(``make CLOCK_TREE=htree finish``, ``FLOW_THREADS=4``, ``-j4``; routes at
their pinned counts), 886,837 um of wire after round G.
``scripts/clock_report.sh`` on ``6_final`` with its extracted parasitics,
ps at SS (FF: RESULT PASS, every figure within its limit):

.. code-block:: text

   insertion max (mean)     clk_core 369.3 (328.8) FAIL, clk_d2 333.7, clk_d4 373.3 (338.5),
                            clk_d4 macros 348.5, clk_fab 336.4
   skew within the domain   clk_core -68.1 / 57.3, clk_d2 -27.4 / 40.8,
                            clk_d4 -73.8 / 39.7 (setup / hold side, after credit)
   crossing skew            clk_d2 to clk_core 46.4, clk_core to clk_d2 -45.1,
                            clk_core to clk_d4 -64.4, clk_d4 to clk_core -74.4

Only the clk_core insertion target is missed, by 19.3 ps; the skew within
clk_core, 80.6 ps before the ECO, is 57.3 ps after it. The scan shift
simulation (``scripts/scan_shift_sim.sh``) passes on the final netlist:
eight chains of 1,322 to 1,332 bits, no mismatch.

``signoff run signoff/sic.toml`` on that database (``build/signoff-ht``,
without ``--record``): SIGNOFF FAIL, 27 checks passed, crossings and
record failed; frozen, antenna, rebuilt, levels and faults do not apply.
Record compares with the figures recorded for the stock tree's signed-off
database, and only power differs beyond its margin: 34.09 mW against
32.79 mW (wire 886,837 um, cell area 16,372 um2). Worst slack, ps: func
SS setup +10.3, hold +28.7; func FF setup +303.3, hold +12.0; shift SS
setup +1306.0, hold +26.9; shift FF setup +1577.6, hold +12.0. Parasitics
now pass, the tree's nets named apart. Crossings fails on the clk_d2
reset synchronizer: its first stage ``u_rst_d2.stage_1`` ends the clk_d2
segment of chain 1 and feeds the lockup latch ``scan_lockup_1_2`` as well
as its second stage. The scan reorder moved a first stage only from a
chain's end, not from the end of a segment before a lockup latch; it now
does both (``flow/scan_reorder.tcl``). On this clock tree database the
new order leaves no first stage before a lockup latch, and the old one
left exactly this pair; the layout has not been run again with it.

Four-way H-tree at global route
-------------------------------

The fourth route's insertion breakdown gives the four binary H-tree levels
120.2 ps, more than any other part of the clk_core path. A buffer at each
centre of an H that drives the H's four tips (``HTREE_FANOUT=4`` in
``flow/clock_htree.tcl``) needs two levels for the 4 x 4 regions in place of
four, and 5 branch buffers in place of 15. It was built from the fourth
route's placed database (``HTREE_FANOUT=4 make CLOCK_TREE=htree cts`` in a
build folder of its own) and judged against the binary tree's clock tree
database of the same placement with ``scripts/clock_leaves.tcl``
(``GR=1 CLOCK=clk_core``), at SS on global-route parasitics, before hold
repair and the ECO (``clock_htree_quad.txt`` in this folder):

.. code-block:: text

                         binary H-tree        four-way H-tree
   clk_core registers    mean 349.9 ps        mean 345.8 ps
                         max  374.6 ps        max  380.8 ps
   H-tree levels         29.8 + 31.9 + 25.0   32.2 + 67.1 ps
                         + 29.5 ps            (tip slew 56 to 61 ps)
   tap                   25.3 ps              34.8 ps

The two levels save 17 ps over the four, but each four-way buffer drives
about 50 fF of spaced M5 and M6 wire, whose resistance (19.3 and
11.9 ohm/um in the kit's RC table) slews the tips at about 60 ps; the
second level and the taps lose most of the saving again. The mean falls by
4.1 ps, and the maximum, set by the tree builder's leaf tree below one
functional gate (136 registers of ``u_kernel.mac[0]``), rises by 6.2 ps.
The four-way tree does not bring clk_core to its 350 ps target and was not
taken further; the binary tree stays the default. The path from the
southwest pin to the farthest tap is about 330 um of that wire, and the
wire, not the number of buffers, sets the distribution's delay: the trunk's
four stages (76.3 ps routed) could lose at most one buffer, and by the RC
table a stronger buffer would do little against the wire's own resistance
(neither run). Not tried: wider
wires on M6 and M7, which only an extraction after detailed routing would
show (the global router's estimate does not see wire width).

Fifth route, with the scan reorder fix
--------------------------------------

The flow ran again from the clock tree stage in ``build/sic`` with the
scan reorder that keeps synchronizer first stages from every segment end
(``make CLOCK_TREE=htree finish``, ``FLOW_THREADS=4``, ``-j4``; routes at
their pinned counts). The clock tree stage's database equals the fourth
route's up to the reorder, which now puts ``u_rst_d2.stage_1`` inside its
clk_d2 segment of chain 1 rather than before ``scan_lockup_1_2`` (the only
difference between the two chain files). Global route without overflow;
detailed routing 0 violations, 883,122 um of wire.

ECO round A's route of its touched nets stopped on a pin without an
access point (DRT-1231, ``u_div_d4_rx.enable`` SE pin, an untouched
register), as in the fourth route, and every net was routed again. In
round B the same stop came again, where the fourth route's round B had
routed its touched nets alone, and the full route left 39 violations
after its 64 iterations (11 shorts, 26 end-of-line and 2 spacing, all on
M2 but one on M4), with 890,774 um of wire; each such round took 30 to
60 minutes. Round C stopped the same way, and its full route ended with
1,003 violations after 64 iterations (553 shorts, 298 end-of-line, 68
spacing, 84 cut; M2 to M6, most within 60 um of the core centre), many
of them on the nets of round C's 37 load-splitting buffers
(``eco_c_load*``). Every stop of the touched-net route in both runs was on
a scan pin (SE or SI) of a register, a different one each time. Round D
routed its 66 touched nets alone, and its detailed route cleared every
violation: 0 left, 887,144 um of wire. Round E routed its 84 touched
nets alone: 0 violations, 885,026 um.

Sign-off of the fifth route
---------------------------

Rounds F and G ran next in the same build (``make CLOCK_TREE=htree
finish``, ``FLOW_THREADS=4``, ``-j4``), then ``make views``. Round F added
delay cells at 3 pins and routed its touched nets alone (0 violations,
885,039 um); round G found no hold endpoint under its 12 ps margin in any
session and changed nothing. Finishing wrote ``6_final`` and the GDS.

``signoff run signoff/sic.toml --record --out build/signoff-ht -j 10`` on
that database: **SIGNOFF PASS sic: 28 passed**; not applicable: frozen,
antenna, rebuilt, levels, faults, record (recorded in
``runs/signoff.csv``). Crossings now pass: no chain segment ends on a
synchronizer's first stage. Worst slack from its slack check, in ps:

======  ======  ==============  ==============
mode    corner  setup           hold
======  ======  ==============  ==============
func    SS      +6.4            +30.7
func    TT      +243.5          +18.2
func    FF      +293.4          +12.0
shift   SS      +1296.0         +20.9
shift   TT      +1462.9         +18.2
shift   FF      +1565.3         +12.0
======  ======  ==============  ==============

The worst setup path is ``restart`` to ``u_kernel.start_count[14]`` at
func SS; the worst hold path is ``u_basis.square_5[15]`` to
``u_basis.square_5[3]/SI`` at FF. Every electrical limit is met (worst
slew 274.8 ps against 320 at SS, worst capacitance 22.2 fF against 23.0
at FF), clock pin slew at TT is 57.9 ps against 60, IR drop is 1.82% (VSS)
and 1.57% (VDD) against 2%, power on the workload at TT is 34.08 mW
(19.93 mW of it in the macros, 4.48 mW clock), wire 885,040 um, DRC and
LVS clean. Against the stock tree's database the power is 1.29 mW higher
(32.79 mW), about the clock power that the regional gate clones and the
H-tree add.

Own checks on the same database: the scan shift simulation passes (8
chains, 1,331 to 1,332 bits, 0 mismatches), the floorplan check passes
(59.8% placed utilization, SLVT 25,309 of 117,701 cells, 21.5%), and
the phase and four-state reset simulations pass.

Clock report (``scripts/clock_report.sh`` on ``6_final`` with its SPEF,
``runs/clock_htree_route5.txt``), SS, ps:

- Insertion, maximum (mean): clk_core 372.6 (333.7) against 350, missed;
  clk_d2 340.0 (328.8), clk_d4 382.6 (342.7), clk_d4 macros 351.6,
  clk_fab 338.0 (336.7), all within their targets.
- Skew within a domain after credit: clk_core -67.6 / 57.8 (setup / hold),
  clk_d2 -27.1 / 40.4, clk_fab -7.2 / 7.5, all within 80; clk_d4
  -81.6 on setup, 1.6 ps over the limit, on
  ``u_blend.g_tap[0].shadow[0]`` to ``u_blend.g_tap[6].shifted_shadow[14]``
  (a path with 1,977 ps of slack), and 52.7 on hold.
- Crossings after credit: clk_d2 to clk_core 44.8, clk_core to clk_d2
  -44.1, clk_core to clk_d4 -66.1, clk_d4 to clk_core -69.8, all within
  80.
- FF: every figure within its limit (clk_core insertion 252.5).

The clk_d4 miss comes from one late branch: its launch register's clock
passes ``htree_tap_9``, the regional gate clone ``u_div_d4_blend.u_icg_r9_2``
(an ICGx4, 51.6 ps of output slew) and the tap's shadow gate
``u_blend.g_tap[0].u_shadow_gate.u_icg`` (an ICGx4 driving 16.4 fF, 52.7 ps
of slew), whose slow edge costs the leaf tree's first buffer 48.0 ps; it
arrives at 412.9 ps with derating, where the capture register, behind
ICGx8DC gates on ``htree_tap_12``, arrives at 306.6 ps. On the fourth
route the same figure was -74.6 ps. Both registers belong to the 2,000
worst setup ends of clk_d4 that the report reads. The H-tree is the
default clock tree from this run on (``CLOCK_TREE ?= htree``); the
stock tree stays as ``make CLOCK_TREE=stock``.

ECO round H and its sign-off
----------------------------

ECO round H (runs/eco.rst, "Round H: late clock branches, and the
access-point retry") sized, by trial in an SS session, five clock gates of
late clk_d4 branches and four buffers below them, added one hold delay
cell and routed its 21 touched nets alone (0 violations, 884,857 um).
Finishing wrote ``6_final`` from ``5_9_eco`` in the same build.

``signoff run signoff/sic.toml --record --out build/signoff-h2 -j 10``:
**SIGNOFF PASS sic: 28 passed**; not applicable: frozen, antenna, rebuilt,
levels, faults, record (recorded in ``runs/signoff.csv``). Worst slack, ps:

======  ======  ==============  ==============
mode    corner  setup           hold
======  ======  ==============  ==============
func    SS      +6.5            +30.7
func    TT      +243.6          +18.2
func    FF      +293.3          +8.2
shift   SS      +1295.8         +20.8
shift   TT      +1462.8         +18.2
shift   FF      +1565.3         +8.2
======  ======  ==============  ==============

The worst hold end moved to ``u_blend.g_tap[2].shifted_shadow[30]`` to
``u_blend.correction_set[118]/SI`` at FF (+8.2 ps, 12.0 before the round),
a scan path that the round's hold sessions had not found under their
12 ps margin. Every electrical limit is met, clock pin slew at TT 57.9 ps, IR
drop 1.82%, power 34.08 mW, wire 884,857 um, DRC and LVS clean. The scan
shift simulation (all eight chains) and the floorplan check (SLVT 21.5%)
pass on the same database.

Clock report on ``6_final`` with its SPEF (runs/clock_htree_route5h.txt),
SS, ps:

- Insertion, maximum (mean): clk_core 373.0 (333.7) against 350, missed;
  clk_d2 339.9, clk_d4 370.6 (342.5), clk_d4 macros 351.6, clk_fab 338.0.
- Skew within a domain after credit: clk_core -67.7 / 58.1 (setup /
  hold), clk_d2 -27.1 / 40.4, clk_d4 -62.5 / 53.2 (was -81.6 / 52.7),
  clk_fab -7.2 / 7.5.
- Crossings after credit: clk_d2 to clk_core 44.8, clk_core to clk_d2
  -44.1, clk_core to clk_d4 -66.2, clk_d4 to clk_core -65.6.
- FF: every figure within its limit.

Only the clk_core insertion target is missed.

