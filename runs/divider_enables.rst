Divider enables merged in synthesis
===================================

The first synthesis ran on the top level, the clock generation and the
wrappers, with placeholder modules for the units that were not yet written.
Its netlist drove all seven clk_d4 divider gates from one register:

.. code-block:: text

   ICGx2_ASAP7_75t_L \u_div_d4_bank.u_icg  ( ... .ENA(\u_clkgen.d4_enable[0] ), ...
   ICGx2_ASAP7_75t_L \u_div_d4_rx.u_icg    ( ... .ENA(\u_clkgen.d4_enable[0] ), ...

The ``(* keep *)`` on the ``d4_enable`` port does not reach the register
bits. After the bus register is split, ``opt_merge`` finds seven equal
flip-flops and keeps one. The same pass merged ``d2_enable`` with
``phase[0]``, which has the same next state. A keep attribute on the bus
register did not help either, because its bits are merged when the register
is sliced.

The synthesis script now maps every register of ``sic_clkgen`` to single-bit
flip-flops right after ``proc`` and marks each one ``keep`` before any
optimization.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers on divider gate enables
     - ``d2_enable`` and ``phase[0]``
   * - before
     - 1 for 7 gates
     - merged
   * - after
     - 7 for 7 gates
     - separate

The equivalence of the kept registers to the RTL is left to the sign-off
equivalence check, which had not been run at this point.
