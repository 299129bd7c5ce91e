Port registers in their insertion bands
=======================================

The specification asks every register on a port path to lie at SS in
[target - 40 ps, target] of its clock's insertion target. On the signed-off
database the tree was not padded, and only ahb_ met its band: tx_ lay at
305.6 to 339.9 ps, rx_, res_ and sched_ at 324.2 to 353.2 ps, against 380
to 420 ps (runs/clock_report_signed_off.txt). Two attempts were made.

Padding at the tree stage
-------------------------

``flow/port_registers.tcl`` was changed to aim every port register at its
target less 25 ps in the tree's session of SS alone, with delay cells ahead
of early registers, and to delay every register one functional stage before
or after a padded one that lay more than 50 ps earlier, to 35 ps behind it,
two stages deep. Run from the placed database of the signed-off build
(``build/e1``):

.. code-block:: text

   port registers: 325; 223 delayed (120 delay cells), 0 taken up, 0 left; next stage: 7618 delayed (2379 delay cells)
     clk_d2      33 registers,   385.1 to   399.3 ps, band 380 to 420
     clk_d4     190 registers,   383.2 to   401.2 ps, band 380 to 420

The next-stage rule moved 7,618 of the 8,071 clk_d4 registers. The run was
stopped and a review of the plan followed (doc/design_review.rst, P1 to
P6). Its main findings: the search takes the second stage of the clk_d4
reset synchronizer as a port register (``sched_ready`` is qualified by the
clk_d4 reset), whose next stage is every register with a synchronous reset;
the moves reach ``restart``, the launch of the worst setup path; and the
tree stage's estimates read about 20 ps early, more than the tolerance in a
40 ps band allows.

Padding on extracted wires
--------------------------

The ECO gained a band step (``flow/eco.tcl``): on the extracted database at
SS it aims each port register at its target less 25 ps with a chain of
delay cells ending in a BUFx2 (chosen by trying every chain in the timer on
all groups at once), keeps reset synchronizers at their clock's mean, does
not follow nets of more than 16 loads, moves the stage behind a padded
register (gap over 55 ps, to 50 ps behind it, capped 10 ps under its own
target), and refuses a move where the register's launched paths lack the
setup slack. It ran as round 1 of the ECO loop on the signed-off database
with the trunk on M6 and M7 (runs/clock_trunk.rst), in ``build/exp``:

.. code-block:: text

   band ECO: 325 port registers, 225 to delay, 89 late, reset synchronizers kept at their clock's mean: {u_rst_d4.stage_2$_DFF_P_}
   band ECO: next stage restart$_SDFF_PP0_ left at 311.0 ps, its paths have 10.4 ps of setup slack for a 29.0 ps move
   band ECO: 1808 registers of the next stage to delay
   band ECO at ss: 647 groups, 1031 cells; worst offset from the aim after 14.8 ps

The round's route of its touched nets ended with 0 violations. The clock
report on its extracted database:

.. list-table:: Clock report at SS after the band step (ps)
   :header-rows: 1

   * - Figure
     - Before (trunk only)
     - After the band step
   * - tx_, min / max
     - 280.0 / 314.3 (clk_d2)
     - 383.9 / 436.1, 10 above 420
   * - rx_, res_, sched_, max
     - below 344
     - 413.2, 411.1, 415.1 (one sched_ register at 323.8)
   * - clk_d2 and clk_d4 insertion, max
     - 314.3, 343.9
     - 436.1, 426.9
   * - skew within clk_d2, setup / hold
     - -27.1 / 40.4
     - -142.6 / 168.5
   * - skew within clk_d4, setup / hold
     - -82.9 / 84.5
     - -153.5 / 153.4
   * - clk_d2 to clk_core, clk_core to clk_d2
     - 44.8, -44.1
     - -151.4, 141.2

The bands of rx_ and res_ are met, but the padding breaks the skew limit
where a padded register talks to one that cannot move: the clk_d2 reset
synchronizer (``u_rst_d2.stage_2`` to ``sample_data[10]``, 168.5 ps), the
transmit crossing into the clk_core basis stage, which sits at most at
350 ps (``sample_data[26]`` to ``u_basis.magnitude_0[26]``, -151.4 ps), and
``restart`` to ``sample_valid`` (141.2 ps). The tx_ chains came out up to
16 ps late once routed, because the trial chains had no wires in the
session. The band step is off in the flow (``ECO_BAND := 0``).

Both attempts show the same conflict: with clk_core at most 350 ps, the
reset synchronizers at their clocks' means and the crossings within 80 ps,
the divided clocks' port registers cannot sit 40 to 110 ps after the
registers that they exchange data with. A fix needs a change in the
design: its own reset flop for each port qualifier (a copy of the reset
synchronizer output that drives only the port logic), and a clk_d2
retiming stage between the transmit port registers and the basis stage,
so that the stage that crosses into clk_core is not a port register.
Neither is made; the target stands in signoff/pending.
