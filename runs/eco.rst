ECO on the routed database
==========================

``flow/eco.tcl`` is the flow's ECO stage between routing (``5_route``) and
finishing (``6_final``), run by ``make eco`` in eight rounds (round H, on the
H-tree, is at the end of this record). Each analysis
step is an OpenROAD session of one mode and one corner on the extracted
parasitics of the round's starting database (the platform's RC rules with
its via resistances, the extraction that sign-off also makes: the clock pin
slews it gave on ``5_route`` equal sign-off's to 0.1 ps). Each step writes
an edit script or a table of delay cells under ``build/sic/eco/``, and the
round's route step replays them, legalizes only the new and moved cells and
routes again.

Rounds on the present RTL
-------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Steps
     - Edits
   * - A, from ``5_route``
     - clock (TT)
     - 24 clock nets over 55 ps of pin slew at TT (worst 136.1 ps, the HB
       delay cell ahead of u_div_d4_bank.enable) split into two or three
       groups each, with a clone of the driver at each group's centre:
       53 cells added or moved
   * - B, from ``5_2_eco_clock``
     - port (SS), setup (SS), hold (FF and TT in each mode, then shift SS
       and func SS with setup watched), 8 ps margin
     - 2 port register delay cells from HB2 to HB4 (ahead of
       u_div_d4_rls.enable and u_basis.stage_load[6], 45.0 and 44.8 ps
       early at SS, 21.6 and 21.4 ps after); 25 cells on the
       paths under 10 ps of setup at SS to SLVT; delay cells at 102 pins
   * - C, from ``5_3_eco``
     - clock (TT), electrical (SS), hold as in B, 12 ps margin
     - 12 clock nets split again; 17 drivers of pins over the slew or
       capacitance limit sized up, one of them by two steps, and a BUFx4f
       after one AOI21x1 that has no larger size; delay cells at 756 pins (333
       D, 213 SI, 204 SE, 6 memory inputs), 383 of them one HB1 cell, the
       largest HB4 + HB4 + HB2
   * - D, from ``5_4_eco``
     - electrical (SS, 90% of the slew limit), hold as in C
     - 15 nets, every one with loads over 20 um from its driver, each given
       a BUFx4f halfway to its far loads; delay cells at 87 pins
   * - E, from ``5_5_eco``
     - electrical (SS, 80%), hold as in C
     - 60 load buffers, the weak drivers' ones at 15% of the way; delay
       cells at 51 pins
   * - F, from ``5_6_eco``
     - electrical (SS, 90%), hold as in C; only the changed cells' nets
       routed again
     - 15 load buffers; delay cells at 36 pins
   * - G, from ``5_7_eco``
     - hold as in C; only the changed cells' nets routed again
     - delay cells at 1 pin

Findings on the way
-------------------

* Incremental routing. With only the touched nets routed again, detailed
  routing stopped twice on DRT-1231 (no access point on the D pin of an
  untouched register, delta_taken); with the nets of every cell within
  1 um (2,513 nets) it left 439 violations after 64 iterations and 40
  minutes. The route step therefore routes the signal nets again from a new
  global route, which reached 0 violations in 22 to 24 minutes at 14
  threads each time. From round C on, clock nets without a changed cell
  keep their wires.
* Round B's sign-off (``signoff run --record``, row in runs/signoff.csv):
  setup +6.5 ps func SS; hold -14.3 ps func FF on 52 endpoints, where
  round B's FF session had left at least 8 ps; scan_en hold -66.3 ps in
  shift mode at SS on 27 endpoints, which no shift session had seen; 37
  pins over the slew limit at SS (worst 451 ps against 320) and one net
  over the capacitance limit (25.7 fF against 23.0); clock pin slew at TT
  98.6 ps on 44 pins; port register skew passed in every corner. Round C
  answers each of these.
* The shift-mode blind spot. In shift mode the clock gates' SE is held at 1
  through test_mode, and the timer then passes no clock edge through the
  gates, so every register behind one was untimed in the ECO sessions,
  while sign-off times them. With their SE held at 0 ahead of the SDC, the
  session gives the same -66.31 ps as sign-off on the same path.
* Reading order. The SDC takes its port budgets from the registers' mean
  clock arrival when it is read, so the parasitics are read before it.
