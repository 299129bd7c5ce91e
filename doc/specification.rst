Antigorite-SIC specification
============================

Antigorite-SIC cancels transmit leakage in one antenna path of a 5G radio
unit's digital front end. It takes the predistorted transmit reference at
491.52 Msps, forms an estimate of the leaked signal at the receive rate of
245.76 Msps with a memory polynomial kernel, and subtracts it from the
received samples. The kernel coefficients come from a bank of stored sets,
blended per symbol from transmit statistics and the amplifier state, and are
refined in every cyclic-prefix window by a recursive least-squares (RLS)
engine. The block is one flat level, ``sic``, in ASAP7 at 1062.5 MHz.

The bit-exact reference model in ``model/`` implements this document. Where
the two disagree, the disagreement is a fault in one of them and is fixed.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Clock generation
     - ``sic_clkgen``
     - clk_core
     - sync capture, phase counter, divider gate enables, restart
   * - Transmit input
     - ``sic_tx_in``
     - clk_d2
     - registers ``tx_data``, numbers samples from the restart
   * - Basis generator
     - ``sic_basis``
     - clk_core
     - x, x|x|^2, x|x|^4 and |x|^2 for every numbered transmit sample
   * - Kernel filter
     - ``sic_kernel``
     - clk_core
     - basis delay line, TAPS/4 complex multipliers used in four core
       phases, one estimate per transmit pair, regressor snapshot
   * - Receive path
     - ``sic_rx``
     - clk_d4
     - estimate FIFO matched by sample number, subtraction, saturation
   * - Scheduler interface
     - ``sic_sched``
     - clk_d4
     - message queue of depth 2, acceptance rule
   * - Classifier
     - ``sic_classify``
     - clk_d4
     - per-symbol mean power, peak and histogram, selection table
   * - Kernel bank
     - ``sic_bank``
     - clk_d4
     - two 64x256 single-port SRAMs, staging buffer, port arbitration
   * - Blender
     - ``sic_blend``
     - clk_d4
     - shadow set, active set, correction set, swap on the named sample
   * - RLS engine
     - ``sic_rls``
     - clk_d4
     - P in four 64x64 two-port SRAMs, gain, P and coefficient updates
   * - Control
     - ``sic_regs``
     - clk_fab, clk_d4
     - AHB-Lite slave, request and acknowledge handshake, register routing

The wrappers ``sic_clock_gate``, ``sic_clock_mux``, ``sic_sync``,
``sic_reset_sync``, ``sic_sram_64x256`` and ``sic_sram_64x64`` hold every
cell and macro detail.

The parameter ``TAPS`` (8, 12 or 16) sets the number of complex kernel taps.
It is a multiple of 4, because each of the TAPS/4 kernel multipliers serves
four taps. The block is built with TAPS = 8, the size that comes nearest the
planned 50,000 instances: the first full synthesis gave 104,341 logic cells
at 8 taps, 115,791 at 12 and 125,392 at 16, each with six macros. The RLS
engine's four exact 32 x 18 complex multiply-accumulate units do not scale
with TAPS and are about half of every figure.

Number formats
--------------

Samples, basis terms and coefficients are complex, 16-bit I and 16-bit Q in
two's complement, Q1.15 (value = integer / 32768). On every 32-bit bus and
register the I part is in bits 31:16 and the Q part in bits 15:0.

