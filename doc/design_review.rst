Antigorite-SIC design review
============================

The plan was reviewed against the requirements before design work, by
reading only, in passes on ordinary operation, on limits, errors and mode
changes, and on the budgets. A second reading of the plan added the cases
marked R. Each row gives the failing case that was shown, its severity, the
fix or the reason for none, and the testbench run (``tb/sic_tb.v``,
``+test=NAME``), script or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Estimates paired to receive samples by a fixed cycle lag. With both
       streams 92.5% valid and unrelated gaps, 4% to 46% of receive samples
       take the neighbouring estimate or none.
     - high
     - Transmit samples are paired by number. Estimates carry their number
       and are matched to the receive sample of the same number.
     - ``gaps``, ``underflow``, ``workload``
   * - 2
     - RLS refinement lost at every boundary, because each swap overwrites
       the refined set while P keeps converging.
     - high
     - The refinement is kept as a correction set that each swap adds to the
       new shadow set.
     - ``workload`` (seven symbols, residual power falls as in the model),
       model test of refinement across swaps
   * - 3
     - An update started late in the cyclic-prefix window writes about 122
       cycles into the useful symbol.
     - medium
     - Updates are scheduled by estimate number and start only while the
       window holds the whole update span, so every change lands inside its
       window (at 8 taps a 144-sample window holds one update, whose change
       lands at S + 112).
     - ``window144``
   * - 4
     - A blend reads a set half rewritten over the control port (new taps 0
       to 7, old taps 8 to 11).
     - medium
     - Writes fill a staging buffer, and one commit writes both SRAMs in one
       cycle. A blend reads a set wholly old or wholly new.
     - ``collide``
   * - 5
     - A synchronized bus reset loses the first access after release, and a
       bus reset during a bank read leaves a stale acknowledge that answers
       the next read with the wrong row.
     - high
     - The slave uses ``ahb_hresetn`` directly. A synchronized copy resets
       the clk_d4 half, which takes a request only after seeing it low once.
     - ``reset_bus``
   * - 6
     - The divider phase counter has no reset, so in four-state simulation
       the divided clocks and every control output stay unknown.
     - high
     - A sync pulse in reset loads the phase outright, and the reset
       sequence applies one. Outside reset a realignment only stretches a
       divided cycle.
     - ``scripts/xprop_sim.sh``, ``scripts/phase_sim.sh``, ``sync``
   * - 7
     - Duplicated or late boundaries wait 266 us and block the queue, and
       after ``rst_n`` alone the block's index restarts while the
       scheduler's runs on.
     - high
     - Acceptance rule with LEAD = 64 on arrival and at the head, with
       rejections counted. The index counts from the restart after the last
       sync pulse and is invalid after ``rst_n`` until the next one.
     - ``sched``, ``wrap``, ``reset_core``
   * - 8
     - A swap during the P rewrite leaves P a mix of two updates, no longer
       Hermitian.
     - medium
     - The P update always completes. A swap drops only the coefficient
       change.
     - ``swap_p`` (every P word read back and compared with the model)
   * - 9
     - The south-east region cannot hold the RLS engine (over 180% local
       utilization).
     - high
     - Regions are sized from the first synthesis per unit, and the RLS
       engine spans the east of the core with one memory pair in each
       eastern corner.
     - first floorplan and placement run in ``runs/``
   * - 10
     - With one central divider, crossing skew (86 ps) and clk_core
       insertion delay (360 ps) cannot both close.
     - high
     - Divider gates are replicated per region on the clk_core tree, so a
       crossing's launch and capture share the tree down to the regional
       tap.
     - clock tree run in ``runs/`` with the crossing skew report at SS and FF
   * - 11
     - IR drop above 2% with single-point bump feeds.
     - medium (estimate)
     - Bumps modelled as 16 um pads with points along the M9 straps, and M8
       and M9 widened over the memory pairs.
     - sign-off ir on the workload's power
   * - R1
     - One estimate FIFO underflow makes estimate n meet sample n + 1 for
       every later sample.
     - high
     - Fixed by the numbered matching of row 1. A sample without its
       estimate leaves unmodified, and only that sample is affected.
     - ``underflow``
   * - R2
     - A reset in mid-traffic leaves the transmit parity and the pairing of
       the two streams to chance.
     - high
     - Transmit parity and both streams' numbers restart at the restart
       point after each sync pulse. Receive samples pass unmodified until
       then.
     - ``reset_core``, ``sync``
   * - R3
     - Divided-clock ports have neither their clock nor a defined phase at
       the boundary, so a neighbour three core cycles off loses 2.8 ns.
     - high
     - The specification fixes the phase at the boundary (clk_d2 on core
       edges c + 2 + 2n, clk_d4 on c + 4 + 4n after the edge c that samples
       ``sync_pulse``), which every neighbour shares.
     - ``sync`` (residual port changes only on those edges),
       ``scripts/phase_sim.sh``
   * - R4
     - Messages queued before a sync pulse block the new ones and swap at a
       boundary that no longer exists.
     - medium
     - A restart empties the queue and cancels a prepared swap. The
       scheduler sends messages for the new count only after the pulse.
     - ``sync`` (a message taken six cycles before a restart)
   * - R5
     - A nominal FIFO occupancy of 4 to 7 breaks the 10-cycle transmit
       latency limit (12 to 13 cycles).
     - high
     - Matching by number replaces the occupancy. The permitted offset
       between the streams (5 to 8 clk_d4 cycles) is derived from the
       20-core-cycle kernel latency and the limit.
     - every traffic run prints the transmit latency (worst 9 cycles)
   * - R6
     - Insertion delays that must match the neighbours are read as upper
       limits, so a 300 ps tree passes and costs the neighbour 65 to 120 ps
       of hold margin.
     - medium
     - The integration notes state 350 and 420 ps as targets, and a tree
       that comes out earlier is padded to them.
     - clock tree run in ``runs/`` with the insertion-delay report

