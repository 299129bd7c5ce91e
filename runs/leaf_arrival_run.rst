ECO loop with the leaf arrivals kept and the receive clone sized
================================================================

On the database of the run from the RTL mends (runs/rtl_mends_run.rst) two
clock figures were worse than those stated for release 1.0: skew within
clk_d4 at SS, -97.7 / 103.1 ps after credit against the release's -88.8 /
96.2 ps, and the rx\_ port registers at 306.8 to 321.6 ps against 318.5 to
325.0 ps. The flow's ECO step was changed for both, and the ECO loop was run
again from that run's routed database, which a clean checkout rebuilds line
for line.

Causes
------

Moved leaf delay cells. The ECO's clock step moves a leaf delay cell that
drives the one register of its leaf beside that register, to mend the
register's clock-pin slew (commit 587c812). The wire that the weak delay
cell drove had carried much of the delay that the leaf evening counted on,
and once the stronger cell above it drove the wire the register came early.
A session at SS on the routed database before any ECO (``5_eco_0``) gives
each register's arrival before the move; the port step of round 2, on the
extracted database after the move, gives the same registers after it:

.. list-table:: Registers of the five moved cells at SS, ps
   :header-rows: 1

   * - Cell
     - Register
     - Arrival before the move
     - Change after the move
   * - leaf_delay_0
     - ``cfg_address[2]``
     - 314.5
     - -57.4
   * - leaf_delay_1
     - ``cfg_done_sched``
     - 294.7
     - -30.7
   * - leaf_delay_2
     - ``cfg_error_sched``
     - 325.3
     - -60.8
   * - leaf_delay_10
     - ``u_bank.stage_tap[3].value[29]``
     - 306.1
     - -25.5
   * - leaf_delay_15
     - ``u_rls.acc_lanes[83]``
     - 299.0
     - -41.0

The record of that run gave the loss at ``u_rls.acc_lanes[83]`` as 15.7 ps, which
was its distance from the clock's next earliest register, not its own loss
of 41.0 ps. Both worst pairs ended at that register; which pairs the other
four would have set was not examined.

Receive port registers. Of the 33 rx\_ port registers, 19 lie below the
tap 11 divider gate of ``u_rx`` (``u_div_d4_rx.u_icg``) at 306.8 to 309.2 ps
and 14 below its tap 10 clone (``u_div_d4_rx.u_icg_r10``) at 320.9 to
321.6 ps; the res\_ registers split alike. Tap 11 is reached at 186.8 ps and
tap 10 at 197.8 ps, and the 321 registers below the first gate arrive at
306.8 ps on average against 318.8 ps for the 221 below the clone. Nothing
in the ECO loop moved them: on the routed database before any ECO the same
registers read within 0.1 ps of that run's final figures. The release
database no longer exists, so which of its rx\_ registers lay below which
tap is not known.

Fixes
-----

Both fixes are in the ECO's port step (``flow/eco.tcl``), at SS.

- A new session, ``leaf_targets``, writes the arrival of the registers below
  every leaf delay cell of one load on ``5_eco_0``
  (``build/sic/eco/leaf_targets.tsv``). In each round the port step finds
  the cells that stand away from their recorded place, tries the delay
  cells from BUFx2 to HB4xp67 on each and keeps the one nearest the
  recorded arrival. A cell still more than 5 ps early with the best size
  gets HB4xp67 and a second cell beside the register, chosen the same way.
  A cell moved in the same round is left to the next, whose extraction has
  its new wires.
- The port registers of each interface are sorted by the divider gate above
  them. A gate whose port registers of an interface lie on average more
  than 12 ps before that interface's latest register has its gate and the
  buffer below it sized by trial to close the interface's spread, with the
  buffer no larger than before. A trial is refused where a register below
  the gate passes its clock's latest register, a port register lies more
  than 25 ps from its clock's mean (sign-off allows 30 ps), or an edge below
  the two cells is slower than 55 ps.

The first start of the loop sized no divider gate: in round 1, where every
moved cell is left, the port step read the port registers' clocks before
the timer had run, and every query came back empty (commit f010ee6). The
loop was stopped during round 1's route and started again from round 1's
port step; the leaf arrivals, clock step and electrical step of the first
start were kept, since the fix does not touch them.

Run
---

``make -j4 FLOW_THREADS=4 views`` from 19:26 to 20:53 on the routed
database of the clean run of commit 77b819f.

