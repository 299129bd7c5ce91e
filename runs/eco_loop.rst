ECO loop
========

The signed-off database needed eight lettered ECO rounds with their own
settings (runs/eco.rst). The ECO is now a loop in the Makefile: each round
reads the extracted database before it, runs one session a step (clock
split at TT, electrical at 85% of the slew limit, port delay cells, band,
setup, skew, leaves, hold at FF and TT of each mode taken at SS), and routes
the changed cells' nets. A round that finds nothing to change copies its
database and ends the loop; ``ECO_ROUNDS`` (4) is its limit. The loop was
run for one round, twice, on the signed-off database with the trunk on M6
and M7 (runs/clock_trunk.rst), at 2 or 3 threads a session and 8 or 10 for
the route, beside other runs.

.. list-table:: Round 1 on the trunk database
   :header-rows: 1

   * - Figure
     - With the band step (``build/exp``)
     - With the leaves step (``build/exp2``)
   * - Edits
     - 1,041 (1,031 band cells)
     - 68 (57 leaf cells, 10 SLVT swaps, 1 load buffer)
   * - Hold delay cells
     - 434
     - 260
   * - Touched-net route
     - 0 violations, 888,602 um, no DRT-1231 stop
     - 0 violations, 885,518 um, no DRT-1231 stop
   * - clk_d4 insertion at SS, max (mean)
     - 426.9 (327.8)
     - 378.8 (324.5)
   * - Skew within clk_d4 at SS, setup / hold
     - -153.5 / 153.4
     - -107.4 / 112.1
   * - Crossing clk_core to clk_d4 at SS
     - 83.8
     - 97.3

Before the round the trunk database read clk_d4 at 343.9 ps (mean 319.0),
skew within clk_d4 -82.9 / 84.5 ps and the crossing 67.1 ps. The band step
is recorded in runs/port_bands.rst.

The leaves step delayed the 57 leaves whose mean arrival lay more than
12 ps before their clock's mean, each with one cell at its root chosen by
trial. The trials ran in a session where the new cells' nets had no wires,
and once routed the cells and their wires added more than the trials had
read: the clk_d4 memories went from at most 331.1 to 388.1 ps, and
``u_rls.g_tap[1].store[45]`` to ``u_rls.g_tap[7].scaled[23]`` became the
worst hold-side pair at 112.1 ps. Both steps are off in the loop
(``ECO_BAND := 0``, ``ECO_LEAVES := 0``).

Not run: a round after these, which would show whether the loop converges
on this database, and sign-off of either database. The skew within clk_d4
on the signed-off database (-82.6 / 81.8 ps) stays open.
