Antigorite-SIC integration notes
================================

The front-end ASIC carries eight copies of ``sic``, one per antenna path.
Each copy takes clk_core from the unit's PLL at its southwest corner and
makes clk_d2 and clk_d4 itself, so the copies and their neighbours agree on
the divided-clock phase only through ``sync_pulse``.

Clocks and phase
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion delay at the registers (SS)
   * - clk_core
     - ``clk_core``, southwest corner
     - 1062.5 MHz
     - 350 ps
   * - clk_d2
     - made inside from clk_core
     - 531.25 MHz
     - 420 ps
   * - clk_d4
     - made inside from clk_core
     - 265.625 MHz
     - 420 ps
   * - clk_fab
     - ``clk_fab``, north edge
     - 200 MHz, asynchronous
     - 350 ps

The insertion delays are targets that match the neighbouring blocks, not
upper limits. A tree that comes out earlier than its target is padded to it,
because a port register that clocks early against a neighbour moves the
hold and setup margins of the paths between the blocks.

``sync_pulse`` is sampled on clk_core with an input delay of 380 ps. If c is
the clk_core edge that samples it high, clk_d2 rises on clk_core edges
c + 2 + 2n and clk_d4 on edges c + 4 + 4n. Every neighbour that divides from
the same pulse with the same rule then launches and captures on the same
edges as this block, which is what the port budgets assume. A pulse that
finds the counter out of phase stretches one divided cycle by up to three
clk_core cycles, and never shortens one.

The first clk_d4 edge at or after c + 4 at which the phase is aligned is the
restart point. Transmit and receive samples are numbered from it, and the
boundary sample index restarts at 0 there. The scheduler must count its
boundary indices from the same pulse and send messages for the new count
only after it.

Stream alignment
----------------

Receive sample k must be presented 5 to 8 clk_d4 cycles after the cycle in
which transmit sample 2k + 1 is presented. Inside that window every estimate
is applied within the 10-cycle transmit latency limit. Outside it a receive
sample can pass without its estimate, which ``RX_MISSED`` counts, and only
that sample is affected.

Both streams may carry gaps (92.5% valid at the nominal rates). The window
holds when each stream's valid pattern comes from a rate accumulator, which
keeps either stream within one sample of its ideal timing.

Reset sequence
--------------

1. Hold ``rst_n`` low and run clk_core and clk_fab.
2. Apply one ``sync_pulse`` while ``rst_n`` is low. This loads the divider
   phase, so the divided-clock domains see edges during their synchronous
   reset.
3. Hold ``rst_n`` low for at least 16 further clk_core cycles, then release
   it. Release ``ahb_hresetn`` on a clk_fab edge as the bus requires.
4. Apply ``sync_pulse`` again to number the streams and validate the sample
   index. Until then receive samples pass unmodified, ``sched_ready`` is low
   and transmit samples are dropped.

Power
-----

The static IR-drop limit of 2% per rail is assessed with each rail fed from
the chip's bump pads, taken as 16 um pads at a 50 um pitch for each rail and
modelled as points along the M9 strap under each pad. The limit is the
block's share. The drop of the chip-level grid between the bumps and the
block's M9 straps comes on top and is the chip's to budget.
