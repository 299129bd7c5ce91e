First placement of the full design
==================================

The RTL as committed (TAPS 8) was taken through synthesis, floorplan,
global placement and placement repair. Synthesis gave 109,747 cells and
14,419 um2 of standard cells, and the core was sized to 233.93 x 146.34 um
(die 238.25 x 150.66 um) for 54% with the six memories. The scan swap
replaced 10,510 flip-flops.

.. image:: placement.png

The RLS engine is half of the cell area. Its region fills the east column
and continues under the bank, which pushes the kernel into the west half,
next to the basis generator.

Global placement alone left clk_core 82 ps short at SS:

.. code-block:: text

   u_kernel.sum_carry_0_i[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  881.56  963.13  -81.57 (VIOLATED)
   tns max -310.72

Placement repair (electrical repair with the scan and test enables released,
then setup repair at SS and FF) closed it:

.. code-block:: text

   u_basis.fifth_carry_0_i_6[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  879.21  878.50    0.71 (MET)
   tns max 0.00

Placed slack in ps, with estimated wires, ideal clocks, scan flip-flops,
5% derates and the constraints' uncertainty:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - clk_core
     - 0.7
     - 326.2
     - 38.4
     - 13.1
   * - clk_d2
     - 454.5
     - 631.1
     - 39.2
     - 13.6
   * - clk_d4
     - 313.3
     - 541.2
     - 33.3
     - -11.7
   * - clk_fab
     - 2005.4
     - 2171.6
     - 38.9
     - 13.3

The hold miss at FF is at a bank memory data input, whose model asks 50 ps
of hold. It is repaired after the clock tree, once clocks are propagated.

Worst setup paths at SS, start and end register:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Slack (ps)
   * - clk_core
     - ``u_basis.u_fifth_rows_i.row[1].two``
     - ``u_basis.fifth_carry_0_i_6[0]``
     - 0.7
   * - clk_core
     - ``u_basis.square_5[14]``
     - ``u_basis.fifth_high_1_q_6[7]``
     - 2.1
   * - clk_core
     - ``u_basis.power_3[6]``
     - ``u_basis.third_carry_0_q_4[0]``
     - 2.3
   * - clk_core
     - ``u_kernel.mac[0].u_cmac.sum_q[2]``
     - ``u_kernel.sum_carry_0_q[0]``
     - 4.0
   * - clk_d2
     - ``restart`` (clk_core)
     - ``sample_valid``
     - 454.5
   * - clk_d4
     - ``start_valid`` (clk_core)
     - ``u_blend.g_tap[4].u_active_gate`` enable
     - 313.3
   * - clk_fab
     - ``ahb_haddr[8]`` (port)
     - ``ahb_hreadyout``
     - 2005.4

The checks of the placed database passed: ``signoff run --early`` (lock,
placement taps, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3),
``--only macros,grid`` (11 of 11 and 7 of 7), ``--only crossings`` in both
modes (11 of 11), and the floorplan check (18 items, 14.7% SLVT). The scan
chains were not stitched, and clock tree, routing and extraction had not
been run on this netlist when these figures were taken.
