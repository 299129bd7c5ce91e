First sign-off on a routed database
===================================

The routed database of the stock-tree run (runs/full_flow.rst) was taken
through the finish stage (fill, extraction, 6_final.odb and GDS, 3 min 52 s)
and then through every sign-off check with ``signoff run signoff/sic.toml``
(31 minutes at 6 jobs). The database predates the three-product RLS
multiply-accumulate, and its scan chains were not stitched, so the run was
read for what it shows about the flow, not as a verdict on the present RTL.

.. code-block:: text

   SIGNOFF FAIL sic (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   structure, power, ir, slack, clocks, electrical, record

Passed: lock, design, bench, size, placement, grid, crossings, coverage,
lvs, parasitics, corners, macros, exceptions, constrained, sdc, routing,
drc, mutants, goals. The kit has no antenna rules, so antenna was N/A.

.. list-table::
   :header-rows: 1

   * - Check
     - What failed
     - Cause
     - Fix
   * - gatesim, equiv, rtl (macros), power, ir
     - six memory clock pins differ from the synthesized netlist; every
       bench run fails on the final netlist, so no workload activity
     - the clock tree stage fed each memory from the nearest leaf buffer,
       and its search went down through functional clock gates, so four
       register-file and two bank clock pins hung under gated clocks
     - the search stops at functional gates (flow/cts.tcl)
   * - rtl (registers)
     - 2,173 registers differ from the RTL
     - the layout is older than the three-product RLS MAC
     - a new run from the present RTL
   * - structure
     - constant scan_out, unread scan_in and ahb_htrans[0]
     - chains not stitched; ahb_htrans[0] is not needed by the slave
     - scan stitching after global placement; ahb_htrans[0] listed with
       its reason
   * - slack
     - hold -81.3 ps SS, -96.3 ps FF, 641 endpoints at FF
     - clk_d4 reaches the crossing registers about 57 ps after clk_core
     - crossing evening in the clock tree stage
   * - clocks
     - port register skew 93 ps against 47 ps (clk_core, sync_pulse
       registers); clock pin slew 203 ps at TT against 60 ps
     - the eight divider enable registers capture sync_pulse and are
       clocked early at their gates; long unbuffered gated nets
     - open
   * - electrical
     - 584 pins over the 320 ps slew limit at SS, one over capacitance
     - scan_en nets and wide register fanouts left after the last repair
     - repair_design with a 20 ps slew margin, scan and test enables
       released for it, in the placement and routing stages
   * - record
     - no row in runs/signoff.csv
     - the run was not recorded
     - make signoff runs with --record

Figures of the run: setup slack +18.4 ps at SS (func), +256.8 ps at FF;
shift setup +1388.7 ps; clock latency 431 ps; clock skew 329 ps; 100,387
logic cells (109,974 in synthesis), 120,579 placed cells, utilization
60.2%; wire length 924 mm.
