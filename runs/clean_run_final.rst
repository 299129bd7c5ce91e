Clean run of the final flow
===========================

``make signoff`` was started at 11:52:28 from a fresh clone of commit
d71d0a2 with an empty build folder, the first run of the present flow (M6
and M7 trunk with two trunk stages, hold stages timed as sign-off times
them, the ECO loop, the ``sic_clkgen`` fix) from synthesis on. At 14:55:47,
when the detailed route had ended and the ECO's first extraction had begun,
a script stopped the make, brought the clone to commit d781910 and started
``make -j4 FLOW_THREADS=4 signoff`` from the routed database (the routes
keep their pinned 12 and 14 threads). Between the two commits no file that
synthesis, placement, the tree, the hold stages or the route read changed:
the changes are the hand-off SDC writer (``flow/views_sdc.tcl``,
``flow/views.tcl``), the views and sign-off recipes of the Makefile (their
sessions and checks side by side), the read-back, ``tests/gen_cases.py``
(every case file regenerates byte-identical) and records. Other runs shared
the machine: the skew-split round of runs/skew_split.rst during placement
to global routing, and a global-route trial from 16:00.

.. list-table:: Stage wall times (``scripts/stage_times.py``; a stage ends when its log was last written)
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Synthesis
     - 12:04:22
     - 11.9
   * - Floorplan
     - 12:04:58
     - 0.6
   * - Global placement
     - 12:09:57
     - 5.0
   * - Placement
     - 12:20:32
     - 10.6
   * - Clock tree (tree session)
     - 12:31:33
     - 11.0
   * - Clock tree (second session, setup repair)
     - 12:53:57
     - 22.4
   * - Hold, four sessions
     - 13:01:57
     - 8.0
   * - Global route (30 overflow iterations, 27.6 min), repair, detailed route (57 min)
     - 14:55:22
     - 113.4
   * - ECO round 1: extraction, clock, electrical and port sessions
     - 15:02:18
     - 7.0

