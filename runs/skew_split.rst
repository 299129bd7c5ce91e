Skew within clk_d4: splitting the late divider gates
====================================================

Skew within clk_d4 on the trunk ECO database (``build/exp4``, after one
round of the ECO loop) is -82.7 ps for setup and 84.5 ps for hold at SS
after credit, against 80 ps (runs/clock_report_trunk_eco.txt). Both worst
pairs are launched or captured in ``u_blend`` below the divider gates
``u_div_d4_blend.u_icg_r9`` and ``u_icg_r9_1``. A timing report of the two
pairs on that database shows the late side: ICGx8DC gates with 13 and 12
loads (43.1 and 36.2 fF), 62.5 and 52.4 ps output edges and 44.4 and 41.5
ps of delay, then an ICGx4 functional gate and two BUFx12 levels that the
tree builder put below it, to the register at 370.5 and 371.4 ps (derated).
The early side is the register ``cfg_read_data_blend[23]`` below
``u_icg_r12`` (min 291.7 ps in that branch), and memory ``u_ram0``'s clock.

A query of every clock gate in ``u_div_d4_*`` and ``u_blend`` gave the
registers below each gate: the branches of ``u_icg_r9``, ``r9_1`` and
``r9_2`` hold the latest clk_d4 registers (342.2, 343.9 and 342.0 ps
against a mean of 319.0), while their means lie only 10 to 15 ps after the
clock's mean. The ECO's skew step chose gates by that mean (over 20 ps),
so it passed them by and sized nothing in the loop's round.

Attempt
-------

The skew step was changed to choose a gate by its latest register (over
20 ps after the mean) and, where a gate at the largest size gained nothing
from the sizing trial, to split its loads in two with a clone, as the clock
step splits nets. One round of the loop on the trunk ECO database
(``build/exp5``, round 1 from ``5_eco_1`` of ``build/exp4``, sessions at
8 threads, route at 8) split ``u_icg_r9`` and ``u_icg_r9_1``, sized
``u_icg_r9_2`` to ICGx5 (latest 342.0 to 341.3 ps in the session) and the
buffer below ``u_div_d4_classify.u_icg_r12`` to BUFx12f (340.0 to 329.9 ps
in the session), with one SLVT swap and 3 hold cells. The route of the 13
touched nets ended with 0 violations after 23.6 minutes. The clock report
on the finished database:

.. list-table:: Clock report at SS, ps
   :header-rows: 1

   * - Figure
     - Trunk ECO database
     - After the split round
   * - clk_d4 insertion, max (mean)
     - 343.9 (319.0)
     - 350.1 (319.4)
   * - clk_core insertion, max (mean)
     - 346.3 (308.1)
     - 352.8 (308.3)
   * - Skew within clk_d4, setup / hold
     - -82.7 / 84.5
     - -87.5 / 92.3
   * - Skew within clk_core, setup / hold
     - -68.4 / 75.9
     - -75.6 / 83.2
   * - Crossing clk_core to clk_d4 / clk_d4 to clk_core
     - 67.1 / -64.2
     - -68.5 / -65.7

Every figure got worse, and clk_core, which the edits did not touch below
its taps, rose by 6.5 ps at its latest register. The report does not name
the latest registers, so the cause is not shown; the likely one, not
checked, is that each clone's clock pin (5.9 fF on an ICGx8DC) loads an
H-tree tap that clk_core registers share, and that the moved gates' new
wires are longer than the session, which had no wires for them, assumed.
The change was not kept; the skew step is as before.

This is the second attempt at the clk_d4 skew limit, after the leaf
evening (runs/eco_loop.rst).