* The setup session's own closing report once read -469.8 ps where a fresh
  session replaying its swaps read -3.3 ps, so its closing figure is not
  used.
* The route step of round B ended with ``invalid command name "pt"`` after
  its database and reports were written; the database loads whole and
  routed. The cause was not found; the route step now saves its database
  ahead of the reports.
* The flow's own hold stages (``flow/hold.tcl``) read the SDC before their
  parasitics and do not time the registers behind clock gates in shift
  mode either; the ECO's sessions make up for both, and the hold stages
  are unchanged.

Result after round C
--------------------

``signoff run signoff/sic.toml --record`` on the database after round C
(row in runs/signoff.csv, 17 minutes at 12 jobs):

.. code-block:: text

   SIGNOFF FAIL sic (not signed off): 25 passed; failed: clocks, electrical;
   open: slack

The clocks failure is only the pending row, which has nothing left under it:
clock pin slew at TT is 54.1 ps at worst (limit 60; 136.1 ps before the
ECO) and every port register lies within 5% of the period of its clock's
mean in every corner. The row is removed with this record.

Slack, worst per mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +8.1
     - +15.7
   * - func
     - TT
     - +174.9
     - -1.8 (1 endpoint)
   * - func
     - FF
     - +239.4
     - -10.6 (11)
   * - shift
     - SS
     - +1324.8
     - +15.7
   * - shift
     - TT
     - +1492.4
     - -1.8 (1)
   * - shift
     - FF
     - +1592.0
     - -10.6 (11)

Before the ECO the same checks read hold -21.3 ps func SS and -67.1 ps
shift SS (runs/routed_signoff.rst). The remaining misses sit at the
estimate registers (est_index, est_data), u_bank.stage_tap[6] and a few
others, most behind clock leaf nets that round C split; the sessions that
chose round C's delay cells saw those nets without wires.

Electrical: 15 pins over the 320 ps slew limit at SS (worst _151640_/C
445 ps and hold3056/Y 442 ps), u_bank.stage_tap[4].u_gate.u_icg/SE at
335 ps at TT and 332 ps at FF, and _115917_/Y at 30.3 fF against 23.0 fF.
None of them was over after round B; each new route moves some nets over.

The database holds 122,180 instances (``5_4_eco`` report), 59.8% of the
core. Passed with their figures: gatesim (24 of 24), equiv and rtl, lvs, drc (0
violations), routing (0 router violations, 882,845 um of wire), ir (1.81%),
power (32.78 mW at TT), placement (59.8% of the core), crossings, macros,
grid, sdc, constrained, exceptions, corners, parasitics.

The project's own checks on the same database: ``make scan-sim`` SCAN PASS
(all eight chains); ``make check-floorplan`` PASS; ``make clock-report``
FAIL on its limits, with crossing skew after credit at SS clk_d2 to
clk_core -74.7 ps, clk_core to clk_d2 71.2, clk_core to clk_d4 156.4,
clk_d4 to clk_core -120.2 ps (limit 80; FF 91.0 ps for clk_core to
clk_d4), insertion at SS clk_core 362.7 ps (mean 307.9), clk_d2 348.5,
clk_d4 502.3 (mean 390.4), clk_fab 95.5, and skew within clk_core 129.6 ps
and clk_d4 135.5 ps after credit at SS. ``make views`` was not run.

Rounds D to G
-------------

The electrical step now leaves out clock nets, nets driven by tie cells and
macro pins (the one TIEHI on the 256 write-mask pins of the register file
macros reads 1,630 ps at SS, a constant that sign-off does not count), and
gives every buffer it adds a name of its own (``eco_<round>_load<n>``), made
in the database so that later sessions replay the same names. A net whose
loads lie more than 20 um from its driver gets a buffer on the way to its
far loads instead of a larger driver.

Each full route still moved other nets over the limit. A probe comparing
the slew reports at SS before and after round D's route found the ratio of
after to before at 1.24 at the 99th percentile of pins over 200 ps, and
1.78 at worst (``_156773_/A2`` from 211 to 376 ps). Round E's wider margin
left 10 pins over at SS, worst ``eco_d_load14/A`` at 511 ps. From round F
on, the route step removes only the wires of the changed cells' nets and
the detailed router routes those alone (``ECO_ROUTE_SCOPE=touched``). A
trial on ``5_6_eco`` with round F's edits reached 0 violations in 23
minutes at 3 threads with no DRT-1231; in the make run the route took 8
minutes at 14 threads.