``round(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift, so
halves round toward positive infinity. ``sat(v, n)`` clamps v to the n-bit
signed range. ``usat(v, n)`` clamps to 0 and 2^n - 1.

Clocks, phase and restart
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Drives
   * - clk_core
     - port ``clk_core``
     - 1062.5 MHz
     - 941.18 ps
     - clock generation, basis generator, kernel filter
   * - clk_d2
     - divider gate, every second clk_core pulse
     - 531.25 MHz
     - 1882.35 ps
     - transmit input
   * - clk_d4
     - divider gates, every fourth clk_core pulse
     - 265.625 MHz
     - 3764.71 ps
     - receive, scheduler, classifier, bank, blender, RLS, control handshake
   * - clk_fab
     - port ``clk_fab``
     - 200 MHz
     - 5000 ps
     - AHB-Lite slave

The divided clocks are clk_core pulses passed by integrated clock gates
(divider gates) whose enables come from a 2-bit phase counter in
``sic_clkgen``. Their high phase is half a clk_core period. A clk_d4 pulse
passes on every clk_core edge that starts phase 0, and a clk_d2 pulse on
every edge that starts phase 0 or 2. clk_d2 and clk_d4 rising edges are
therefore also clk_core rising edges, and every clk_d4 edge is a clk_d2
edge.

``sync_pulse`` is registered on clk_core. Let c be the clk_core rising edge
at which ``sync_pulse`` is sampled high. The commanded phase is 1 in the
cycle that starts at c + 1, so in phase the divided clocks rise on core
edges c + 2 + 2n (clk_d2) and c + 4 + 4n (clk_d4). This is the phase that
each divided-clock port has at the block boundary: the neighbours align
their dividers to the same pulse.

* While ``rst_n`` holds the core domain in reset, a sync pulse loads the
  phase counter outright. The reset sequence applies one, so the divided
  clocks run with a known phase before reset ends. A pulse counts as in
  reset when the core domain is in reset at edge c, even where reset ends
  on the next edge. A pulse on the last edge of the core domain's reset
  still restarts, at its E0, the domains that are out of reset by then, and
  a pulse on an earlier edge of reset brings no restart.
* Outside reset, a counter already in phase is left alone. A counter out of
  phase runs on to phase 0 and waits there until the reference phase
  reaches 0. A divided cycle then grows by up to three core cycles and never
  shrinks. Each pulse may stretch one cycle so, and a second pulse before
  the first one's restart point may stretch the same cycle again.
* The phase counter has no reset and keeps counting through ``rst_n``, so
  the divided-clock logic sees edges while its synchronous reset is applied.

The restart point E0 is the first clk_d4 edge, at or after c + 4, at which
the counter is in phase. In phase, E0 = c + 4. ``sic_clkgen`` raises
``restart`` for the one core cycle before E0, so every domain samples it at
exactly one edge, E0. A second pulse sampled before E0 - 1 of the first
cancels the first pulse's restart, and one sampled at E0 - 1 does not. A
restart is ignored by a domain in reset. A restart:

* numbers transmit and receive samples afresh (below),
* clears the basis delay line of the kernel,
* sets the sample index to 0 and marks it valid,
* clears the classifier's running statistics (the latched ones stay),
* empties the scheduler queue and cancels any prepared swap,
* cancels a pending RLS coefficient write and the rest of the current
  window (a P update in progress completes),
* leaves the active, correction and stored sets, the table and all
  configuration unchanged.

An estimate start sampled at E0 itself belongs to the old numbering, and no
swap, coefficient change or regressor snapshot is made at it. A receive
sample captured at E0 is sample 0 and, having no estimate yet, counts as
missed. A message taken at E0 is checked against index 0 with an empty
queue, and a queued message discarded by the restart stays counted as
accepted.

In ``shift`` mode (``test_mode`` = 1) every divider gate passes every
clk_core pulse, clk_fab is replaced by clk_core through ``sic_clock_mux``,
and the reset synchronizers pass ``rst_n`` straight through.

Sample numbering and pairing
----------------------------

After a restart, the first valid transmit sample captured on a clk_d2 edge
at or after E0 is transmit sample 0, and the first valid receive sample
captured on a clk_d4 edge at or after E0 is receive sample 0. Samples are
numbered modulo 2^16. Transmit samples 2k and 2k + 1 form pair k, and
estimate k is the estimate for receive sample k. A gap in either stream
never changes this pairing.

Until the first restart after ``rst_n``, transmit samples are dropped and
receive samples leave unmodified. A restart in mid-traffic renumbers both
streams from E0 and discards estimates not yet applied.

Basis generator
---------------

For each numbered transmit sample x = (xi, xq):

.. code-block:: text

   p      = xi*xi + xq*xq                          (unsigned, up to 2^31)
   p16    = usat(p >> 15, 16)                      |x|^2, Q1.15 unsigned
   q16    = usat(round(p16 * p16, 15), 16)         |x|^4, Q1.15 unsigned
   b1     = x
   b3     = (sat(round(xi * p16, 15), 16), sat(round(xq * p16, 15), 16))
   b5     = (sat(round(xi * q16, 15), 16), sat(round(xq * q16, 15), 16))

p16 is also the power figure of the sample for the classifier.

Kernel filter
-------------

Tap t (0 <= t < TAPS) uses basis order (1, 3, 5)[t mod 3] at delay
d(t) = t div 3 transmit samples. Estimate k uses transmit sample
n = 2k + 1 - d(t) for tap t, so the newest sample of the pair has delay 0.
Basis terms of samples numbered below 0 since the restart are zero.

.. code-block:: text

   acc_i = sum over t of (c_i[t] * b_i[t] - c_q[t] * b_q[t])
   acc_q = sum over t of (c_i[t] * b_q[t] + c_q[t] * b_i[t])
   y_k   = (sat(round(acc_i, 15), 16), sat(round(acc_q, 15), 16))

Sums are exact (40 bits is enough). c is the active set in force for
estimate k (see Swap). The regressor of estimate k is the vector of the
TAPS basis values b[t] used above.

The kernel starts at most one estimate per clk_d4 cycle, in the order of k.
Each estimate start is announced to the clk_d4 domain: at the clk_d4 edge at
which ``start_valid`` and ``start_index`` = k are sampled, estimate k begins,
and it uses the active set as loaded at that same edge. ``start_power_0``
and ``start_power_1`` carry p16 of samples 2k and 2k + 1.

Estimates are delivered to the receive path with their number
(``est_index``). The latency from the clk_d2 edge that captures sample
2k + 1 at ``tx_data`` to the clk_d4 edge at which estimate k is written to
the estimate FIFO is at most 20 clk_core cycles (5 clk_d4 cycles).

Receive path
------------

A receive sample captured at ``rx_data`` on clk_d4 edge r leaves on
``res_data`` from edge r + 1, so the receive latency is fixed at 2 clk_d4
cycles (a sample presented in cycle m is presented at ``res_data`` in cycle
m + 2). ``res_valid`` follows ``rx_valid`` with the same latency.

Estimates wait in an 8-entry FIFO with their numbers. Receive sample k
takes estimate k if it is in the FIFO at edge r (written at or before r).
Then

.. code-block:: text

   res = (sat(rx_i - y_i, 16), sat(rx_q - y_q, 16))

and otherwise res = rx, counted as a missed estimate. Estimates numbered k or
below (modulo 2^16, within 2^15) leave the FIFO when sample k passes, so a
lost or late estimate affects only its own sample. An estimate that arrives
to a full FIFO is dropped and counted. With cancellation disabled (register
``RX_CONTROL``), res = rx for every sample.

The transmit latency of estimate k is counted from the clk_d4 cycle in which
sample 2k + 1 is presented at ``tx_data`` to the clk_d4 cycle in which
residual k is presented at ``res_data``. It must be at most 10 cycles for
every sample. With the kernel latency above, receive sample k must be
presented between 5 and 8 clk_d4 cycles after the cycle in which transmit
sample 2k + 1 is presented. This window is the permitted offset of the two
streams at the ports (see Integration notes).

Symbol boundaries
-----------------

A scheduler message is one 32-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - ``index``
     - boundary sample index S, the number of the first estimate of the
       new symbol
   * - 15:12
     - ``amp_state``
     - power amplifier state for the new symbol
   * - 11:0
     - ``window``
     - cyclic-prefix length W of the new symbol, in samples

The current sample index i is the number of the next estimate to start. A
message is accepted when ``sched_valid`` and ``sched_ready`` are both high
on a clk_d4 edge. ``sched_ready`` is a register. It is high when the queue
(depth 2) has room, the domain is out of reset and the index is valid. A
message is checked in the cycle after it is taken and holds its place in
the queue during that cycle, so after a message is taken into a queue that
holds one entry, ``sched_ready`` is low for one cycle even if the message is
then rejected.

An accepted message is queued if both hold, with LEAD = 64:

* (S - i) mod 2^16 lies in [LEAD, 2^15), and
* when the queue is not empty, (S - S_last) mod 2^16 lies in [LEAD, 2^15),
  where S_last is the newest queued boundary.

Otherwise it is rejected and counted. The first rule is checked again at
the head of the queue, first with i as sampled at the clk_d4 edge at which
the message reaches the head (the edge that queues it, or the swap that
removes the message ahead), then with the current i in every cycle until the
blender claims it. The blender claims an idle head in the cycle after it
arrives, so the later checks matter only while it finishes a cancelled
request.

The blender claims the head message, asks the classifier for the selection
at the message's amplifier state, reads sets A and B from the bank and
forms the shadow set. At the start of estimate S it swaps (below), pops the
message, and the classifier latches the statistics of the closing symbol.

Classifier
----------

For every pair started by the kernel, the classifier takes p16 of both
samples. Over a symbol (the estimates from one swap up to the next) it
keeps the sum of p16, the sample count, the peak p16 and a histogram of 16
amplitude bins. Sample x falls in bin b, the number of thresholds
T_j = j^2 * 128 (j = 1 .. 15) that p16 reaches (p16 >= T_j), so bin b
covers amplitudes from b/16 to (b+1)/16 of full scale. Counters saturate at
2^16 - 1, and the sum takes only the samples that the count takes.

At a swap, the statistics of the closing symbol are latched, and the mean
power ``mean = floor(sum / count)`` (0 for an empty symbol) is computed. The
power class is the number of thresholds ``CLASS_T1`` to ``CLASS_T3`` that
the mean reaches. The selection for the next boundary is entry
``class * 16 + amp_state`` of the 64-entry selection table: set A, set B and
weight w. A weight field above 256 is taken as 256. A selection requested before the first latched symbol
uses class 0.

Kernel bank and blender
-----------------------

Set s (0 to 63) is at address s of both SRAMs: taps 0 to 7 in bank 0 and
taps 8 to 15 in bank 1, tap t in bits 32(t mod 8) + 31 down to 32(t mod 8).
Taps at or above TAPS are stored as written and never used.

Control-port writes go to a staging buffer of 16 taps. A commit writes both
banks at address s in one clk_d4 cycle, so a blend read sees a set wholly
old or wholly new. The blender has priority on the bank port, and a
control-port bank access waits at most 1 clk_d4 cycle for it.

For every tap, the shadow set is

.. code-block:: text

   shadow = B + round(w * (A - B), 8)        (per component, no saturation needed)

Swap
----

At the clk_d4 edge where estimate S starts and the head message names S,
the active set is loaded with

.. code-block:: text

   active[t] = sat(shadow[t] + correction[t], 16)   (per component)

and estimate S and all later ones use it. If the shadow is not ready by
then, the boundary is missed, the message is dropped and counted, and the
active set is unchanged.

RLS engine
----------

The engine keeps the inverse correlation matrix P (TAPS x TAPS complex,
Hermitian, 32-bit I and Q, Q8.24) and the correction set (TAPS complex,
Q1.15). P column j is in memory j mod 4, entry (i, j) at address
i * (TAPS/4) + (j div 4).

After the swap at boundary S with window W, update u = 0, 1, ... uses
estimate n_u = S + 16 + u * SPAN, as long as 16 + (u + 1) * SPAN <= W.
SPAN is 96, 160 or 256 samples at 8, 12 or 16 taps, which covers the
residual delay and the longest update even when every cycle carries a
sample. At 8 taps a 576-sample window gets five updates and a 144-sample
window one, whose change lands at S + 112. At 12 taps they get three and
none.

Update u takes the regressor snapshot of estimate n_u, made when that
estimate starts, and the residual of receive sample n_u, updates P, and
applies the coefficient change to the active and correction sets at the
start of estimate n_u + SPAN. A swap at an estimate in (n_u, n_u + SPAN], a
restart, or a residual that has not arrived by the end of the P update drops
the coefficient change, which is counted. So does an update that would
finish more than SPAN - 8 clk_d4 cycles after its regressor snapshot, which
keeps every change ahead of estimate n_u + SPAN. Only a residual from which
its estimate was subtracted is used, so a receive sample that missed its
estimate, or any sample while cancellation is disabled, also drops the
change. P is always updated, because it does not depend on the
coefficients. A swap ends the schedule of the previous boundary, so none of
its updates at or after the swap starts. An update is not started either
when the previous one started fewer than SPAN estimates before it. The
spacing does not reach across a restart. With updates disabled in
``RLS_CONTROL`` no update starts.

The engine has four complex multiply-accumulate units. Each multiplies a
32-bit complex operand by an 18-bit complex or real operand exactly and
accumulates exactly. With u[j] the regressor, e the residual, L the
forgetting shift and lambda = 1 - 2^-L:

.. code-block:: text

   g[i]  = sat(round(sum over j of P[i][j] * u[j], 15), 32)         Q8.24
   acc   = sum over i of (u_i[i] * g_i[i] + u_q[i] * g_q[i])         Re(u^H g)
   den   = round(acc, 15) + 2^24 - 2^(24-L)                           Q16.24
   den   = min(max(den, 2^20), 2^40 - 1)
   sh    = leading zeros of den in 40 bits                            0 to 19
   r     = min(floor(2^56 / (den << sh)), 2^17 - 1)                   17 bits
   k[i]  = sat(round(g[i] * r, 32 - sh), 32)                          Q8.24
   z     = largest shift (0 to 14) with every g component << z in 32 bits
   v[j]  = sat(round(g[j] << z, 14), 18)
   T     = round(k[i] * conj(v[j]), 10 + z)                           per component
   P'    = sat(P[i][j] - T, 32)                                       per component
   P[i][j] = sat(P' - round(P', L) + D, 32)                           D = round(P_INIT, L) on the real diagonal, else 0
   d[t]  = sat(round(conj(k[t]) * e, 24), 16)                          coefficient change
   active[t]     = sat(active[t] + d[t], 16)
   correction[t] = sat(correction[t] + d[t], 16)

