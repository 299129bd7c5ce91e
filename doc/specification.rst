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
  clocks run with a known phase before reset ends.
* Outside reset, a counter already in phase is left alone. A counter out of
  phase runs on to phase 0 and waits there until the reference phase
  reaches 0. A divided cycle then grows by up to three core cycles and never
  shrinks.
* The phase counter has no reset and keeps counting through ``rst_n``, so
  the divided-clock logic sees edges while its synchronous reset is applied.

The restart point E0 is the first clk_d4 edge, at or after c + 4, at which
the counter is in phase. In phase, E0 = c + 4. ``sic_clkgen`` raises
``restart`` for the one core cycle before E0, so every domain samples it at
exactly one edge, E0. A restart is ignored by a domain in reset. A restart:

* numbers transmit and receive samples afresh (below),
* clears the basis delay line of the kernel,
* sets the sample index to 0 and marks it valid,
* clears the classifier's running statistics (the latched ones stay),
* empties the scheduler queue and cancels any prepared swap,
* cancels a pending RLS coefficient write and the rest of the current
  window (a P update in progress completes),
* leaves the active, correction and stored sets, the table and all
  configuration unchanged.

An estimate start, swap or coefficient change sampled at E0 itself belongs
to the old numbering and is not acted on. A receive sample captured at E0 is
sample 0 and, having no estimate yet, counts as missed. A message taken at
E0 is checked against index 0 with an empty queue, and a queued message
discarded by the restart stays counted as accepted.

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

Update u takes the regressor of estimate n_u and the residual of receive
sample n_u, updates P, and applies the coefficient change to the active and
correction sets at the start of estimate n_u + SPAN. A swap at an estimate
in (n_u, n_u + SPAN], a restart, or a residual that has not arrived by the
end of the P update drops the coefficient change, which is counted. So does
an update that would finish more than SPAN - 8 clk_d4 cycles after its
regressor was captured, which keeps every change ahead of estimate
n_u + SPAN. Only a residual from which
its estimate was subtracted is used, so a receive sample that missed its
estimate, or any sample while cancellation is disabled, also drops the
change. P is always updated, because
it does not depend on the coefficients. A swap ends the schedule of the
previous boundary, so none of its updates at or after the swap starts. An
update is not started either when the previous one started fewer than SPAN
estimates before it. With updates disabled in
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

``round`` of a complex value rounds each component.

The last step lets P leak toward P_INIT times the identity instead of
dividing it by lambda. Plain division by lambda winds P up in the weakly
excited directions (the third- and fifth-order taps) until entries saturate,
and the rounding asymmetry of k and v grows with it. With the leak, P stays bounded
by P_INIT on the diagonal: the model's long-run test holds 1,500 updates on
an OFDM reference at L = 3 and 6 without saturation, and fails with plain
division by lambda. The reciprocal is a
restoring division, one quotient bit per cycle. Every update of P reads the
P written by the one before.

P is set to P_INIT times the identity after reset and on a restart command
(``RLS_CONTROL``), which takes TAPS * TAPS / 4 clk_d4 cycles. No update
starts before that finishes. The longest update, in clk_d4 cycles from the
capture of the regressor to the last P write with the coefficient change
ready, is kept in ``RLS_MAX_CYCLES``; it must be at most 200 * TAPS^2 / 144.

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
reset. ``ahb_hresetn`` is the AHB bus reset: the slave uses it directly, and
a synchronized copy resets the clk_d4 half of the handshake, so both halves
restart together. The interface document states what each reset alone does.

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
