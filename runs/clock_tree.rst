Stock clock tree on the full design
===================================

The clock tree stage builds the tree with the tree builder's own clustering
and joins each memory's clock pin to a buffer of its own beside the pin, fed
from the net that feeds the nearest leaf buffer. It was first run on the
netlist with placeholder units, and then, without the repair that follows
the tree, on the placed full design (RTL as committed, TAPS 8).

On the placeholder netlist the memory clock pins first hung straight on the
nearest leaf net. The register file write clock then arrived far behind its
registers, and the hold repair after the tree could not recover the data
inputs:

.. code-block:: text

   -593.31 target latency u_rls.u_p3.u_macro/wclk ^
   u_rls.u_p0.u_macro/waddr_in[1] (fakeregfile_64x64)  589.84  351.52 -238.32 (VIOLATED)

With a buffer of its own beside each memory, fed from the leaf buffer's
input net, the memories are clocked close to the registers of that leaf.

On the full design the first tree delayed the clock into each divider and
functional gate up to the latency of the registers, and the trees behind
the gates came on top of that. The path into a clk_d4 register passed 16
delay buffers ahead of its divider gate:

.. code-block:: text

   2 11.34 16.07 3896.82 ^ delaybuf_43_clk_core/Y (BUFx12_ASAP7_75t_SL)
   1  1.49 14.27 3911.09 ^ delaybuf_27_clk_core/Y (BUFx12_ASAP7_75t_SL)
   ...
   2 12.36 14.21 4096.42 ^ delaybuf_42_clk_core/Y (BUFx12_ASAP7_75t_SL)
   2 22.33 29.51 4125.93 ^ u_div_d4_classify.u_icg/GCLK (ICGx2_ASAP7_75t_L)

The tree is now built with ``-no_insertion_delay``. Balancing levels across
the gates (``-balance_levels``) had changed nothing. Mean clock arrival at
the registers, in ps, before any repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - Limit
     - First tree, SS
     - First tree, FF
     - No insertion delay, SS
     - No insertion delay, FF
   * - clk_core
     - 350
     - 274.5
     - 181.6
     - 295.5
     - 187.8
   * - clk_d2
     - 420
     - 519.6
     - 501.6
     - 258.3
     - 240.2
   * - clk_d4
     - 420
     - 671.1
     - 602.8
     - 378.2
     - 316.6
   * - clk_fab
     - 350
     - 92.6
     - 52.9
     - 92.6
     - 52.9

With the first tree, the hold repair that followed began at -591.6 ps (TNS
-1469 ns at FF, first endpoint ``u_classify.pair_power_1[9]``) and was
stopped after 30 minutes. The fast-corner figures of the divided clocks sit
close to the slow ones, because with both corners in one session a divided
clock takes the slow corner's latency up to its divider. Sign-off times each
corner alone.

The clock tree stage was then run whole on the routability-driven placement
(``placement_modes.rst``): the tree without insertion delay, the memory
buffers, the constraints read again with the tree built, and setup and hold
repair at SS and FF. Setup closed at both corners with estimated wires. The
hold repair added 3,879 buffers and stopped short:

.. code-block:: text

   [INFO RSZ-0046] Found 4956 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3879 hold buffers.
   u_rls.regressor[155]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  431.74  248.29 -183.45 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
     - Mean arrival at SS
   * - clk_core
     - 0.1
     - 253.0
     - 11.1
     - -7.6
     - 291.4
   * - clk_d2
     - 348.3
     - 672.5
     - 38.3
     - 10.1
     - 240.5
   * - clk_d4
     - 8.2
     - 504.1
     - -107.4
     - -183.5
     - 377.4
   * - clk_fab
     - 1966.9
     - 2161.9
     - 38.4
     - 13.2
     - 91.4

The remaining hold misses are on the clk_core to clk_d4 crossings into the
RLS engine, where the clk_d4 registers are clocked up to 316 ps apart inside
their own domain and the single core cycle leaves the hold repair no setup
room. The tree of the plan (a placed trunk and H-tree to regional taps that
drive both the core registers and the divider gates of their region, with
delay added on the earlier side of each crossing) is what remains to be
built. The design area grew from 19,586 to 20,424 um2 (59.7% of the core).