``round`` of a complex value rounds each component. L and D are set from
``RLS_CONTROL`` and ``RLS_P_INIT`` as they stand when the update starts, so
a write to either during an update acts from the next one.

The last step lets P leak toward P_INIT times the identity instead of
dividing it by lambda. Plain division by lambda winds P up in the weakly
excited directions (the third- and fifth-order taps) until entries saturate,
and the rounding asymmetry of k and v grows with it. With the leak, P stays bounded
by P_INIT on the diagonal: the model's long-run test holds 1,500 updates on
an OFDM reference at L = 3 and 6 without saturation, and fails with plain
division by lambda. The reciprocal is a
restoring division, one quotient bit per cycle. Every update of P reads the
P written by the one before.

``RLS_P_INIT`` takes any Q8.24 value. A negative value makes P negative
definite, so den is negative and clamps to 2^20, sh is 19 and r is
2^17 - 1. The gain k and the P correction T can then exceed 2^33 before they
saturate, and they saturate as the formulas above state. The testbench case
``rls_overflow`` writes -2^31, -2^29 and -2^28 and checks all of P after one
update on a full-scale regressor.

P is set to P_INIT times the identity after reset and on a restart command
(``RLS_CONTROL``), which takes TAPS * TAPS / 4 clk_d4 cycles. An update
that falls due while a P initialisation is requested or running starts when
the initialisation ends. The longest update, in clk_d4 cycles from the start
of the update (after any wait for a P initialisation) to its end, the last P
write with the coefficient change ready, is kept in ``RLS_MAX_CYCLES``. It
must be at most 200 * TAPS^2 / 144.