Synthesis gave 111,919 cells (110,493 for the RTL of commit ff2eaa7 with
the same script: the ``sic_clkgen`` fix adds one register, so most of the
difference is the technology mapping's). Global routing needed all 30 of
its overflow iterations to reach zero overflow (6 in the trial of the same
flow from an earlier placement), with 1,163,006 um of estimated wire, and
the repair on its estimates repaired 1,054 slew and 41 capacitance
violations with 1,767 buffers and ended at +0.013 ps of setup slack. The
detailed route ended with 0 violations and 940,860 um of wire
(884,991 um on the signed-off database). The route stage's own report on
global-route estimates (both corners loaded): setup -4.90 ps, TNS -7.45 ps.

ECO round 1 split five clock nets and sized two gates (clock step at TT),
added 30 load buffers (electrical step) and resized one port-register
delay cell. Its setup step, which moves cells of every path under the
10 ps margin to SLVT, then found 1,000 endpoints under the margin (its
query's cap) in each of its five passes, swapped 2,284 cells to SLVT in
50 minutes and ended at -2,947.8 ps of setup slack.

The cause was in the ECO sessions, not in the database. A session read the
SDC and then replayed the round's edits, so a clone of a divider gate that
the clock step had made (``u_div_d4_rls.u_icg_r6_splitr11``) was not among
the gate outputs of the SDC's ``clk_d4`` and passed ``clk_core`` to its
registers, whose paths were then timed at the 941 ps period. A session on
the same database and edits with the edits replayed first (commit 8c7c7e2)
gives 19 endpoints under 10 ps, worst -19.5 ps, TNS -29.4 ps. Earlier ECO
rounds whose clock step split a divider gate were analysed the same way
within that round, which the next round's fresh reading of the SDC
corrected.

The run was stopped at 17:05 in round 1's route, its round-1 files were
removed, and ``make -j4 FLOW_THREADS=4 signoff`` went on at 17:10 from the
routed database at commit 8c7c7e2 (the ECO script alone differs from
d781910). Round 1 again: 7 clock, 30 electrical and 1 port edits, 29 SLVT
swaps (19 endpoints under 10 ps in the first pass, none in the second),
and hold delay cells on 295 pins (369 cells added or moved, 443 nets
touched), sessions from 17:10 to 17:25. Its route stopped on a pin without
an access point (DRT-1231 on ``u_classify.threshold_1[8]/SE``, a register
whose cell was not new), and the retry with that net's wire removed as
well ended after its 64 iterations with 641 violations (404 shorts, 172
end-of-line keep-outs and others, on M2 to M6 all over the die, down from
2,653 after the first iteration), and saved ``5_eco_1`` at 17:52 with them.
The retry was made to get past such a stop and had always routed clean
before; the loop has no step that removes violations a route leaves, so
this database cannot sign off. The cause of the stop, and why the retry
leaves violations over the whole die rather than near the touched nets,
are not known. No finishing, views, sign-off or clock report of the final
flow exists yet.

A global-route trial on this run's hold-stage database with a 10 ps setup
margin for the repair (``build/gr10``, route stage's script cut after
global routing, 8 threads) found 163 endpoints under 10 ps on global-route
estimates before its repair and 3 after it (worst +8.5 ps at SS); it was
made while the ECO's count was taken for a real one, and the flow keeps its
0 ps repair margin.

Round 1's route again (commit db3cb2d)
--------------------------------------

The 641 violations were read from the retry's report: 620 paired a net of
the round with a net that had kept its wire, 13 two nets of the round, 8 a
net and a cell, and most lay on the edges of the detailed router's 3.99 um
workers. The register of the stopped pin had no new or moved cell within
2 um along its row or in the two rows above and below, and
kept one preferred access point on each pin, so the stop did not come
from a neighbouring ECO cell. With commit b7bd8a9 the route retried a
route that ended with violations too, with the wires of the nets they
named removed. The clean run's round-1 route was made again with it
(18:40 to 19:50): the first route stopped on the same pin at 40% of its
first iteration, having reached 641 violations at 30%; the second try
(the stopped pin's net routed anew) ended at 641 after 64 iterations, and
the third, with the 514 named nets' wires removed as well, ended at 641
again and named the same 514 nets. It was stopped there.

A hand session on the same database and edits (its own build folder, 14
threads) removed the stopped pin's net's wire (``net1729``) together with
the 443 touched nets before its one detailed route, and ended at 0
violations after three iterations (2,012, 121, 70, 0). So a detailed route
in the session of a stopped one keeps that route's violations, and the
retries never had a chance. Since commit db3cb2d a try lists the nets
that its stop or its violations name and ends with status 3, and the
Makefile starts the next try in a new session (up to four, then every
signal net routed again).

The loop to the end
-------------------

``make -j4 FLOW_THREADS=4 signoff`` went on from round 1's route at 20:18
(commit db3cb2d, round 1's analysis files kept, since only the route step
changed). Round 1's route stopped once more on ``net1729`` and its second
try, in a new session, routed clean, the same result as the hand session.
Rounds 2 and 3 found little, and round 4 found nothing, which ended the
loop for the first time in any run.

.. list-table:: ECO rounds of the release run
   :header-rows: 1

   * - Round
     - Edits
     - Hold delay cells
     - Route
     - End
   * - 1
     - 7 clock, 30 load buffers, 1 port cell, 29 SLVT swaps
     - 295 pins
     - try 1 stopped (DRT-1231), try 2 clean (2,012, 121, 70, 0)
     - 20:48
   * - 2
     - 1 load buffer, 4 SLVT swaps
     - 29 pins
     - clean (256, 16, 10, 0)
     - 21:25
   * - 3
     - none
     - 3 pins
     - clean (9, 1, 1, 0)
     - 22:05
   * - 4
     - none
     - none
     - copied, loop ended
     - 22:22

The rounds' sessions took 15 to 20 minutes each and their routes 18 to 30.
Finishing took 6.5 minutes (to 22:29) and the views 2.5 (to 22:31). The own
checks then ran beside sign-off and ended by 22:43. The sign-off run of
the make, which compares with the record, was stopped, because the record
held the figures of the trunk ECO database (884,857 um of wire against
940,115), and ``make record`` ran on the same database from 22:36 to 23:28.
After its record was committed (2bbf1d1), ``make signoff`` ran again at that
commit.

Results
-------

``make record`` (``signoff run --record``), 44 minutes at ``-j 8``:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 36040 (at most 35790)
    SIGNOFF FAIL sic (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (``scripts/run_summary.py``)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / hold, FF
     - +10.3 / +12.0 ps
   * - Hold, func SS / TT
     - +32.5 / +19.7 ps
   * - Power on the workload at TT
     - 34.21 mW (19.93 macros, 4.47 clock)
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.98%
   * - DRC, router violations
     - 0, 0
   * - Wire
     - 940,115 um
   * - Synthesized cells
     - 111,913
   * - Die
     - 36,040.3 um2 (goal at most 35,790)

The die misses its goal because ``flow/floorplan.tcl`` sizes the core from
the synthesized cell area at 54%, and this synthesis gives 111,913 cells
(110,487 when the outline was frozen at 237.98 x 150.39 um), so the core
came out 234.47 x 146.61 um. The floorplan must keep the frozen outline.

The own checks on the same database (``build/sic/logs/9_*.log``): floorplan
check PASS (SLVT 21.4%, 54.0% at the floorplan, 60.1% placed), phase
simulation PASS (27 cases), four-state reset simulation PASS (887 samples),
scan shift PASS (8 chains of 1,322 to 1,323 flops, 0 mismatches), views
read-back PASS (func setup +10.3 ps and hold +32.5 ps at SS, shift hold
+12.0 ps at FF), and the clock report FAIL with 9 findings at SS
(runs/clock_report_release.txt):

::

    clk_core  registers    2379    265.0    286.5    307.4      350     -42.6
    FAIL: clk_core setup skew -80.1 ps on u_rst_core.stage_2$_DFF_P_/CLK -> est_valid$_SDFF_PP0_/D
    FAIL: clk_d4 setup skew -88.8 ps on u_blend.state[0]$_SDFFE_PN0P_/CLK -> swap_index[5]$_SDFFE_PN0P_/D
    FAIL: clk_d4 hold skew 96.2 ps on u_bank.u_ram0.u_macro/clk -> u_blend.g_tap[6].shifted_shadow[27]$_SDFF_PN0_/D
    FAIL: clk_core>clk_d4 skew 91.0 ps exceeds 80.0 ps

and the five port-register bands (every register below its band but
``ahb_``). The FF corner passes. clk_core insertion is 307.4 ps against 350,
met for the first time by a run of the flow (346.3 ps on the trunk ECO
database, 373.0 on that of ff2eaa7); clk_d4's registers spread from 267.5
to 327.7 ps, wider than the trunk ECO database's, which the skew misses
follow.

``make signoff`` at commit 2bbf1d1, which compares with that record, from
23:41 to 00:42 (the views again, sign-off 51 minutes at ``-j 8`` beside the
own checks, which repeated their results):

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN sic (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The make ends with status 2, since the clock report fails.

Wall time: synthesis to the routed database 3 h 3 min; the ECO loop, with
round 1's sessions (15 min) and its route as made at the end (30 min), and
rounds 2 to 4 (94 min), 2 h 19 min; finishing and views 9 min; sign-off
44 min beside the own checks. About 6 h 15 min in all, on a machine that
other runs shared in the first half.
