Crossing evening on leaf nets
=============================

The clock tree stage was run twice from the same placed database (present
RTL, scan chains stitched): once with the crossing evening, which delays the
earlier clock's leaf nets at the crossing registers, and once without it.
Both used the stock tree builder with ``-no_insertion_delay`` and the same
repair, capped at 2% of the cells in hold buffers.

The evening met its own target. Mean arrival at the crossing registers, in
ps, from the stage's table (SS in the stage's session, FF in a session with
only FF loaded):

.. code-block:: text

   pair               corner  clock        before      after
   clk_core/clk_d4    ss      difference     78.2      -24.3
   clk_core/clk_d4    ff      difference     74.1       19.5
   clk_core/clk_d2    ss      difference    -27.8      -29.7
   clk_core/clk_d2    ff      difference      9.7        8.6
   delay cells added: 60 (HB4xp67 on 60 clk_core leaves)

It did not help timing. The delayed leaves also clock registers whose
other paths stay inside clk_core, and the evening pooled both crossing
directions into one set. The clock report (scripts/clock_report.sh on the
evened database) read:

.. code-block:: text

   clk_core  registers    2378    203.9    307.8    511.6      350     161.6
   FAIL: clk_core min skew 328.4 ps on u_kernel.start_count[0]$_SDFF_PP0_/CLK -> start_index[0]$_SDFF_PN0_/CLK
   clk_d4>clk_core       280    -202.2     12.5     -189.7    -145.5     409.4     295.5  -113.8

.. list-table:: After the clock tree stage, estimated wires (ps)
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS, worst
     - Hold TNS
     - Hold buffers
   * - with evening
     - +0.17
     - -227.1 (est_index[3], functional)
     - -88,701
     - 57 (repair stopped, RSZ-0064)
   * - without evening
     - +0.17
     - -177.2 (scan input of u_classify.table_bits[520])
     - -117,960
     - 2,387 (cap reached, RSZ-0060)

The run without the evening went on to routing, and the evening is
switched off in flow/config.tcl (``crossing_evening``). The cause of most
remaining hold misses is the scan hops between flip-flops on different
clock subtrees (up to 256 ps before repair): the chains are ordered by
place, not by clock leaf. Ordering each chain by functional gate and leaf,
and evening by the trunk and its taps, are the next steps. Neither was run.

Routing of the run without the evening
--------------------------------------

The route stage (setup repair on global-route estimates, antenna repair,
detailed routing at 14 threads) gave no overflow and 0 violations; detailed
routing took 18 min 19 s. With global-route estimates the worst
register-to-register setup slack at SS is +0.3 ps, the scan_out[2] and
scan_out[1] ports miss their func-mode budget by 26.8 and 20.0 ps, and hold
is -204.9 ps at SS and -206.6 ps at FF, on scan hops. The layout picture is
routed.png. Finishing took 3 min 15 s and the GDS 15 s; the sign-off run
on it had not ended when this record was written.