Control port and registers
--------------------------

The AHB-Lite slave accepts aligned 32-bit word accesses (``ahb_hsize`` = 2).
Any other size, an unaligned or unmapped address (``ahb_haddr[15]`` = 1
among them) and a write to a read-only register get an ERROR response. Every
register except ``ID`` and ``CAPABILITY`` lives in the clk_d4 domain and is reached through a
request-and-acknowledge handshake, with ``ahb_hreadyout`` low until the
access completes. While ``rst_n`` holds the clk_d4 domain in reset, such an
access gets an ERROR response. The register map is in the interface
document.

Resets
------

``rst_n`` is asynchronous and enters clk_core, clk_d2 and clk_d4 through
two-flop reset synchronizers. Every functional flip-flop has a synchronous
reset, except the sync, phase and divider enable registers of
``sic_clkgen``, the reset synchronizers, and the held address, write flag and
data of the clk_fab to clk_d4 handshake. ``ahb_hresetn`` is the AHB bus
reset: the slave uses it directly, and a synchronized copy resets the clk_d4
half of the handshake, so both halves restart together. The held registers
are loaded only at the clk_fab edge that raises a request, because a request
that the bus reset withdraws can still be taken by the clk_d4 half for up to
two clk_d4 edges and must find its access. The interface document states
what each reset alone does.

Configuration bus
-----------------

Inside the block, ``sic_regs`` reaches the clk_d4 units over one
configuration bus. For an access it raises the unit's ``cfg_select`` with
``cfg_write``, ``cfg_address`` (``ahb_haddr[14:2]``) and ``cfg_write_data``
and holds them until the unit raises ``cfg_done`` for one clk_d4 cycle. In
that cycle ``cfg_read_data`` holds the read value and ``cfg_error`` is high
for an address that the unit does not map, or a write to a read-only
register. ``cfg_select`` is then low for at least one cycle. A unit may take
any bounded number of cycles, and must complete an access that starts while
its other work is busy (the bank within 1 cycle, P reads after at most one
update and one requested P initialisation).
A unit's ``cfg_done`` and ``cfg_error`` are low while it is not selected.

Floorplan
---------

The block is a rectangle of 1.6:1, long side east-west. Its core is sized
so that the synthesized cells and the six macros fill 54% of it, and is then
rounded up to whole sites (0.054 um) and rows (0.27 um). The die adds a
margin of 2.16 um, eight rows, on every side. The outline was frozen at RTL
freeze from the synthesis of commit ff2eaa7, and the floorplan stage keeps
it (4,327 sites by 541 rows) whatever a later synthesis gives, so the
starting utilization follows the synthesis (54.5% for the 112,168 cells of
the run from the RTL mends). The figures below are from the floorplan stage, the
floorplan check and the sign-off of the signed-off database of commit
ff2eaa7.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cell area, as read by the floorplan stage
     - 14,372.4 um2
   * - Macro area, 2 x (33.25 x 46.80 um) and 4 x (8.36 x 28.00 um)
     - 4,048.5 um2
   * - Core area at 54%
     - at least 34,112.8 um2
   * - Core width, (1.6 x area)^0.5 in whole sites
     - 233.658 um, 4,327 sites
   * - Core height, width / 1.6 in whole rows
     - 146.070 um, 541 rows
   * - Core
     - 233.66 x 146.07 um, 34,130.4 um2, 54.0% at the start
   * - Die
     - 237.98 x 150.39 um, 35,789.5 um2
   * - Placed utilization of the signed-off database
     - 59.8%: 16,358.7 um2 of cells (fill, decap and tap cells not
       counted) and the macros
   * - SLVT cells of the signed-off database
     - 25,309 of 117,702 cells, 21.5% (limit 35%)

