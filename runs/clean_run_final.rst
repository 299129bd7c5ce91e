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
