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

Round 1 with the band and leaves steps off
------------------------------------------

The loop as it now stands (``ECO_BAND := 0``, ``ECO_LEAVES := 0``) ran one
round on the trunk database (``build/exp4``, sessions at 4 threads, route at
14), with the clock, electrical, port, setup and skew outputs of
``build/exp2``, whose inputs were the same. It found little: 11 edits (10
cells moved to SLVT, one load buffer) and 11 hold delay cells at endpoints
under 12 ps at FF. Its route of 43 touched nets ended with 0 violations and
no DRT-1231 stop (884,991 um). The round moved hold at FF from +3.1 to
+12.0 ps and setup at func SS from +7.3 to +9.7 ps, and left the clock
figures as they were (clk_core 346.3 ps, skew within clk_d4 -82.7 / 84.5
ps). A second round, which would end the loop if it found nothing, has not
run.

That database (finished as ``build/exp4``) was signed off with the
configuration and RTL of commit 63a62fe, as the trunk ECO database was:
SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt, levels,
faults); setup +9.7 / +245.5 / +294.7 ps and hold +30.7 / +18.2 / +12.0 ps
at func SS / TT / FF, shift SS setup +1295.9 ps and shift FF hold +12.0 ps;
34.06 mW (clock 4.46 mW), IR 1.82%, clock pin slew 57.9 ps. The scan shift
simulation (SCAN PASS, eight chains) and the floorplan check passed. Its
clock report is runs/clock_report_trunk_eco.txt.