The placed utilization is higher than the starting one because the scan
flip-flops replace the plain ones after the floorplan and the clock tree,
repair and ECO add buffers and delay cells.

Macros
~~~~~~

The macros are placed from the data flow. The active set and the operand
selects run along the north side of the kernel in the centre of the core,
so the two bank memories stand flush north at the centre, directly above
them. They face each other across a channel of 24 um that holds the bank's
read registers, the staging buffer and the blender. The RLS engine fills the
east of the core and the south of the centre beside the kernel, and its four
P memories stand at the east edge in two pairs beside it, one flush south
and one flush north, each pair facing a channel of 12 um. The memory pins are on M4, a horizontal layer, so each
memory is R0 (pins on its west edge) or MY (pins on its east edge), turned
so that its pins face its channel. The write masks of the P memories are
tied high.

.. list-table:: Macros in the signed-off database of commit ff2eaa7 (um from the southwest corner of the die)
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left
     - Upper right
     - Pins face
   * - ``u_bank.u_ram0.u_macro``
     - fakeram7_64x256
     - MY
     - 73.739, 101.424
     - 106.989, 148.224
     - east
   * - ``u_bank.u_ram1.u_macro``
     - fakeram7_64x256
     - R0
     - 130.989, 101.424
     - 164.239, 148.224
     - west
   * - ``u_rls.u_p0.u_macro``
     - fakeregfile_64x64
     - MY
     - 207.098, 2.160
     - 215.458, 30.160
     - east
   * - ``u_rls.u_p1.u_macro``
     - fakeregfile_64x64
     - R0
     - 227.458, 2.160
     - 235.818, 30.160
     - west
   * - ``u_rls.u_p2.u_macro``
     - fakeregfile_64x64
     - MY
     - 207.098, 120.192
     - 215.458, 148.192
     - east
   * - ``u_rls.u_p3.u_macro``
     - fakeregfile_64x64
     - R0
     - 227.458, 120.192
     - 235.818, 148.192
     - west

A flush-north memory is rounded down to the M4 track grid, so its top edge
lies up to 0.04 um below the core edge.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

Every macro has a halo of 2 um, in which no row and no tap cell is placed.
A soft placement blockage 4 um wide covers the strip in front of each
macro's pin edge, over the macro's height and its halo, so that only
buffers enter it and the M4 pins stay reachable. Each RLS channel is a soft
blockage over its whole 12 um width, from the core edge to the halo of its
memories. The bank channel keeps its middle 16 um open for the bank logic.

Regions
~~~~~~~

Each unit is seeded in a region sized from its synthesized cell area at a
density 5% above the design's own, and the global placer spreads it from
there without a fence. The regions follow the data flow from west to east.
The RLS engine needs more than the east column, so its region continues
west under the bank. The figures are from the global placement of the
signed-off database's build.

.. list-table:: Regions (um from the southwest corner of the die)
   :header-rows: 1

   * - Units
     - Box, lower left to upper right
     - Cells
     - Cell area (um2)
     - Density
   * - classifier, control
     - 2.2, 58.7 to 38.4, 148.2
     - 12,151
     - 1,778.0
     - 0.55
   * - transmit input
     - 2.2, 2.2 to 2.2, 56.7
     - 8
     - 1.5
     - 0.60
   * - basis generator
     - 4.2, 2.2 to 38.4, 56.7
     - 7,945
     - 1,120.5
     - 0.60
   * - bank, blender
     - 40.4, 84.2 to 166.2, 148.2
     - 11,287
     - 1,583.9
     - 0.36
   * - scheduler interface
     - 168.2, 142.2 to 205.1, 148.2
     - 877
     - 122.5
     - 0.55
   * - receive path
     - 225.5, 32.2 to 235.8, 118.2
     - 3,558
     - 484.7
     - 0.55
   * - RLS engine
     - 168.2, 2.2 to 223.5, 140.2 and 87.9, 2.2 to 166.2, 82.2
     - 54,955
     - 7,355.4
     - 0.55
   * - kernel filter
     - 40.4, 2.2 to 85.9, 82.2
     - 15,174
     - 2,229.7
     - 0.61

Logic cells take the unit of the registers that they feed, because flat
synthesis keeps only register names. The transmit input region is a strip
along the west edge, since that unit has only 8 cells of its own.

Pins
~~~~

Each interface has its pins on the edge beside the units that serve it.
Pins on the west and east edges are on M4, and pins on the north and south
edges on M5. The west and east ranges are the span between the two P
memory pairs, and the north ranges run beside the bank memories, each 2 um
clear of the memories' halos.

.. list-table:: Pin regions (um from the southwest corner of the die, along the edge)
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Range
     - Layer
   * - Clock and sync
     - ``clk_core``, ``sync_pulse``, in that order
     - south
     - 2.16 to 6.16
     - M5
   * - Reset and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 10.16 to 118.99 (core centre)
     - M5
   * - Transmit reference
     - ``tx_data``, ``tx_valid``
     - west
     - 34.16 to 116.23
     - M4
   * - Receive and residual
     - ``rx_data``, ``rx_valid``, ``res_data``, ``res_valid``
     - east
     - 34.16 to 116.23
     - M4
   * - Scheduler
     - ``sched_data``, ``sched_valid``, ``sched_ready``
     - north, between the bank and the north P memories
     - 168.24 to 203.10
     - M5
   * - Control
     - ``clk_fab``, ``ahb_*``
     - north, west of the bank
     - 2.16 to 69.74
     - M5

