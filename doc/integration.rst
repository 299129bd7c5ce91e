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
     - Insertion target at the registers (SS)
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
upper limits. Every register on a port path must lie at SS within 40 ps
below its clock's target, and no register above it (specification, Clock
structure). A port register that clocks early against a neighbour moves
the hold and setup margins of the paths between the blocks. The present
database, the one that ``make`` builds at this commit
(runs/leaf_arrival_run.rst), does not meet this, as the next sections show.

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

Clock insertion as built
------------------------

The insertion delay is measured from the clock's source port, the
``clk_core`` pin for the divided clocks, to the clock pins of the registers
and memories. The figures are from the clock report on the present
database (runs/clock_report_leaf_arrivals.txt), in ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - SS min / mean / max
     - FF min / mean / max
     - Target at SS
   * - clk_core
     - registers
     - 2,379
     - 273.6 / 295.9 / 312.4
     - 184.4 / 197.9 / 209.8
     - 350
   * - clk_d2
     - registers
     - 38
     - 279.9 / 296.7 / 304.1
     - 189.3 / 197.2 / 201.0
     - 420
   * - clk_d4
     - registers
     - 8,072
     - 273.5 / 300.4 / 331.6
     - 182.0 / 199.4 / 226.4
     - 420
   * - clk_d4
     - memories
     - 6
     - 273.8 / 308.2 / 335.6
     - 189.8 / 207.6 / 232.6
     - 420
   * - clk_fab
     - registers
     - 108
     - 336.2 / 337.6 / 339.6
     - 185.5 / 186.7 / 188.7
     - 350

Every clock meets its insertion target. Every clk_d2 and clk_d4 register
lies below the band of 380 to 420 ps, so a neighbour built to the targets
sees this block's divided-clock port registers early. The clk_fab
registers lie within their band.

Insertion at the port registers
-------------------------------

The figures are from the clock report on the present database
(runs/clock_report_leaf_arrivals.txt, section e), in ps. Only
the control port lies in its band; the others miss it (runs/port_bands.rst),
so a neighbour built to the targets clocks its side of them later than this
block does.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Band at SS
     - SS min / mean / max
     - FF min / mean / max
   * - Sync
     - ``sync_pulse``
     - clk_core
     - 310 to 350
     - 295.4 / 303.9 / 312.4
     - 194.9 / 201.6 / 208.8
   * - Transmit reference
     - ``tx_data``, ``tx_valid``
     - clk_d2
     - 380 to 420
     - 295.7 / 298.1 / 304.1
     - 196.7 / 197.9 / 201.0
   * - Receive
     - ``rx_data``, ``rx_valid``
     - clk_d4
     - 380 to 420
     - 320.9 / 322.2 / 324.2
     - 207.0 / 210.3 / 214.1
   * - Residual
     - ``res_data``, ``res_valid``
     - clk_d4
     - 380 to 420
     - 320.8 / 322.4 / 324.2
     - 207.0 / 211.1 / 214.1
   * - Scheduler
     - ``sched_data``, ``sched_valid``, ``sched_ready``
     - clk_d4
     - 380 to 420
     - 283.6 / 285.9 / 303.1
     - 189.6 / 190.9 / 198.8
   * - Control
     - ``ahb_*``
     - clk_fab
     - 310 to 350
     - 336.2 / 337.6 / 339.6
     - 185.5 / 186.7 / 188.7

Pins
----

Every placed pin, with its side, layer and offset from the southwest
corner of the die, is listed in the pin table (Antigorite-SIC pin table).
That document is generated from the database by ``scripts/pin_table.tcl``
(``make pins``) and gives the run that it was made from. The pin ranges of
each interface and their reasons are in the specification (Floorplan,
Pins). The bits of a bus are placed in the order of their names (0, 1, 10,
11 and so on, reversed on some buses), not in bit order, and the pin table
lists that order.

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
4. Apply ``sync_pulse`` again, at least 16 clk_core cycles after ``rst_n``
   rises, to number the streams and validate the sample index. Its restart
   point then finds every domain out of reset, because the clk_d4 domain
   leaves reset at the third clk_d4 edge after the release, or the fourth
   where the first synchronizer stage resolves late, which is at most 16
   clk_core cycles. A sooner pulse restarts only the domains already out of
   reset, so the receive path and the scheduler can stay unnumbered, with
   ``sched_ready`` low, until another pulse. Until the restart, receive
   samples pass unmodified, ``sched_ready`` is low and transmit samples are
   dropped.

