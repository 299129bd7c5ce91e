Run from synthesis with the RTL mends
=====================================

Two RTL faults were mended at commit 1f8a64f: a swap at an estimate in
(n_u, n_u + SPAN] now drops the change of update u at every stage of the
update (``sic_rls``), and the held registers of the clk_fab to clk_d4
handshake load only at the edge that raises the request and have no reset
(``sic_regs``). The mends change the netlist, so the layout was made again
by a new run from synthesis rather than as an ECO on the release database,
whose build folder no longer existed.

First run
---------

``make -j4 FLOW_THREADS=4 views`` was started at 07:53:20 from a fresh clone
of commit 1f8a64f with an empty build folder (the routes keep their pinned
12 and 14 threads), and ended at 10:42:52. The machine ran nothing else of
size. The commits that followed, up to f26280c, changed documents, tests
and the Makefile's own checks, none of them a file that the flow reads.

.. list-table:: Stage wall times (``scripts/stage_times.py``)
   :header-rows: 1

   * - Stage
     - End
     - Minutes
   * - Synthesis (112,168 cells)
     - 07:57:49
     - 4.5
   * - Floorplan, global placement, placement
     - 08:07:45
     - 9.9
   * - Clock tree, both sessions
     - 08:19:18
     - 11.6
   * - Hold, four sessions
     - 08:23:48
     - 4.5
   * - Global route (10 overflow iterations), repair, detailed route
     - 09:07:42
     - 43.9
   * - ECO round 1 (55 edits, 300 hold cells; route try 1 stopped on
       DRT-1231 at ``u_basis.sample_1[25]``/SE, try 2 clean)
     - 09:39:40
     - 32.0
   * - ECO round 2 (8 edits, 43 hold cells)
     - 09:59:44
     - 20.1
   * - ECO round 3 (14 hold cells)
     - 10:18:46
     - 19.0
   * - ECO round 4 (1 hold cell), the loop's limit
     - 10:37:13
     - 18.4
   * - Finishing and views
     - 10:42:52
     - 5.7

The floorplan kept the frozen outline (die 237.978 x 150.390 um, 54.5% at
the start). Global routing reached zero overflow after 10 of its 30
iterations (30 in the release run), and the detailed route ended with 0
violations. The whole run took 2 h 50 min, against 5 h 31 min for the same
stages in the release run on a shared machine.

``make record`` on that database failed two checks of sign-off:

::

    FAIL  electrical   7 of 13 items passed, 441 s
            fail capacitance/func/SS: 1 pins over; worst _116343_/Y 23.88 fF (at most 23.04)
    FAIL  clocks       17 of 19 items passed, 986 s
            fail slew/func/TT: 120.68 ps (at most 60), cfg_error_sched$_SDFF_PN0_/CLK; 5 of 10597 pins over

The clock report of the same database met clk_core insertion (312.6 ps),
skew within clk_core (-64.7 / 51.9 ps) and every crossing (clk_core to
clk_d4 67.7 ps), and missed skew within clk_d4 (-86.7 / 86.0 ps) and the
port bands.

Causes
------

Capacitance. The ECO's electrical step reads the pins over their limits
from ``report_check_types -max_slew -max_capacitance -violators``. In this
version of the timer that listing, and ``sta::max_capacitance_violation_count``,
gave nothing for the capacitance check, while the check of the same pin read

::

    Pin _116343_/Y ^
    max capacitance   23.04
    capacitance       23.88
    Slack             -0.84 (VIOLATED)

The AOI21x1 drives two ``delta_set`` registers 80 um away (22.8 fF of wire).
The step now takes the worst 1,000 pins of each check by slack and keeps the
violated ones (commit 6020133); on the first run's database it finds this
pin and the 256 write-mask pins of the register files, which it leaves as
before.

Clock-pin slew. The five pins were the registers of one-register leaves that
the leaf evening of the tree stage had delayed. ``leaf_insert`` places a
delay cell at the second-stage cell that drove the leaf, so an HB1xp67 or
HB2xp67 drove a wire of up to 44 um to its register: 61.6 to 120.7 ps at TT
(leaf_delay_0, 1, 2, 10 and 15). The ECO's clock step left every one-sink
net alone. It now moves such a delay cell beside its register, where the
stronger cell above it drives the wire (commit 587c812); on the first run's
database it moves exactly those five cells. The cause in the tree stage,
the delay cell's place, is not changed, because that would have meant a
run from the tree stage again.

Second run
----------

With both fixes the ECO loop was run again from the routed database of the
first run (``make -j4 FLOW_THREADS=4 views`` from 11:09:37; the changed
``flow/eco.tcl`` made every round out of date, and no stage before the ECO
reads it).

Round 1 now moved the five delay cells and buffered the AOI21x1's far loads
(61 edits, 300 hold cells; its first route try stopped on DRT-1231 again,
the second routed clean). Round 2 made 10 edits and 31 hold cells, round 3
8 hold cells, and round 4 found nothing and ended the loop on its own.
Round 2's clock step found none of the five nets over 55 ps at TT.