Sign-off (``signoff run signoff/sic.toml --record``) after each round:

.. list-table::
   :header-rows: 1

   * - After
     - Setup, func SS
     - Hold, worst
     - Electrical
     - Verdict
   * - D
     - +4.0 ps
     - +7.2 ps (FF)
     - 16 pins over at SS, worst 376 ps
     - FAIL, electrical open
   * - E
     - +7.1 ps
     - +1.8 ps (FF)
     - 10 pins over at SS (worst 511 ps), 1 at TT (325 ps)
     - FAIL, electrical open
   * - F
     - +7.1 ps
     - -7.4 ps (FF, 1 endpoint)
     - every limit met
     - FAIL, slack open
   * - G
     - +7.1 ps
     - +12.0 ps (FF)
     - every limit met
     - FAIL only on the pending rows of slack and electrical, which had
       nothing left under them and were removed; run again without them:
       PASS

After round F the one miss was ``cfg_error_blend`` to
``u_regs.answer_error/D`` in both modes at FF. Round F's load buffers
shortened the nets that they split, which the sessions still saw with
their old wires, so some paths became faster than the sessions had
counted. Round G's sessions on the extracted ``5_7_eco`` put one delay
cell at that pin (12.0 ps left at FF) and routed its net alone. Round G's
sign-off met every timing and electrical check: 26 checks passed, and the
two failures were the pending rows with nothing under them. With those rows
removed, ``signoff run signoff/sic.toml --record`` on the same database
gave ``SIGNOFF PASS sic: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with the same figures (setup +7.1 ps at
func SS, hold +12.0 ps, power 32.79 mW, wire 886,783 um).

The project's own checks on round G's database: ``make scan-sim`` SCAN
PASS (eight chains, 1,331 to 1,332 bits each, no mismatch), ``make
check-floorplan PLACED=build/sic/6_final.odb`` PASS, and ``make views``
wrote the Liberty views at SS and FF (one corner a session), the abstract
LEF, the netlist, both SDCs, the SPEF and the GDS. ``make clock-report``
(extracted parasitics) FAIL on its limits, unchanged from round D within
3 ps:

.. code-block:: text

   corner ss                      limit   measured
   insertion, maximum (mean)
     clk_core                       350   369.6 (307.1)
     clk_d2                         420   348.0 (344.3)
     clk_d4                         420   507.1 (391.3)
     clk_fab                        350    95.6 (94.2)
   skew within the domain, after credit
     clk_core                        80   128.7
     clk_d4                          80   137.2
   crossing skew, after credit
     clk_d2 to clk_core              80   -75.3
     clk_core to clk_d2              80    71.8
     clk_core to clk_d4              80   158.2
     clk_d4 to clk_core              80  -125.5
   corner ff: clk_core to clk_d4 92.6, clk_d4 to clk_core -79.7,
   skew within clk_core 105.3 and clk_d4 89.8

The project's own checks on round D's database: ``make scan-sim`` SCAN
PASS, ``make check-floorplan`` PASS, ``make phase-sim`` and ``make
xprop-sim`` PASS; ``make clock-report`` FAIL on its limits, with crossing
skew after credit at SS clk_d2 to clk_core -75.4 ps, clk_core to clk_d2
72.4, clk_core to clk_d4 158.3, clk_d4 to clk_core -123.3 (FF 94.8 and
-80.1 for the clk_d4 pairs), insertion at SS clk_core 364.5 ps (mean
305.6), clk_d2 345.9, clk_d4 510.6 (mean 391.8), clk_fab 95.8, and skew
within clk_core 128.9 ps and clk_d4 135.2 ps. ``make scan-sim`` also
passed on round F's database. ``make views`` was not run.

Round C's electrical edits were made by the step's earlier form, which
only sized drivers up; a rebuild from scratch runs the present form in
every round and does not repeat round C exactly. Round D's buffer places
are kept with ``ECO_LOAD_SHARE``, and each route runs at the thread count
that made it (12 for ``5_route``, 14 for the ECO routes).

