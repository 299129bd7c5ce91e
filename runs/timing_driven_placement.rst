Timing-driven global placement
==============================

Global placement is timing driven, and on the full netlist its two buffering
passes take most of the stage. To see whether they can be cheaper, the
netlist with placeholder units was placed twice from the same seeded
floorplan: once as the flow does it, and once with the buffering kept only
as an estimate (``-keep_resize_below_overflow 0``).

.. list-table::
   :header-rows: 1

   * - Global placement
     - Run time
     - Worst setup slack at SS
     - Total negative slack at SS
   * - buffering kept (flow)
     - 532 s
     - -422 ps
     - -17.9 ns
   * - buffering as an estimate
     - 789 s
     - -557 ps
     - -27.7 ns

Both figures are after global placement alone, with estimated wires and
ideal clocks, on a netlist whose placeholder units hold deep multipliers, so
only the comparison counts. The estimate was slower and worse, and the flow
keeps the buffering.