.. list-table:: ECO loop
   :header-rows: 1

   * - Round
     - End
     - Edits, hold cells
     - Port step
   * - 1
     - 19:59:19
     - 63, 300 (route try 1 stopped on DRT-1231 at ``u_basis.sample_1[25]``/SE as before, try 2 clean)
     - ``u_div_d4_rx.u_icg`` to ICGx2_ASAP7_75t_L and its buffer from BUFx8_ASAP7_75t_SL to BUFx5_ASAP7_75t_R: spread of rx\_ and res\_ 14.7 to 2.5 ps in the trial; the five moved cells left
   * - 2
     - 20:18:43
     - 18, 31
     - the five cells sized, three of them with a second cell
   * - 3
     - 20:37:53
     - 1, 10
     - leaf_delay_0 from HB4xp67 to HB3xp67 (19.2 to 5.9 ps late)
   * - 4
     - 20:48:02
     - nothing to change
     - every moved cell within 5.1 ps of its arrival before the move
   * - Finishing and views
     - 20:52:57
     -
     -

.. list-table:: Moved cells after the loop (round 4's port step), ps from the arrival before the move
   :header-rows: 1

   * - Cell
     - Cells
     - Offset
   * - leaf_delay_0
     - HB3xp67 and BUFx2 (RVT) beside the register
     - +4.8
   * - leaf_delay_1
     - HB4xp67
     - +2.4
   * - leaf_delay_2
     - HB4xp67 and BUFx2 (RVT) beside the register
     - +5.1
   * - leaf_delay_10
     - HB3xp67
     - -3.4
   * - leaf_delay_15
     - HB4xp67 and BUFx2 (SLVT) beside the register
     - +2.5

Clock report
------------

Before: runs/clock_report_mends.txt. After:
runs/clock_report_leaf_arrivals.txt. SS, after credit, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Before
     - After
     - Limit
   * - Skew within clk_d4
     - -88.8 / 96.2
     - -97.7 / 103.1
     - -86.8 / 88.1
     - 80
   * - clk_d4 registers, min to max
     - 267.5 to 327.7
     - 257.8 to 329.5
     - 273.5 to 331.6
     -
   * - rx\_ port registers
     - 318.5 to 325.0
     - 306.8 to 321.6
     - 320.9 to 324.2
     - 380 to 420
   * - res\_ port registers
     - 298.9 to 324.4
     - 307.6 to 321.7
     - 320.8 to 324.2
     - 380 to 420
   * - Skew within clk_core
     - -80.1 / 51.4
     - -64.7 / 51.8
     - -64.6 / 51.8
     - 80
   * - Crossing clk_core to clk_d4
     - 91.0
     - 67.8
     - 67.7
     - 80
   * - Crossing clk_d4 to clk_core
     - -66.7
     - -55.3
     - -61.6
     - 80

The worst clk_d4 pairs are now a memory's read clock to an RLS lane
(``u_rls.u_p3.u_macro/rclk`` to ``u_rls.g_lane[3].u_lane.u_mac.a_real[6]``,
-86.8 ps) and ``u_rls.acc_lanes[28]`` to ``delta_set[25]`` (88.1 ps), both
within the release's figures and both still over 80 ps. The other port
interfaces and the FF corner are unchanged; FF passes (clk_d4 -66.9 /
60.9 ps).

Sign-off
--------

``make record`` on that database (21:04 to 21:35) rewrote runs/signoff.csv
(commit ea6a06d); against the record of the run from the RTL mends the
cell area grew by 0.5 um2 and the wire shrank by 11 um, and the slacks
are those of that run:

::

    SIGNOFF PASS sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.010288 hold_slack_ns=0.012009 power_mw=34.247 wire_length_um=9.4396e+05

``make signoff`` at commit ea6a06d ran sign-off and the project's own checks
side by side on the same database (21:35 to 22:04):

::

    SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == check-floorplan: exit status 0   (SLVT 21.3%, placed 60.7%)
    == phase-sim: exit status 0
    == xprop-sim: exit status 0
    == regs-reset-sim: exit status 0    (28,512 trials, none corrupt)
    == scan-sim: exit status 0
    == clock-report: exit status 2      (RESULT: FAIL (7 findings))
    == views-readback: exit status 0    (func SS setup +10.3, hold +32.2; shift FF hold +12.0 ps)

Static IR drop (VDD 1.57%, VSS 1.82%) and power (34.25 mW) are as before.
The clock report's seven findings are the two clk_d4 skew pairs and the
five port bands; both stand in signoff/pending, so the design is still not
signed off.