.. list-table:: ECO loop of the second run
   :header-rows: 1

   * - Round
     - End
     - Minutes
     - Edits, hold cells
   * - 1 (with the extraction of the routed database)
     - 11:42:27
     - 32.8
     - 61, 300
   * - 2
     - 12:02:35
     - 20.1
     - 10, 31
   * - 3
     - 12:22:31
     - 20.0
     - 0, 8
   * - 4
     - 12:33:03
     - 10.5
     - nothing to change
   * - Finishing and views
     - 12:37:46
     - 4.7
     -

The database is the one that ``make`` gives from a clean checkout of commit
587c812 to 6031425: synthesis to the routed database as in the first run
(74 min), then this loop (83 min) and finishing and views (5 min), about
2 h 45 min on this machine with nothing else running, where the release run
took about 5 h 30 min for the same stages on a shared machine.

Clock report of the second run (runs/clock_report_mends.txt), SS, after
credit:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Limit
   * - clk_core insertion, max
     - 312.6
     - 312.4
     - 350
   * - Skew within clk_core
     - -64.7 / 51.9
     - -64.7 / 51.8
     - 80
   * - Skew within clk_d4
     - -86.7 / 86.0
     - -97.7 / 103.1
     - 80
   * - clk_d4 registers, min to max
     - 273.5 to 329.6
     - 257.8 to 329.5
     -
   * - Crossing clk_core to clk_d4
     - 67.7
     - 67.8
     - 80
   * - Crossing clk_d4 to clk_core
     - -56.9
     - -55.3
     - 80

Both clk_d4 misses of the second run end at ``u_rls.acc_lanes[83]``, the
register of leaf_delay_15, which the move made 15.7 ps earlier: the wire to
it is now driven by the gate above the delay cell instead of the delay cell
itself. The move mends the slew that sign-off checks and costs the skew
that the project's clock report checks; a delay cell one step longer after
the move would give the time back, and has not been tried. The port
registers lie below their bands as before, and the FF corner passes.

Sign-off
--------

``make record`` was started on the second run's database at 12:38. By 13:04
every check through routing had passed (electrical 13 of 13 items, clocks
19 of 19, slack 36 of 36, IR, power, LVS and the crossings); equivalence,
DRC, mutants, gate-level simulation, RTL and goals were still running when
the machine was shut down, which took the build folder with it. No verdict
came of it.

The run was then made from a clean checkout: a fresh clone of commit
77b819f, whose flow files are those of 587c812, with an empty build folder,
``make -j4 FLOW_THREADS=4 views`` from 13:16 to 16:14 (2 h 58 min; a CI run
shared the machine for its first 16 minutes). Synthesis gave the same
112,168 cells and floorplan, round 1 of the ECO loop stopped on DRT-1231 at
the same pin and routed clean on its second try, the rounds made the same
300, 31 and 8 hold cells, and the fourth found nothing. Its clock report is
the second run's line for line apart from its run times, and the generated
pin table and crossing document differ only in the commit they name.

.. list-table:: Stage ends of the clean run (``scripts/stage_times.py``)
   :header-rows: 1

   * - Stage
     - End
   * - Synthesis
     - 13:21:44
   * - Placement
     - 13:33:42
   * - Clock tree and hold
     - 13:54:06
   * - Global and detailed route
     - 14:47:58
   * - ECO rounds 1, 2, 3 (routes)
     - 15:18:03, 15:37:38, 15:57:09
   * - ECO round 4, finishing and views
     - 16:10:52

``make record`` on that database (16:14 to 16:45) rewrote runs/signoff.csv:

::

    SIGNOFF PASS sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release database
     - Run from the RTL mends
   * - Setup, func SS
     - +10.3 ps
     - +10.3 ps
   * - Hold, FF
     - +12.0 ps
     - +12.0 ps
   * - Die
     - 36,040.3 um2
     - 35,789.5 um2
   * - Synthesized cells (sign-off's count)
     - 111,913
     - 112,162
   * - Cell area
     - 16,594.6 um2
     - 16,669.8 um2
   * - Power, workload at TT
     - 34.21 mW
     - 34.25 mW
   * - Static IR drop, VDD / VSS
     - 1.67% / 1.98%
     - 1.57% / 1.82%
   * - Wire
     - 940,115 um
     - 943,968 um

``make signoff`` at commit a88d6b8, which holds that record, ran sign-off
and the project's own checks side by side on the same database (17:14 to
17:47):

::

    SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == check-floorplan: exit status 0   (SLVT 21.3%, placed 60.7%)
    == phase-sim: exit status 0
    == xprop-sim: exit status 0
    == regs-reset-sim: exit status 0    (28,512 trials, none corrupt)
    == scan-sim: exit status 0
    == clock-report: exit status 2      (RESULT: FAIL (7 findings))
    == views-readback: exit status 0

The clock report's seven findings are the two clk_d4 skew pairs and the five
port bands of the table above; both stand in signoff/pending. ``make
signoff`` therefore ends with a failed status, as it should while the clock
report fails.