The placed offset of every pin is in the pin table, a document generated
from the database.

Power grid
----------

The grid is a mesh of VDD and VSS rails and straps, and the block pins of
both rails are its M9 straps. Signal routing uses M2 to M7, and M8 and M9
carry only power.

.. list-table:: Grid layers (um)
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width
     - VDD to VSS spacing
     - Pitch
   * - M1, M2
     - along the rows
     - rails on the cell rows
     - 0.018
     - one row
     - 0.54
   * - M5
     - vertical
     - straps over the rows
     - 0.120
     - 0.072
     - 5.4
   * - M6
     - horizontal
     - straps over the rows
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - mesh
     - 0.544
     - 0.448
     - 10.8, and 5.4 over the memory pairs
   * - M8
     - horizontal
     - mesh
     - 2.0
     - 1.6
     - 10.8
   * - M9
     - vertical
     - mesh and block pins
     - 2.0
     - 1.6
     - 12.5

The rails connect to M5 through M2, and every pair of layers from M5 up is
connected. The via arrays between M6 and M7 and between M8 and M9 are given
a cut pitch of 0.078 and 0.114 um, because the default arrays break the
kit's cut spacing rules. M8 and M9 take the widest strap that the grid
generator accepts (2 um) at half the pitch of the first grid, 2.5 times its
conductance, because the first grid dropped more than the limit at the
north-east P memories. The memories draw most of the current, so each
memory pair has its own grid that halves the M7 pitch over it and reaches
the memories' M4 pins through M5.

Bump model
~~~~~~~~~~

Sign-off feeds each rail at the chip's bump pads, taken as 16 um pads at a
50 um pitch for each rail. The VDD array lies over the first pair of M9
straps, and the VSS array is offset from it by half a pitch in both
directions. Each pad is modelled as three feed points 6 um apart along the
M9 strap of its rail under it. On this die that gives 15 VDD pads (45
points) and 10 VSS pads (30 points). The points are generated from the
floorplan by ``make bumps`` and stand in the sign-off configuration.

IR budget
~~~~~~~~~

The static drop is limited to 2% of the supply on each rail, and is
assessed at TT (0.70 V) with the power of the workload, so the limit is
14.0 mV. The analysis adds the statement of work's macro power, 3 mW for
each 64x256 memory and 1.5 mW for each 64x64 memory (12 mW in all), to each
memory's own Liberty power (7.93 mW), so the memories count 19.93 mW of the
34.25 mW. The figures are from the sign-off of the present database
(runs/leaf_arrival_run.rst).

.. list-table:: Static IR drop at TT, 34.25 mW
   :header-rows: 1

   * - Rail
     - Limit
     - Worst drop
   * - VDD
     - 14.0 mV (2%)
     - 11.0 mV (1.57%)
   * - VSS
     - 14.0 mV (2%)
     - 12.8 mV (1.82%)

The drop is measured from the modelled bumps, so it is the block's own
share of the limit. The integration notes give the share that is left for
the chip.

Clock structure
---------------

clk_core enters at the southwest corner and reaches every register through
a placed trunk, a placed H-tree and regional taps. The launch and capture
paths of every crossing then share the clock path from the pin down to a
tap, and only the two cells and the leaf tree below the tap are their own
("Clock-Path Variation and Pessimism Removal", What the review looks for).

.. list-table:: Parts of the clock tree
   :header-rows: 1

   * - Part
     - Built as
   * - Trunk
     - north from the clk_core pin to the height of the core centre, then
       east to the centre, about 190 um; a BUFx12f at the pin and at most
       every 100 um, two in all (four, 50 um apart, on the signed-off
       database)
   * - H-tree
     - binary from the core centre, its levels alternating between x and y,
       over a grid of 4 x 4 regions of 58.4 x 36.5 um; 15 branch buffers
       (BUFx12f)
   * - Taps
     - a BUFx12f at the centre of each region; a region whose centre a
       macro covers is split at the macro's centre into a west and an east
       part, each with a tap at the free point nearest its loads; 20 taps
   * - First stage below a tap
     - clk_core: a core buffer (BUFx4f, BUFx8 or BUFx12f for up to 4, 8 or
       more loads); divided clocks: the region's clone of a divider gate
       (ICGx2, ICGx4 or ICGx8DC for the same load counts)
   * - Second stage
     - a functional clock gate or a leaf buffer, sized by its reach to the
       farthest load (up to 10 um, up to 25 um, beyond)
   * - Leaf trees
     - built by the tree builder inside one region, clusters of 16 sinks
       within 30 um, BUFx4, BUFx8 and BUFx12
   * - Routing
     - trunk and H-tree nets with a non-default rule of double spacing on
       M5 to M7 at the default width, routed on M6 (horizontal) and M7
       (vertical) from redrawn global-route guides; every other clock net
       on M4 to M7
   * - clk_fab
     - a tree of its own from the north-edge pin, behind the shift-mode
       clock mux; delay cells ahead of the mux bring its mean arrival to
       the clk_core mean

The buffers and gates of the tree are SLVT, and the delay cells that even
its leaves are not. The counts are those of the signed-off database of
commit ff2eaa7. The global router put the trunk and H-tree on M4 and M5
(about 20 ohm/um, 109 um of the trunk on M4), so their guides are redrawn
onto M6 and M7 (about 12 ohm/um). A width of 0.16 um there broke the layers'
rect-only rule, and double width on M5 and M6 had left violations at the
jogs of an H-tree net, so only the spacing is doubled. As an ECO on the
signed-off database, the M6 and M7 trunk with two stages brought clk_core
from 373.0 to 346.3 ps at SS (runs/clock_trunk.rst).

