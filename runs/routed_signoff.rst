Sign-off of the routed present RTL
==================================

The present RTL went through the whole flow with the wider M8 and M9
straps, the clock tree stage of runs/clock_taps.rst (divider taps, crossing
evening, port registers, scan order by leaf) and hold repair in every mode
and corner, and then through every sign-off check with
``signoff run signoff/sic.toml --record``.

Flow figures: global route without overflow (M2 56.9%, M3 43.1%, M4 35.9%
of capacity), detailed route with 0 violations after 25 min 26 s at 12
threads, 120,518 instances, 59.6% of the core.

.. code-block:: text

   SIGNOFF OPEN sic (not signed off): 26 passed; open: slack, clocks; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

That is the run recorded in runs/signoff.csv (25 minutes at 12 jobs). A run
just before it, on the same database with the old pending rows, failed
gatesim, equiv, rtl, structure, power, ir and electrical only because those
rows had nothing left under them.

Passed, with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - gatesim
     - all 12 bench runs pass on the synthesized and on the final netlist
   * - equiv, rtl
     - 10,581 registers, 68 outputs and 1,106 macro inputs proved equal to
       the synthesized netlist and to the RTL
   * - ir
     - VDD 1.56% at u_rls.u_p3, VSS 1.81% at u_rls.u_p1 (limit 2%); 3.10%
       before the M8 and M9 straps were widened
   * - power
     - 32.73 mW at TT on the workload run, 19.93 mW of it in the macros
   * - electrical
     - no pin over slew or capacitance; worst slew 313 ps at SS (limit
       320 ps)
   * - drc, lvs, routing
     - 0 violations, 0 opens, 0 shorts

Slack, worst per mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +1.0
     - -21.3 (1 endpoint)
   * - func
     - TT
     - +177.5
     - -12.5 (2)
   * - func
     - FF
     - +248.6
     - -16.5 (14)
   * - shift
     - SS
     - +1319.4
     - -67.1 (29)
   * - shift
     - TT
     - +1485.9
     - -47.2 (27)
   * - shift
     - FF
     - +1586.6
     - -38.5 (41)

The func hold misses are scan hops between the divider enable registers and
a few clk_d4 paths into the bus registers at FF. The shift misses are
scan_en at the scan enables of the latest clk_d4 registers (RLS lanes):
scan_en is released for repair_design in the routing stage, which rebuilt
its buffer tree after the hold stages. The scripted ECO on the routed
database, which would mend these, is not built.

Clocks: clock pin slew reaches 136.1 ps at TT on 84 pins (limit 60 ps),
worst at u_div_d4_bank.enable behind its HB delay cell, and that register
and one other sit up to 69.3 ps from the clk_core mean at SS (limit 47.1 ps;
they pass at TT and FF). The delay cells were chosen on estimated wires.

The project's own checks on the same database:

* ``scripts/scan_shift_sim.sh``: SCAN PASS, all eight chains (1,322 to 1,323
  flops) on the final netlist, after the reorder by leaf.
* ``scripts/clock_report.sh`` with the extracted SPEF: crossing skew after
  credit at SS clk_d2 to clk_core -77.0 ps, clk_core to clk_d2 74.4 ps,
  clk_core to clk_d4 164.4 ps, clk_d4 to clk_core -123.6 ps; at FF -44.3,
  47.4, 93.2 and -82.5 ps (limit 80 ps). Insertion at SS: clk_core 370.3 ps
  (mean 301.0), clk_d2 346.4, clk_d4 495.0 (mean 384.8), clk_fab 94.2.
  Skew within a domain after credit at SS: clk_core 129.6 ps, clk_d4
  196.3 ps.

An earlier pass of the same flow, without the crossing evening, failed
equiv (22 registers) and gatesim (3 bench runs) because the scan reorder had
moved a shared output buffer onto the new last flop of a chain; the reorder
now moves only buffers that drive nothing else. That pass also had 7 pins
over the slew limit and 37 shift-mode hold misses, which led to the larger
repair margins and the shift-mode hold sessions.

* ``make check-floorplan`` on the final database: PASS.

Not run: the hold ECO and the flow's timing views (``make views``).
