Flow through routing on the present RTL
======================================

The RTL with the blender's start fix (TAPS 8) was built with ``make place``
and ``make cts`` from a clean build folder, and then routed with the route
stage as it stands below. Synthesis gave 109,980 cells and
14,454 um2 of standard cells, the core is 234.14 x 146.34 um (die 238.46 x
150.66 um), and the scan swap replaced 10,526 flip-flops. ``make place``
took 12 min 36 s from the RTL, and the clock tree stage 11 minutes.

.. image:: full_flow.png

Slack in ps, at SS and FF, with estimated wires:

.. list-table::
   :header-rows: 1

   * - Clock
     - Placed setup SS
     - Placed setup FF
     - Tree setup SS
     - Tree setup FF
     - Tree hold SS
     - Tree hold FF
   * - clk_core
     - 0.5
     - 320.3
     - -0.3
     - 245.7
     - -15.2
     - -32.2
   * - clk_d2
     - 634.5
     - 746.1
     - 385.1
     - 679.1
     - 36.9
     - -93.0
   * - clk_d4
     - 192.5
     - 543.5
     - 29.6
     - 518.5
     - -25.6
     - -137.9
   * - clk_fab
     - 1891.5
     - 2120.9
     - 1875.4
     - 2111.7
     - 38.5
     - 13.3

Placed hold is 30.9, 39.4, 33.5 and 38.9 ps at SS, and 10.0, 13.7, -11.6 and
13.3 ps at FF, for the four clocks in that order. The placed design area is
19,593 um2 (57.2% of the core, 18.1% of the cells SLVT), and 20,527 um2
(59.9%) after the tree and its repair.

Mean clock arrival after the tree, in ps: clk_core 314.2, clk_d2 264.6,
clk_d4 375.7 and clk_fab 92.1 at SS, and 201.8, 247.3, 315.9 and 52.7 at FF.
The hold repair added 1,026 buffers and stopped on the crossings:

.. code-block:: text

   [INFO RSZ-0046] Found 5068 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_classify.pair_power_0[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  384.99  247.14 -137.85 (VIOLATED)

Worst setup paths after placement at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Slack (ps)
   * - clk_core
     - ``u_kernel.mac[0].u_cmac.coefficient_1[27]``
     - ``u_kernel.mac[0].u_cmac.sum_q[21]``
     - 0.5
   * - clk_core
     - ``u_basis.u_fifth_rows_i.row[4].negative``
     - ``u_basis.fifth_high_1_i_6[3]``
     - 1.0
   * - clk_core
     - ``u_basis.square_5[10]``
     - ``u_basis.fifth_carry_1_q_6[3]``
     - 1.2
   * - clk_core
     - ``u_kernel.mac[0].u_cmac.sum_q[14]``
     - ``u_kernel.sum_carry_1_q[1]``
     - 1.5
   * - clk_d2
     - ``restart`` (clk_core)
     - ``sample_valid``
     - 634.5
   * - clk_d4
     - ``start_valid`` (clk_core)
     - ``u_blend.g_tap[0].u_correction_gate`` enable
     - 192.5
   * - clk_fab
     - ``ahb_haddr[9]`` (port)
     - ``u_regs.held_address[8]``
     - 1891.5

After the tree the clk_d4 worst is the crossing from ``start_valid`` to
``delta_taken`` (29.6 ps), and clk_core ends at ``u_basis.fifth_carry_0_i_6[0]``
from ``u_basis.square_5[0]`` (-0.3 ps). Many clk_core paths of the basis
generator and the kernel end within 2 ps of zero after repair, so both units
have no margin left for routing.

Routing
-------

The route stage first repaired setup and hold on global-route estimates.
Its hold repair did not finish a first pass in 20 minutes, uncapped or at
2% of the cells, so the stage now repairs setup only, and hold is left to
the clock tree stage and the ECO. Global routing on M2 to M7 had no
overflow, and detailed routing ended clean in 48 min 37 s:

.. code-block:: text

   Total          4795883       1579102           32.93%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 37120.
   [INFO DRT-0199]   Number of violations = 6377.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Slack in ps after detailed routing, with global-route estimates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - clk_core
     - 0.0
     - 241.1
     - -27.3
     - -46.9
   * - clk_d2
     - 368.3
     - 669.8
     - 38.4
     - -94.9
   * - clk_d4
     - 22.4
     - 470.5
     - -92.9
     - -209.0
   * - clk_fab
     - 1855.3
     - 2101.3
     - 39.0
     - 13.7

The design area is 20,615 um2 (60.2% of the core). Finishing, extraction,
the sign-off timing and the decks were not run on this database, and the
scan chains are not stitched. The hold misses stay until the clock tree of
the plan evens the crossings.