Every clock gate is cloned per region of its loads, so that each region's
registers hang below gates of their own region. A divider gate gets a clone
in every region that it reaches, and no functional gate hangs on a divider
gate of another region. A functional gate gets a clone where a region holds
8 loads or more (fewer loads go to the nearest clone) and on each side of a
covering macro, and a clone drives at most 12 clock gates. Every register is
therefore two cells below its tap:

* clk_core, free: tap, core buffer, core leaf buffer, leaf tree.
* clk_core, gated: tap, core buffer, functional gate, leaf tree.
* divided, free: tap, divider gate, divided leaf buffer, leaf tree.
* divided, gated: tap, divider gate, functional gate, leaf tree.

clk_d2 and clk_d4 are generated clocks on the outputs of their divider gates
and all their clones. After the tree, every leaf (the registers below one
second-stage cell) more than 20 ps from its clock's mean arrival at SS is
evened: a late leaf loses the root buffer of its leaf tree where that
brings it nearer, and an early leaf gets a delay cell. The crossing
evening then gives every early leaf of crossing registers a delay cell
that brings it within 20 ps of the clk_core mean at SS.

Insertion and skew budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion budget at SS (ps)
   :header-rows: 1

   * - Segment
     - clk_core
     - clk_d4
   * - Trunk, southwest pin to the core centre
     - 70
     - 70
   * - H-tree, centre to tap
     - 100
     - 100
   * - Divider gate
     -
     - 35
   * - Below the tap, functional gates and leaf tree
     - 130
     - 150
   * - At the registers
     - 300
     - 355
   * - Target
     - 350
     - 420

clk_d2 takes the same path as clk_d4 and has the same target. clk_fab has
a target of 350 ps. Skew within each domain is limited to 80 ps after
pessimism credit, on every clock.

The insertion delays match the neighbouring blocks, so they are targets
with a band, not ceilings. Every register on a port path lies at SS within
the band [target - 40 ps, target] of its clock, and no register of the
clock lies above the target.

.. list-table:: Insertion bands at SS (ps)
   :header-rows: 1

   * - Clock
     - Target
     - Band of the port registers
   * - clk_core, clk_fab
     - 350
     - 310 to 350
   * - clk_d2, clk_d4
     - 420
     - 380 to 420

The width of the band comes from the 80 ps skew limit. Two blocks built to
the same band stay within 40 ps of each other at the registers between
them, which leaves the other 40 ps of the limit for on-chip variation and
placement spread. The port budgets count from the register nearest the
mean arrival of all the registers of its clock (the SDC takes it as the
reference pin), not from the port registers, so a port register in its band
sits up to about 85 ps after that reference on a tree whose mean lies near
310 ps. The offset lies inside the block's window (Timing budgets): an
output loses it from its window, and an input with a minimum delay of zero
needs that much data delay more, which hold repair gives it. A tree that
comes out early is padded at the root of its port-register branches, and
the stage behind a padded port register moves with it where the skew limit
needs it. The padding is made on extracted wires by the ECO's band step,
because the tree stage's estimates read arrivals about 20 ps early.

The second stage of the clk_d4 reset synchronizer is a register on a port
path (``sched_ready`` is qualified by the clk_d4 reset) and lies outside the
rule. It launches the synchronous reset of every clk_d4 register, so it
stays at its clock's mean: in the band it would sit about 80 ps after the
earliest of them. A neighbour samples ``sched_ready`` against a 3764.71 ps
period, so its earlier launch costs setup margin that is there and adds
hold margin.

The port-register bands are not met. Padding them breaks the skew limit
where a padded register meets a register that cannot move with it: the
reset synchronizers, which stay at their clock's mean, and the clk_core
basis stage behind the transmit port registers, which may not pass 350 ps
(runs/port_bands.rst). The figures of the signed-off tree are in the table
under As built.

Crossing budget
~~~~~~~~~~~~~~~

With derates of 0.95 early and 1.05 late, the timer charges 10% of a clock
path's delay between launch and capture. The part of the path that launch
and capture share is credited back, and only 10% of the unshared part
remains ("Clock-Path Variation and Pessimism Removal", Worked example). The
budget for every crossing register pair is:

.. list-table:: Crossing budget at SS (ps)
   :header-rows: 1

   * - Part
     - Budget
   * - Difference of the two clocks' mean arrival at the crossing
       registers, after the crossing evening
     - 30
   * - Variation, 5% on each of two unshared paths of about 150 ps
     - 15
   * - Placement spread of the registers within their leaves
     - 15
   * - Total
     - 60
   * - Limit, skew after credit
     - 80

The credit is 10% of the shared path, the trunk, the H-tree and the tap.
The credits of 16.6 to 31.0 ps at SS in the table below correspond to about
170 to 310 ps of shared path.

As built
~~~~~~~~