Port-register padding
---------------------

The padding of the port-register branches and the faster clk_core trunk
were reviewed in the same way before they were built, by a reading that had
no part in the plan for them. Skew is capture less launch arrival, after the
credit of the shared clock path.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The search for port registers finds the second stage of the clk_d4
       reset synchronizer (``sched_ready`` is qualified by the clk_d4
       reset), and the rule for the stage behind a padded register then
       delays nearly every clk_d4 register, whose synchronous resets it
       launches: a crossing pair reaches 87.7 ps.
     - high
     - Reset synchronizers stay at their clock's mean, and the searches do
       not follow nets of more than 16 loads. The specification states the
       exception.
     - band step of the ECO (its log names the synchronizer kept)
   * - P2
     - The stage behind the padded ``sample_valid`` includes ``restart``,
       which launches the worst setup path (+6.5 ps at func SS). A 22.6 ps
       move makes it -16.1 ps.
     - high
     - A register is moved only where the paths it launches keep the move
       plus the ECO's 10 ps setup margin.
     - band step (``restart`` left at 311.0 ps for 10.4 ps of slack)
   * - P3
     - The transmit crossing: clk_d2 port registers aimed at 395 ps against
       clk_core capture registers capped at 340 ps give a gap of 55 ps, and
       -82.9 ps after credit at the edges of the tolerances.
     - high
     - Judged on the routed result by the clock report's crossing row. The
       band step aims every divided clock at 395 ps.
     - clock report, clk_d2 to clk_core row
   * - P4
     - A tolerance of 10 ps about an aim 25 ps below the target, with about
       20 ps of error between the tree stage's estimates and the routed
       arrivals, puts registers above the target (354.1 ps for clk_core).
     - high
     - The padding is made on extracted wires by the ECO's band step, which
       measures every trial chain in the timer, and each round repeats it.
     - band step, clock report section e
   * - P5
     - The faster trunk changes the estimate error that a tree-stage
       padding would rely on, since the tree stage estimates every clock
       wire on M5.
     - high
     - As P4: the padding comes after routing.
     - band step
   * - P6
     - The port budgets count from the register nearest the mean of all the
       registers of a clock, not from the port registers, so padded port
       registers sit up to about 85 ps after the reference.
     - medium
     - The specification states the reference. Outputs keep windows of
       1,604 ps and more; inputs with a minimum delay of zero get the data
       delay from hold repair.
     - sign-off's port and hold checks
