clk_core trunk on M6 and M7
===========================

The signed-off database missed the clk_core insertion target (373.0 ps
against 350 at SS). The trunk from the southwest pin to the core centre had
four BUFx12f stages 50 um apart, and the global router had put the trunk and
H-tree nets on M4 and M5 (about 20 ohm/um): of the 191 um trunk, 109 um ran
on M4 and 80 um on M5, and the top H-tree net 117 um on M4. The router takes
no layer range per net, so ``flow/trunk_route.tcl`` redraws the global-route
guides of every net with the ``clock_trunk`` rule: horizontal runs on M6,
vertical runs on M7 (about 12 ohm/um), with a via stack at each pin and turn
and the guides widened so that the wires can pass the M7 straps. The rule
keeps the minimum width with double spacing on M5 to M7. The tree stage now
places trunk buffers every 100 um (two stages for the 188 um trunk).

The change was tried as an ECO on the signed-off database of commit ff2eaa7
(runs/clock_trunk_eco.tcl, which is not a flow stage; ``TRUNK_FROM`` names
that build's ``5_9_eco.odb``): the rule set on M6 and M7, every other trunk
buffer removed (``htree_trunk_1`` and
``htree_trunk_3``), the wires of the 17 remaining trunk and H-tree nets
removed, a global route of those nets, the guides redrawn, and a detailed
route at 8 threads. Extraction and ``scripts/clock_report.sh`` followed.

Width 0.16 um, the next width in the layers' width table, did not route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 703.
   Viol/Layer          M2     M3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        0      0      0      0     21      0    112      0     27
   Rect Only            0      0      0      0      0      0    176      0     74
   Short                5      1      3      2      3      5    116      1     43

It was stopped after the first pass (the script then set the width as well;
it now sets only the spacing). With the minimum width and double spacing
the route had 446 violations after the first pass and none after the
third (884,984 um of wire, 0 violations). The trunk and H-tree then lay on
M6 and M7: ``htree_branch_6`` 71.8 of 74.3 um on M7, ``htree_branch_2`` 56.6
of 59.5 um on M6.

.. list-table:: Clock report at SS before and after the change (ps)
   :header-rows: 1

   * - Figure
     - Signed-off database
     - Trunk on M6 and M7, two stages
   * - clk_core insertion, max (mean)
     - 373.0 (333.7)
     - 346.3 (308.1)
   * - clk_d2 insertion, max
     - 339.9
     - 314.3
   * - clk_d4 insertion, max (mean)
     - 370.6 (342.5)
     - 343.9 (319.0)
   * - clk_fab insertion, max
     - 338.0
     - 338.0
   * - skew within clk_core, setup / hold
     - -73.6 / 77.3
     - -68.4 / 75.9
   * - skew within clk_d4, setup / hold
     - -82.6 / 81.8
     - -82.9 / 84.5
   * - crossing clk_core to clk_d4, clk_d4 to clk_core
     - -66.2, -65.6
     - 67.1, -64.2

The trunk is common to every clock but clk_fab, so clk_core, clk_d2 and
clk_d4 all came about 25 ps earlier, and the skew and crossing figures moved
by a few ps only, through the smaller shared path and so the smaller credit.
clk_core now meets its target at SS. The skew within clk_d4 still misses (the
same pairs as before), and the port registers lie further below their bands
(runs/clock_report_signed_off.txt for the database before the change).

Not yet run: the change from the tree stage through the whole flow (trunk
buffers placed every 100 um, guides redrawn in the route stage), and sign-off
of the ECO database.

From the tree stage
-------------------

The flow itself was then run from the placed database of the signed-off
build (``build/e1``): the tree stage placed two trunk buffers (20 taps, 165
gate clones, 15 branch buffers, 324 leaf nets), and its estimate, which
takes every clock wire on M5, put the clk_core mean at 314.5 ps against
332.6 ps for the four-buffer trunk on the same placement (the clean run of
commit ca85487). The route stage redrew the guides of its 17 trunk and
H-tree nets onto M6 and M7 after global routing ("trunk guides: 17 nets on
M6 and M7"). Its detailed route was stopped for lack of memory beside the
other runs, so the change has not yet been judged from the tree stage on
extracted wires.

Sign-off of the trunk ECO database
----------------------------------

The ECO database was finished (fill, extraction, GDS) with the flow's
finishing stage (``build/exp3``, ``ECO_ROUNDS=0``) and signed off with the
configuration, constraints and RTL of commit 63a62fe, whose RTL is that of
commit ff2eaa7 (the RTL fix of the phase load came later):
``signoff run signoff/sic.toml -D build=build/exp3 -j 10``.

.. code-block:: text

   SIGNOFF PASS sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures (ps unless stated)
   :header-rows: 1

   * - Figure
     - Signed-off database
     - Trunk ECO database
   * - Setup, func SS / TT / FF
     - +6.5 / +243.6 / +293.3
     - +7.3 / +245.5 / +294.6
   * - Hold, func SS / TT / FF
     - +30.7 / +18.2 / +8.2
     - +29.2 / +17.6 / +3.1
   * - Setup, shift SS
     - +1295.8
     - +1295.9
   * - Hold, shift FF
     - +8.2
     - +3.1
   * - Power at TT (clock)
     - 34.08 mW (4.48)
     - 34.06 mW (4.46)
   * - IR drop, worst rail
     - 1.82%
     - 1.82%
   * - Clock pin slew at TT
     - 57.9
     - 57.9
   * - Wire
     - 884,857 um
     - 884,984 um

The scan shift simulation passed through all eight chains and the
floorplan check passed (59.8%, SLVT 21.5%). The clock report on the
finished database gives the figures of
the table above (clk_core 346.3 ps) and fails skew within clk_d4 (-82.9 /
84.5 ps) and the port bands, as the signed-off database did. Hold at FF
fell to +3.1 ps, and no hold round ran after the change. One cause is the
smaller pessimism credit of the faster shared trunk (the clk_core credit at
SS went from 21.5 to 18.1 ps); the path was not traced further. One round
of the ECO loop then took hold at FF to +12.0 ps, and that database signed
off too (runs/eco_loop.rst, runs/clock_report_trunk_eco.txt).