This table holds the figures of the clock tree as built, each marked with
its run. "Signed off" is the clock report on the signed-off database of
commit ff2eaa7, every register pair examined
(runs/clock_report_signed_off.txt). "Present" is the clock report on the
database that ``make`` builds at this commit, the ECO loop of
runs/leaf_arrival_run.rst on the routed database of the run from the RTL
mends (runs/clock_report_leaf_arrivals.txt). "Trunk ECO" is the database of ff2eaa7 with
the trunk and H-tree on M6 and M7 and two trunk stages (runs/clock_trunk.rst).
"Fourth route" is the
clk_core path of register ``est_index[0]`` on the fourth route of the
H-tree (runs/clock_htree.rst, "Fourth route"). Skew figures are after
credit, setup side / hold side, in ps. The insertion delays per clock at SS and FF are in the integration notes
(Clock insertion as built).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - Trunk, port and four buffers
     - 80.7
     -
     - 70
     - Fourth route
   * - H-tree, four levels
     - 120.2
     -
     - 100
     - Fourth route
   * - Tap
     - 22.5
     -
     -
     - Fourth route
   * - Core buffer, functional gate, leaf tree (two levels) and last wire
     - 31.1 + 23.6 + 57.0 + 14.2
     -
     - 130
     - Fourth route
   * - clk_core insertion, max (mean)
     - 373.0 (333.7)
     - 252.7 (226.6)
     - 350
     - Signed off
   * - clk_core insertion, max (mean)
     - 346.3 (308.1)
     - 235.5 (210.2)
     - 350
     - Trunk ECO
   * - Skew within clk_core
     - -73.6 / 77.3
     - -47.2 / 47.7
     - 80
     - Signed off
   * - Skew within clk_d2
     - -27.1 / 40.4
     - -17.9 / 22.3
     - 80
     - Signed off
   * - Skew within clk_d4
     - -82.6 / 81.8
     - -51.7 / 53.1
     - 80
     - Signed off
   * - Skew within clk_fab
     - -7.6 / 7.5
     - -5.8 / 5.6
     - 80
     - Signed off
   * - Crossing clk_d2 to clk_core (credit)
     - 44.8 (31.0)
     - 27.7 (20.6)
     - 80
     - Signed off
   * - Crossing clk_core to clk_d2 (credit)
     - -44.1 (31.0)
     - -27.2 (20.6)
     - 80
     - Signed off
   * - Crossing clk_core to clk_d4 (credit)
     - -66.2 (16.6)
     - -42.3 (10.9)
     - 80
     - Signed off
   * - Crossing clk_d4 to clk_core (credit)
     - -65.6 (21.5)
     - -41.6 (14.5)
     - 80
     - Signed off
   * - No register above its clock's target
     - missed by clk_core
     -
     - target
     - Signed off
   * - Port registers in their band
     - ahb_ only; tx_, rx_, res_, sched_ below, sync_pulse 4 of 9 above
     -
     - band
     - Signed off
   * - clk_core insertion, max (mean)
     - 312.4 (295.9)
     - 209.8 (197.9)
     - 350
     - Present
   * - Skew within clk_core
     - -64.6 / 51.8
     - -41.9 / 34.3
     - 80
     - Present
   * - Skew within clk_d2
     - -23.5 / 30.8
     - -12.1 / 15.8
     - 80
     - Present
   * - Skew within clk_d4
     - -86.8 / 88.1
     - -66.9 / 60.9
     - 80
     - Present
   * - Skew within clk_fab
     - -7.8 / 6.6
     - -5.9 / 4.9
     - 80
     - Present
   * - Crossing clk_d2 to clk_core (credit)
     - 32.5 (26.6)
     - 23.2 (16.8)
     - 80
     - Present
   * - Crossing clk_core to clk_d2 (credit)
     - -33.7 (26.6)
     - -24.0 (16.8)
     - 80
     - Present
   * - Crossing clk_core to clk_d4 (credit)
     - 67.7 (19.2)
     - 43.9 (12.6)
     - 80
     - Present
   * - Crossing clk_d4 to clk_core (credit)
     - -61.6 (19.1)
     - -43.4 (12.5)
     - 80
     - Present
   * - Port registers in their band
     - ahb_ only; tx_, rx_, res_, sched_ below, sync_pulse 7 of 10 below
     -
     - band
     - Present

Every crossing figure of the signed-off database meets its limit; clk_core
insertion, skew within clk_d4 and the port bands miss. The present database
meets clk_core insertion, skew within clk_core and every crossing, and
misses skew within clk_d4 and the port bands. On the fourth route the
clk_core trunk and H-tree took 201 ps, where the plan gives them 170 ps.

Timing budgets
--------------

Each port budget is the delay outside the block, counted from the mean
clock arrival at the registers of its clock: the SDC takes the register
nearest the mean as the reference pin. The window is the time that the
block has between the port and its register: the clock period less the
budget and the setup uncertainty. It holds the path inside the block, the
register's setup time or clock-to-output delay, and the register's offset
from its clock's mean arrival.

.. list-table:: Port budgets and windows at SS (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Period
     - Budget
     - Setup uncertainty
     - Window
   * - ``sync_pulse`` in
     - clk_core
     - 941.18
     - 380
     - 30
     - 531.2
   * - ``scan_in`` in, ``scan_out`` out (func)
     - clk_core
     - 941.18
     - 400
     - 30
     - 511.2
   * - ``tx_data``, ``tx_valid`` in
     - clk_d2
     - 1882.35
     - 850
     - 50
     - 982.4
   * - ``rx_data``, ``rx_valid`` in
     - clk_d4
     - 3764.71
     - 1500
     - 90
     - 2174.7
   * - ``res_data``, ``res_valid`` out
     - clk_d4
     - 3764.71
     - 1880
     - 90
     - 1794.7
   * - ``sched_data``, ``sched_valid`` in, ``sched_ready`` out
     - clk_d4
     - 3764.71
     - 2070
     - 90
     - 1604.7
   * - ``ahb_*`` in and out
     - clk_fab
     - 5000
     - 2500
     - 150
     - 2350.0
   * - every port but the clocks and ``test_mode`` (shift)
     - clk_core
     - 10000
     - 4000
     - 30
     - 5970.0

The scheduler's ready output takes the budget of its input, because it
crosses the die on the same route. Every minimum delay is 0 and the hold
uncertainty is 10 ps on every clock, so at every corner each port path
must also be longer than 10 ps plus the register's hold time and its offset
above the mean. The budgets assume a BUFx4_ASAP7_75t_R driving each input and 4 fF on
each output. ``rst_n`` has no budget in func: it is bounded to 900 ps
without clock latency, because it reaches only the first stages of the
reset synchronizers.

Every mode is timed with derates of 0.95 early and 1.05 late on cell and
net delays. The memories have a typical view only, so their cell delays
take 0.90 early and 1.10 late, and their timing checks 1.10 late. Paths
into and out of the memories rest on that typical model, and their slack
is an estimate.
