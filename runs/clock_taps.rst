Divider taps, crossing evening and hold by corner
=================================================

The stock tree hangs the eight divider gates on leaves of the clk_core tree
and builds each divided subtree below its gate, so the divided registers are
clocked a whole subtree after clk_core. On the present RTL with the new
power grid, the crossing registers of clk_d4 arrived 108 ps after their
clk_core partners on the mean at SS, and the kernel's coefficient registers
(clk_core, behind their own clock gate) 212 ps before the clk_d4 registers
that feed them.

The clock tree stage now does three things after the tree builder, all on
estimated wires at SS (flow/cts.tcl):

* Each divider gate moves up the clk_core tree to the tap that brings the
  mean arrival of its crossing registers nearest the clk_core mean at the
  same crossings (flow/divider_taps.tcl). A BUFx12 at the tap feeds the
  gate, with repeaters every 60 um, and a delay cell beside the gate takes
  up the rest.
* The crossing registers of every pair are brought toward the clk_core mean
  leaf by leaf (flow/crossing_evening.tcl). Early ones get delay cells of
  their own. A late leaf bypasses the buffer above it, or above the clock
  gate that feeds it, for up to three levels.
* Registers on port paths are brought within 20 ps of their own clock's mean
  (flow/port_registers.tcl), and the scan chains are reordered by clock leaf
  (flow/scan_reorder.tcl).

Divider gates
-------------

From the clock tree stage log of the run without evening (gap is the mean
arrival of the gate's registers less the clk_core crossing mean, ps at SS):

.. code-block:: text

   gate                     clock    basis     sinks   target  gap was  gap now levels  delay cell
   u_div_d2.u_icg           clk_d2   crossing     35    301.5    -27.3     -0.1      1  HB3xp67_ASAP7_75t_L
   u_div_d4_bank.u_icg      clk_d4   all         566    313.4     58.1      0.2      3  none
   u_div_d4_blend.u_icg     clk_d4   crossing    147    313.4     86.9      9.2      4  none
   u_div_d4_classify.u_icg  clk_d4   crossing     36    313.4     33.3     -3.4      2  none
   u_div_d4_regs.u_icg      clk_d4   all          97    313.4    -20.0      3.5      1  HB4xp67_ASAP7_75t_L
   u_div_d4_rls.u_icg       clk_d4   crossing    294    313.4    115.7     64.7      4  none
   u_div_d4_rx.u_icg        clk_d4   crossing     51    313.4      1.6     -0.9      1  HB1xp67_ASAP7_75t_L
   u_div_d4_sched.u_icg     clk_d4   crossing     20    313.4    -14.0     -4.1      1  BUFx2_ASAP7_75t_L

The RLS gate reached the clk_core port and is still 65 ps late: its own
subtree, four levels, a functional gate and three more levels, is longer
than the whole clk_core tree. Without repeaters the single tap buffer put
80 ps of wire delay in front of it.

Crossing skew
-------------

Worst crossing skew after pessimism credit, from ``scripts/clock_report.sh``
on the clock tree stage databases (estimated wires). The limit is 80 ps.
The last two columns are the run that was routed and signed off.

.. list-table::
   :header-rows: 1

   * - Pair
     - stock tree, SS
     - taps, SS
     - taps and evening, SS
     - stock tree, FF
     - taps and evening, FF
   * - clk_d2 to clk_core
     - -104.2
     - -148.0
     - -78.6
     - -67.2
     - -45.8
   * - clk_core to clk_d2
     - 102.8
     - 146.9
     - 75.9
     - 66.8
     - 48.9
   * - clk_core to clk_d4
     - 189.3
     - 167.8
     - 160.1
     - 126.8
     - 88.6
   * - clk_d4 to clk_core
     - -276.3
     - -190.2
     - -101.0
     - -175.2
     - -67.2

The evening moved 1,073 crossing registers on 131 leaves: 26 early leaves
got 52 delay cells (four registers to a cell at most) and 43 late leaves
71 bypasses. The port register step then delayed 207 registers with 69
cells and took 6 up the tree; its worst register stayed 40.1 ps from its
clock's mean at SS, against 120.0 ps before. The worst leaf stayed
82.5 ps from the target, in the RLS snapshot registers, which set the
clk_core to clk_d4 figure. Taking the RLS gate to the port also removed the
common path that earns pessimism credit on those crossings (credit 0.0).

Skew within a domain did not improve: clk_core 119.5 ps and clk_d4
181.8 ps after credit at SS, against 80 ps. clk_d4 reaches 485.5 ps of
insertion at SS against the 420 ps target.

Hold by corner
--------------

With both corners loaded, a divided clock takes the slow corner's latency up
to its divider at the fast corner too. On the tree with divider taps this
showed fast-corner hold misses of up to 160 ps (SI hops between clk_d4
gates, sched_data inputs) that a session with FF alone does not show, and
the repair ran out of passes before the real misses: 256 snapshot paths
from snap_data (clk_core) to u_rls.regressor (clk_d4) at -37 ps SS and
-42 ps FF. Hold is now repaired in two sessions of one corner each
(flow/hold.tcl), with the HB delay cells freed, and since the first
sign-off of this flow also in shift mode, where the clk_fab registers shift
on clk_core through the mux. On the run with divider taps and evening
(sessions in order):

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints missing hold
     - Cells added
     - Worst hold after
   * - func, SS
     - 435
     - 634
     - +3.1 ps
   * - func, FF
     - 1,079
     - 566
     - +9.5 ps
   * - shift, SS
     - 51
     - 52
     - +15.5 ps
   * - shift, FF
     - 7
     - 3
     - +10.0 ps

Not checked here: the figures are on estimated wires; the routed and
extracted figures are in the sign-off record.
