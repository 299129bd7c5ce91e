Global placement without the timing-driven mode
===============================================

On the full design (RTL as committed, TAPS 8) the timing-driven global
placement took 30 min 47 s of the 32 min 37 s of placement, and made
continuous integration take 41 minutes. Its two buffering passes each ran
over all 110,000 pins. The same floorplan was placed again with the
routability-driven mode alone, and both results went through the same
placement repair.

.. image:: placement_routability.png

.. list-table::
   :header-rows: 1

   * - Global placement
     - Global placement time
     - Repair time
     - clk_core at SS, before repair
     - clk_core at SS
     - clk_d4 at SS
     - Area (um2)
   * - timing driven
     - 30 min 47 s
     - 1 min 50 s
     - -81.6 ps
     - 0.7 ps
     - 313.3 ps
     - 19184.4
   * - routability driven
     - 1 min 59 s
     - 3 min 51 s
     - -404.1 ps
     - 1.4 ps
     - 34.7 ps
     - 19585.8

The repair closed both. The routability-driven placement uses 2% more area
and shows a clk_d4 path that the timing-driven one had hidden: the
clk_core to clk_d4 crossing from ``start_valid`` to ``swap_window[4]``
needs 783 ps of its 941 ps, where the plan allows a mux level. The flow now
places without the timing-driven mode.

Slack in ps after the repair, estimated wires and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - clk_core
     - 1.4
     - 322.6
     - 28.9
     - 8.2
   * - clk_d2
     - 664.9
     - 772.9
     - 39.1
     - 13.6
   * - clk_d4
     - 34.7
     - 459.3
     - 33.0
     - -11.8
   * - clk_fab
     - 1982.4
     - 2170.2
     - 38.9
     - 13.3

Two pins remained 0.4 ps over the 320 ps slew limit after the repair. Hold
and slew are repaired again after the clock tree, which had not been run on
this placement.