Round H: late clock branches, and the access-point retry
---------------------------------------------------------

On the H-tree's fifth route after round G (runs/clock_htree.rst, "Sign-off
of the fifth route") the clock report missed the skew within clk_d4 at SS
by 1.6 ps (-81.6 ps after credit against 80) on one setup path, launched
behind two ICGx4 gates with edges of about 52 ps. Round H adds a ``skew``
step at SS (``make eco`` runs it from ``5_8_eco`` and writes
``h_skew.tcl``), then the usual hold sessions and a touched-net route to
``5_9_eco``, which finishing now reads.

The step picks the clock gates whose output edge at SS is slower than
40 ps and whose registers arrive on average more than 20 ps after their
clock's mean arrival. On ``5_8_eco`` six gates had registers 23 to 40 ps
late and the next one 9 ps, so the bound lies in that gap.

First try, not kept: the six gates sized up to ICGx8DC, the largest gate,
without a trial. Once routed (0 violations), the clock report read -84.6 ps
for the same path, and clk_core insertion 377.9 ps against 372.6 before.
The DC gates' clock pins take 5.9 fF against 2.2 for ICGx4 and ICGx5 (the
SS Liberty), so
``u_div_d4_blend.u_icg_r9_2``, itself sized to ICGx8DC, drove 39.2 fF
against 17.6 and its edge slowed from 51.6 to 60.8 ps, and the shadow gate
then took 61.0 ps against 37.2. The flow was set back to round G's
database and that try's step rewritten; no sign-off was run on it.

Second try, kept: for each picked gate, the gate and each buffer it drives
are tried at every size of their kind in the session, one cell at a time,
and a cell keeps the size that makes the branch's latest register
earliest, as long as no other register below the gate's driver arrives
more than 1 ps later. Five of the six gates changed: four ICGx4 to ICGx5
with the leaf tree's first buffer below them (BUFx12) to BUFx6f, or to
BUFx12f for ``u_blend.g_tap[3]``'s shadow gate, and
``u_div_d4_rls.u_icg_r9`` from ICGx2 to ICGx4; no DC size was kept, and
``u_div_d4_blend.u_icg_r9_2`` stayed an ICGx4. In the session, the latest register below
``u_blend.g_tap[0].u_shadow_gate.u_icg`` moved from 382.6 to 372.3 ps. The
hold sessions added one delay cell (at FF), and the route of the round's
21 touched nets ended with 0 violations and 884,857 um of wire, with no
DRT-1231 stop. The clock report on the finished database gives skew
within clk_d4 -62.5 ps after credit at SS (runs/clock_htree_route5h.txt);
its sign-off is in runs/clock_htree.rst.

The route step also takes ``ECO_ACCESS_RETRY=N``: after a stop on pins
without an access point (DRT-1231), the nets on the pins named in the log
lose their wires as well and the global and detailed routes run again, up
to N times, before the fallback routes every net again. Round H sets 4;
the earlier rounds keep the fallback alone, which the signed-off database
was built with. It was tried on round B's inputs of the fifth route
(``5_2_eco_clock``, round B's edit scripts and delay table, 4 threads, a
build folder of its own): the first detailed route stopped on
``u_bank.stage_tap[10].value[7]/SI``, the retry with that net's wires
removed as well (250 nets) routed without a stop and ended after 64
iterations with 39 violations (11 shorts, 26 end-of-line, 2 spacing) and
888,583 um of wire, in 44 minutes for the second route. The starting
database carried 137 violations from round A's full route, and round B's
full route in the signed-off run also ended with 39, so the retry was no
worse than the fallback there, but it did not make that round clean.

The in-session retry was later replaced by one detailed route a session
(commit db3cb2d). In the first round of the final flow's clean run
(runs/clean_run_final.rst) three in-session tries, each with more nets'
wires removed, ended at the same 641 violations naming the same 514 nets;
the first, stopped route had reached 641 at 30% of its first iteration. A
fresh session on the same database and edits, with the stopped pin's net
routed anew from the start, ended at 0 violations after three iterations.
The 39 violations of the retry above may have had the same cause. A try
now lists the nets that its stop or its violations name and ends, and the
next try starts a new session.