Power
-----

The block has one VDD and one VSS pin, each made of 19 straps on M9 that
run across the core from south to north (pin table, Supply pins). On the
workload at TT (0.70 V) it draws 34.25 mW, which is 48.9 mA through each
rail. That figure counts each memory's Liberty power plus the statement of
work's 3 mW for each 64x256 memory and 1.5 mW for each 64x64 memory. The
figures are from the sign-off of the present database.

The static drop limit of 2% per rail runs from the bump to the cell, and in
a hierarchy the levels share it, since their drops add. Sign-off measures
the block's share from the chip's bump pads, taken as 16 um pads at a 50 um
pitch for each rail and modelled as points along the M9 strap under each
pad (specification, Bump model). The chip's grid, from the bumps down to
the block's M9 straps, may take what the block leaves of the limit:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left for the chip's grid
   * - VDD
     - 1.57%
     - 0.43% (3.0 mV)
   * - VSS
     - 1.82%
     - 0.18% (1.2 mV)

These shares hold for bumps at least as dense as the model, and at the
workload's power. A chip with fewer or farther bumps over the block raises
the block's own drop, which must then be assessed again with the chip's
bump positions.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/sic/views`` from the
final database: the timing models and the netlists in one OpenROAD run at
SS and one at FF, and the constraints in one run per mode. The final
database, its parasitics and the GDS are made by ``make finish``.
``make views-readback`` reads them back in fresh sessions.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/sic/views``
     - Made by
   * - Layout, GDS
     - ``sic.gds``
     - ``make finish`` streams ``build/sic/6_final.gds``, and ``make
       views`` copies it
   * - Abstract LEF
     - ``sic.lef``
     - ``make views``, SS run
   * - Liberty at SS, with the clock insertion beside it
     - ``sic_ss.lib``, ``sic_ss_insertion.txt``
     - ``make views``, SS run
   * - Liberty at FF, with the clock insertion beside it
     - ``sic_ff.lib``, ``sic_ff_insertion.txt``
     - ``make views``, FF run
   * - Netlist with physical-only cells (fill, decap, tap)
     - ``sic_physical.v``
     - ``make views``, SS run
   * - Netlist without physical-only cells
     - ``sic.v``
     - ``make views``, SS run
   * - Parasitics, SPEF, for the max and the min RC corner
     - ``sic.spef``
     - ``make finish`` extracts ``build/sic/6_final.spef``, and ``make
       views`` copies it
   * - SDC, functional and shift mode
     - ``sic_func.sdc``, ``sic_shift.sdc``
     - ``make views``, one run per mode (``flow/views_sdc.tcl``)
   * - Manifest: each file with its size and SHA-256
     - ``MANIFEST``
     - ``make views``

The Liberty models are written with ideal input drivers, because the model
would otherwise count the driving cell of the clock port into every arc.
The hand-off SDCs are the constraints of ``constraints/`` as OpenSTA holds
them on the final database, written with ``write_sdc``: every port budget
names its reference pin, the register nearest its clock's mean arrival at
SS, so the files read without the sign-off command's ``sdc.tcl``. At FF the
budget then counts from that register's FF arrival, where sign-off picks the
register nearest the FF mean; the difference between the two has not been
measured. Read back with the hand-off netlist and SPEF, the SDCs of the
present database gave func setup +10.3 ps and hold
+32.2 ps at SS, and shift hold +12.0 ps at FF (its ``make views-readback``;
the method is in runs/views_readback.rst).
