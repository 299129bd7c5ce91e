Antigorite-SIC interface
========================

Antigorite-SIC takes the predistorted transmit reference on its west edge,
takes the received samples and returns the residual on its east edge, and
receives symbol boundaries from the scheduler on its north edge. These ports
run on the divided clocks clk_d2 and clk_d4. Configuration and status are
reached through an AHB-Lite slave on clk_fab. Figures that depend on the tap
count are given for TAPS = 8, the value that the block is built with and
that ``CAPABILITY`` reports. The arithmetic of the kernel, the blend and the
RLS update is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget at SS
   * - ``clk_core``
     - in
     - 1
     - 1062.5 MHz, 100 MHz in shift
     - southwest corner
     - clock
   * - ``sync_pulse``
     - in
     - 1
     - clk_core
     - southwest corner
     - input 380 ps
   * - ``tx_data``, ``tx_valid``
     - in
     - 32, 1
     - clk_d2
     - west
     - input 850 ps
   * - ``rx_data``, ``rx_valid``
     - in
     - 32, 1
     - clk_d4
     - east
     - input 1500 ps
   * - ``res_data``, ``res_valid``
     - out
     - 32, 1
     - clk_d4
     - east
     - output 1880 ps
   * - ``sched_data``, ``sched_valid``
     - in
     - 32, 1
     - clk_d4
     - north, east end
     - input 2070 ps
   * - ``sched_ready``
     - out
     - 1
     - clk_d4
     - north, east end
     - output 2070 ps
   * - ``clk_fab``
     - in
     - 1
     - 200 MHz, asynchronous to clk_core
     - north, west half
     - clock
   * - ``ahb_hresetn``
     - in
     - 1
     - clk_fab
     - north, west half
     - input 2500 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - clk_fab
     - north, west half
     - input 2500 ps
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - clk_fab
     - north, west half
     - output 2500 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - none in func
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - none
   * - ``scan_en``
     - in
     - 1
     - static in func
     - south
     - none in func
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk_core
     - south
     - 400 ps in func

The transmit, receive, residual and scheduler ports are timed on the divided
clocks as they stand at the block boundary. If c is the clk_core rising edge
that samples ``sync_pulse`` high, clk_d2 rises on clk_core edges c + 2 + 2n
and clk_d4 on clk_core edges c + 4 + 4n. A sync pulse is ``sync_pulse`` high
for one clk_core cycle.

In ``shift`` mode (``test_mode`` = 1) all ports except the clocks and
``test_mode`` are timed against clk_core at 100 MHz with 4000 ps in and out.
In both modes the budgets assume a BUFx4_ASAP7_75t_R driving each input and
a 4 fF load on each output.

``res_data``, ``res_valid`` and ``ahb_hresp`` come straight from registers.
``sched_ready`` is its register gated by the clk_d4 reset, and
``ahb_hreadyout`` and ``ahb_hrdata`` pass one level of decode after theirs. In the RTL ``scan_out`` is tied low, because the chains
are stitched after placement.

Transmit reference
------------------

``tx_data`` carries one complex sample, I in bits 31:16 and Q in bits 15:0,
both Q1.15. A sample is taken at a clk_d2 rising edge at which ``tx_valid``
is high. The port has no back-pressure.

Samples are numbered modulo 2^16 from the restart point E0 (see Restart). The
first valid sample taken at or after E0, including one taken at E0 itself, is
transmit sample 0. Each later valid sample takes the next number, so gaps do
not change the numbering. Samples 2k and 2k + 1 form pair k, which gives
estimate k for receive sample k.

Samples are dropped without a number while ``rst_n`` holds the clk_d2 domain
in reset, and from the end of that reset until the next restart.

Receive and residual
--------------------

A receive sample is taken at a clk_d4 rising edge at which ``rx_valid`` is
high, in the same format as the transmit sample. A sample presented in clk_d4
cycle m is presented at ``res_data`` in cycle m + 2 with ``res_valid`` high.
The latency is fixed at 2 cycles, gaps included, and ``res_valid`` follows
``rx_valid`` with it. ``res_data`` holds its last value while ``res_valid`` is
low. Neither direction has back-pressure.

Receive samples are numbered from E0 in the same way as transmit samples.
Receive sample k takes estimate k if the estimate has reached the estimate
FIFO (8 entries) by the edge that takes the sample, and then leaves as
``(sat(rx_i - y_i, 16), sat(rx_q - y_q, 16))``. Otherwise, and for all
samples while ``RX_CONTROL[0]`` is 0, the sample leaves unmodified. Before the
first restart after ``rst_n`` the samples are not numbered, leave unmodified
and are not counted.

The offset of the two streams is counted from the clk_d4 cycle in which
transmit sample 2k + 1 is presented to the clk_d4 cycle in which receive
sample k is presented. The permitted offset is 5 to 8 cycles. Within it each
estimate is applied, and the transmit latency, counted from the same transmit
cycle to the cycle in which residual k is presented, stays at or under its
limit of 10 cycles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Outcome
   * - 5 to 8 clk_d4 cycles
     - The estimate is applied.
   * - under 5 cycles
     - The estimate can arrive after its sample. The sample then leaves
       unmodified and is counted in ``RX_MISSED``, and the estimate is
       discarded and counted in ``RX_STALE`` when a later receive sample
       passes.
   * - over 8 cycles
     - The estimate waits in the FIFO and is applied while the FIFO has room,
       but the transmit latency exceeds 10 cycles. An estimate that meets a
       full FIFO is dropped and counted in ``RX_DROPPED``, and its sample
       leaves unmodified and is counted in ``RX_MISSED``.

A lost, early or late estimate affects only the sample it belongs to.

Scheduler
---------

A message is taken at a clk_d4 rising edge at which ``sched_valid`` and
``sched_ready`` are both high. It is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - ``index``
     - boundary sample index S, the number of the first estimate of the new
       symbol
   * - 15:12
     - ``amp_state``
     - power amplifier state for the new symbol
   * - 11:0
     - ``window``
     - cyclic-prefix length W of the new symbol, in samples

``sched_ready`` is a register, gated by the clk_d4 reset. It is low while the clk_d4 domain is in reset
and until the clk_d4 edge after the first restart that follows ``rst_n``.
From then on its value in the cycle after an edge follows from the queue as
it stands after that edge. A message taken at the edge is not yet in the
queue, while one taken at the edge before and queued at this edge is.

.. list-table::
   :header-rows: 1

   * - Queue after the edge
     - Message taken at the edge
     - ``sched_ready``
   * - 2 messages
     - either
     - low
   * - 1 message
     - yes
     - low
   * - 1 message
     - no
     - high
   * - empty
     - either
     - high

A swap, miss or restart at an edge frees its queue places, for
``sched_ready`` and ``SCHED_STATUS[1:0]``, from the next edge.

A message is checked in the cycle after it is taken and holds its place in
the queue during that cycle. After a message is taken into a queue holding
one entry, ``sched_ready`` is therefore low for one cycle even if the message
is rejected. A message taken into an empty queue leaves ``sched_ready`` high,
so a second message can be taken at the next edge.

The current sample index i is the number of the next estimate to start. A
message taken at edge e is checked against i as it stood before any estimate
start sampled at e, so an estimate that starts at e counts as not yet
started. With LEAD = 64 the message is queued, and counted in
``SCHED_ACCEPTED``, when both of these hold:

* (S - i) mod 2^16 lies in [64, 2^15),
* if the queue still holds a message after any removal in the same cycle,
  (S - S_last) mod 2^16 lies in [64, 2^15), where S_last is the newest queued
  boundary.

Otherwise the message is rejected and counted in ``SCHED_REJECTED``. A queued
message is checked against the first rule again when it reaches the head of
the queue. The first check there uses the i of the event that made it head,
which is its arrival check or the swap, miss or rejection of the message
ahead (for a swap at the start of estimate S1, i = S1). Later checks use the
current i, until the blender claims the message, normally in the cycle after
it reaches the head. A message that fails at the head is removed and counted
in ``SCHED_REJECTED``.

The blender then takes entry ``class * 16 + amp_state`` of the selection
table, where class is the power class of the last latched symbol, reads sets
A and B from the bank and forms the shadow set. This takes up to about 40
clk_d4 cycles, including up to 18 cycles in which the class of the closing
symbol is computed, well inside the lead of 64 estimates.

The swap takes place at the clk_d4 edge at which estimate S starts. At that
edge the active set becomes ``sat(shadow + correction, 16)`` per tap and
component, the message leaves the queue, ``SWAP_COUNT`` counts the swap and
``LAST_SWAP`` takes S. Estimate S is the first made with the new set, so
residual S is the first cancelled with it. At the same edge the classifier
latches the statistics of the closing symbol and the RLS window of the new
symbol opens. The updates in the window, and the estimate at which each
coefficient change is applied, follow the schedule in the specification
(RLS engine). In what follows, update u takes the regressor snapshot of
estimate n_u and its change is applied at the start of estimate n_u + SPAN,
where SPAN is 96 at 8 taps.

If the shadow set is not ready when estimate S starts, the boundary is
missed. The message is removed and counted in ``SWAP_MISSED``, and the active
set is left unchanged. No RLS window opens, and the classifier statistics run
on into the next symbol.

Control port
------------

The slave implements AHB-Lite with 32-bit data and 16-bit addresses. A
transfer is taken at a clk_fab rising edge at which ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are high while the slave
shows ``ahb_hreadyout`` high. IDLE and BUSY transfers get a zero-wait OKAY.
Burst transfers are handled as single word transfers, and ``ahb_hwdata`` is
taken in the data phase. ``ahb_hrdata`` is valid in the last cycle of an OKAY
read. Reads have no side effects.

``ID`` and ``CAPABILITY`` are served in the clk_fab domain with no wait state.
All other registers are in the clk_d4 domain and are reached through a request
and acknowledge handshake, with ``ahb_hreadyout`` low until the access
completes.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states (clk_fab cycles)
   * - ``ID``, ``CAPABILITY``
     - 0
   * - registers of the receive, scheduler, blender and RLS units other
       than ``P_I`` and ``P_Q``, ``STAGE``, ``BANK_COMMIT``
     - 8 to 9
   * - classifier registers
     - 9 to 10
   * - ``BANK`` reads, ``P_I`` and ``P_Q`` reads
     - 10 to 11
   * - ERROR answered by a unit
     - one more than an OKAY to a register of that unit other than ``BANK``,
       ``P_I`` and ``P_Q``

Some accesses wait longer. Each clk_d4 cycle of extra wait adds about 0.75
clk_fab cycles.

* A classifier access waits while the class of a closing symbol is computed,
  which is up to 18 clk_d4 cycles after a swap.
* A ``BANK`` read or a ``BANK_COMMIT`` write waits up to 1 clk_d4 cycle for a
  blender read.
* A ``P_I`` or ``P_Q`` read waits for an update in progress and for a P
  initialisation requested or running, then takes 3 clk_d4 cycles. The wait
  is at most one update plus one initialisation (TAPS * TAPS / 4 cycles).
* A write to ``RLS_P_INIT`` waits while a P initialisation is requested or
  running.
* A clk_d4 access whose address phase comes at, or one clk_fab cycle after,
  the completion of another can take up to 2 more wait states, because its
  request waits until the previous acknowledge has cleared.
* The first clk_d4 access after ``ahb_hresetn`` takes longer (see Resets).

A transfer gets an ERROR response, and is not made, in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Answered
   * - ``ahb_hsize`` other than 2 (word)
     - at once
   * - ``ahb_haddr[1:0]`` not 0
     - at once
   * - ``ahb_haddr[15]`` = 1
     - at once
   * - address in 0x0000 to 0x0FFF other than ``ID`` and ``CAPABILITY``, or
       a write to either
     - at once
   * - address not in the register map, a write to an RO register, a
       ``P_I`` or ``P_Q`` address with i or j at or above TAPS
     - by the unit
   * - clk_d4 domain in reset, or the request already up when that reset
       ends
     - by the handshake

ERROR is the two-cycle response, ``ahb_hreadyout`` low with ``ahb_hresp``
high and then both high. An OKAY response means that the access was made.

Register map
------------

Addresses are byte addresses on ``ahb_haddr[15:0]``, and bits 15:12 select
the unit.
Registers are 32 bits wide. Bits that the table does not name read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x53494301
     - block identifier and version
   * - 0x0004
     - CAPABILITY
     - RO
     - 0x00024008
     - [7:0] TAPS, [15:8] number of sets (64), [23:16] queue depth (2)
   * - 0x1000
     - RX_CONTROL
     - RW
     - 0x1
     - [0] cancellation enable
   * - 0x1004
     - RX_MISSED
     - counter
     - 0
     - receive samples that left without their estimate
   * - 0x1008
     - RX_DROPPED
     - counter
     - 0
     - estimates dropped because the FIFO was full
   * - 0x100C
     - RX_STALE
     - counter
     - 0
     - estimates discarded unused because their sample had passed
   * - 0x1010
     - RX_STATUS
     - RO
     - 0
     - [3:0] FIFO occupancy (0 to 8), [8] numbering valid
   * - 0x2000
     - SCHED_STATUS
     - RO
     - 0
     - [1:0] queue level (queued messages, not one in its check cycle), [4]
       index valid, [31:16] current index i
   * - 0x2004
     - SCHED_ACCEPTED
     - counter
     - 0
     - messages queued
   * - 0x2008
     - SCHED_REJECTED
     - counter
     - 0
     - messages rejected on arrival or at the head
   * - 0x3000
     - CLASS_T1
     - RW
     - 0x0400
     - [15:0] first mean-power threshold (p16 units)
   * - 0x3004
     - CLASS_T2
     - RW
     - 0x1000
     - [15:0] second threshold
   * - 0x3008
     - CLASS_T3
     - RW
     - 0x4000
     - [15:0] third threshold
   * - 0x300C
     - CLASS_STATUS
     - RO
     - 0
     - [1:0] class of the last latched symbol, [4] a symbol has been latched
   * - 0x3010
     - STAT_MEAN
     - RO
     - 0
     - [15:0] mean p16 of the last latched symbol
   * - 0x3014
     - STAT_PEAK
     - RO
     - 0
     - [15:0] peak p16 of the last latched symbol
   * - 0x3018
     - STAT_COUNT
     - RO
     - 0
     - [15:0] samples in the last latched symbol (saturating)
   * - 0x3040 + 4b
     - HIST[b]
     - RO
     - 0
     - [15:0] histogram bin b (0 to 15) of the last latched symbol
   * - 0x3100 + 4e
     - TABLE[e]
     - RW
     - 0
     - selection entry e = class * 16 + amp_state (0 to 63), with [5:0] set
       A, [13:8] set B and [24:16] weight (0 to 256)
   * - 0x4000 + 64s + 4t
     - BANK[s][t]
     - RO
     - not reset
     - tap t (0 to 15) of stored set s (0 to 63)
   * - 0x5000 + 4t
     - STAGE[t]
     - RW
     - 0
     - staging buffer, tap t (0 to 15)
   * - 0x5040
     - BANK_COMMIT
     - RW
     - 0
     - a write of s in [5:0] writes the staging buffer to set s, and a read
       returns the last set committed
   * - 0x6000 + 4t
     - ACTIVE[t]
     - RO
     - 0
     - active set, tap t (0 to 15, reads 0 for t at or above TAPS)
   * - 0x6040 + 4t
     - CORRECTION[t]
     - RO
     - 0
     - correction set, tap t (0 to 15, reads 0 for t at or above TAPS)
   * - 0x6080
     - BLEND_CONTROL
     - WO
     - 0
     - a write with [0] set clears the correction set, and a read returns 0
   * - 0x6084
     - SWAP_COUNT
     - counter
     - 0
     - swaps made
   * - 0x6088
     - SWAP_MISSED
     - counter
     - 0
     - boundaries dropped because the shadow set was not ready
   * - 0x608C
     - LAST_SWAP
     - RO
     - 0
     - [15:0] index S of the last swap
   * - 0x7000
     - RLS_CONTROL
     - RW
     - 0x61
     - [0] update enable, [7:4] forgetting shift L (3 to 10), [8] a write of 1
       restarts P and reads 0
   * - 0x7004
     - RLS_P_INIT
     - RW
     - 0x10000000
     - initial diagonal of P, Q8.24
   * - 0x7008
     - RLS_STATUS
     - RO
     - 0x2
     - [0] update running, [1] P initialisation requested or running
   * - 0x700C
     - RLS_UPDATES
     - counter
     - 0
     - updates completed
   * - 0x7010
     - RLS_DROPPED
     - counter
     - 0
     - coefficient changes dropped
   * - 0x7014
     - RLS_MAX_CYCLES
     - RO
     - 0
     - [8:0] longest update in clk_d4 cycles since reset
   * - 0x7800 + 128i + 8j
     - P_I[i][j]
     - RO
     - see below
     - real part of P entry (i, j), i and j below TAPS
   * - 0x7804 + 128i + 8j
     - P_Q[i][j]
     - RO
     - see below
     - imaginary part of P entry (i, j), i and j below TAPS

The access types behave as follows.

* A counter is 16 bits wide and is read in bits 15:0. It saturates at 65535
  and is cleared by ``rst_n`` and by a write of any value.
* A write to an RO register gets an ERROR response and changes nothing. The
  WO register ``BLEND_CONTROL`` reads 0 with an OKAY response.
* A write to ``RLS_CONTROL`` stores L clamped to 3 to 10, so that a written 0
  reads back as 3 and a written 15 as 10. A write with bit 8 set also writes
  bits 0 and 7:4.
* A write to ``TABLE[e]`` with a weight above 256 (bit 24 set) stores 256.
* A ``BANK_COMMIT`` write writes all 16 staged taps to both SRAMs at address
  s in one clk_d4 cycle and leaves the staging buffer unchanged. Taps at or
  above TAPS are stored as written and not used. A set not committed
  since power-up reads unknown data.
* ``ACTIVE[t]`` and ``CORRECTION[t]`` return the tap as it stood at one clk_d4
  edge. Each tap is a separate access, so a read of all taps is not a
  snapshot and can mix taps from before and after a swap or a change.
* A ``P_I`` or ``P_Q`` read waits until the RLS engine is idle and returns the
  entry as the last P update or initialisation left it. After an
  initialisation the real diagonal holds ``RLS_P_INIT`` and all other parts
  are 0.
* ``SCHED_STATUS[31:16]`` is the number of the next estimate to start, and
  ``SCHED_STATUS[4]`` is high from the clk_d4 edge after a restart until the
  next ``rst_n``.

Counters and status
-------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Counts or shows
   * - ``RX_MISSED``
     - numbered receive samples that found no estimate, whether or not
       cancellation is enabled
   * - ``RX_DROPPED``
     - estimates that arrived at a FIFO holding 8 entries
   * - ``RX_STALE``
     - estimates discarded unused when a receive sample with a higher number
       (modulo 2^16, within 2^15) passes, including one that arrives after its
       sample. It can step by more than 1 at one edge.
   * - ``SCHED_ACCEPTED``
     - messages queued on arrival
   * - ``SCHED_REJECTED``
     - messages rejected on arrival plus messages rejected at the head. It can
       step by 2 at one edge.
   * - ``SWAP_COUNT``
     - swaps made
   * - ``SWAP_MISSED``
     - boundaries missed because the shadow set was not ready
   * - ``RLS_UPDATES``
     - P updates completed, whether or not their coefficient change was
       applied
   * - ``RLS_DROPPED``
     - coefficient changes dropped, counted when the update ends or when a
       delivered change is lost before its estimate starts. It can step by 2
       at one edge.
   * - ``RX_STATUS``
     - FIFO occupancy and whether receive numbering is valid
   * - ``SCHED_STATUS``
     - queue level, index valid and the current index
   * - ``CLASS_STATUS``, ``STAT_MEAN``, ``STAT_PEAK``, ``STAT_COUNT``,
       ``HIST[b]``
     - statistics of the last latched symbol. ``STAT_MEAN`` is
       floor(sum / count), 0 for an empty symbol. The count stops at 65535,
       the sum takes only the samples counted, and each bin saturates at 65535.
       The peak takes every sample.
   * - ``LAST_SWAP``
     - index S of the last swap
   * - ``RLS_STATUS``
     - update running (from the start of the update, after any wait for a P
       initialisation, to its end) and P initialisation requested or running
   * - ``RLS_MAX_CYCLES``
     - longest update since ``rst_n``, in clk_d4 cycles from the start of the
       update (after any wait for a P initialisation) to its end

The change of update u is dropped, and counted when the update ends, in
these cases:

* a swap at an estimate in (n_u, n_u + SPAN], or a restart, comes before the
  update ends,
* the residual of receive sample n_u has not arrived by the end of the P pass,
* the update ends more than SPAN - 8 clk_d4 cycles (88 at 8 taps) after its
  regressor snapshot.

A residual from a sample that missed its estimate, or from any sample while
cancellation is disabled, does not count as arrived. A change that has been
delivered is dropped, and counted at once, when a swap at an estimate in
(n_u, n_u + SPAN] or a restart comes before estimate n_u + SPAN starts.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Swap and coefficient change due at the same estimate start
     - The swap is made. The change is dropped and counted in
       ``RLS_DROPPED``, and the correction set is not changed.
   * - Swap at an estimate in (n_u, n_u + SPAN], at any stage of update u
       (snapshot requested or taken, waiting for a P initialisation, starting,
       running, or its change waiting)
     - The P update completes. The change is dropped and counted.
   * - Swap and a snapshot requested for an estimate at or after the swap
     - The request is cancelled, and no update starts or is counted.
   * - ``ACTIVE[t]`` or ``CORRECTION[t]`` read and a swap or change at the
       edge that samples the read
     - The read returns the tap as it was before that edge.
   * - ``BLEND_CONTROL`` clear and a swap at the same edge
     - The swap adds the old correction set, and the correction set ends
       at 0.
   * - ``BLEND_CONTROL`` clear and a coefficient change at the same edge
     - The change reaches the active set, and the correction set ends at 0.
   * - Removal of the head (swap, miss or rejection) and the check of a new
       message in one cycle
     - The new message is checked against the queue after the removal.
   * - Message taken and estimate start sampled at the same edge
     - The estimate counts as not yet started.
   * - Estimate k and receive sample k at the same clk_d4 edge
     - The estimate is written first and is used by that sample.
   * - Estimate arriving at a full FIFO
     - The estimate is dropped and counted in ``RX_DROPPED``, even when a
       receive sample at the same edge frees an entry.
   * - Shadow set not ready at the start of estimate S
     - The boundary is dropped and counted in ``SWAP_MISSED``, and the active
       set is unchanged.
   * - Counter write and counted event at the same edge
     - The write wins and the event is lost.
   * - ``BANK`` read or ``BANK_COMMIT`` write and a blender read
     - The blender goes first, and the bus access waits at most 1 clk_d4
       cycle.
   * - ``BANK_COMMIT`` of set s and a blender read of set s
     - The blend sees set s whole, old or new, never a mix. It sees the old
       set if its read completes (``blend_read_done``) no later than the
       commit (``cfg_done``), and the new set otherwise. A read and a commit
       requested in the same cycle give the old set. A blend whose boundary is
       claimed after the commit has completed on the bus uses the new set.
   * - Classifier register access and a selection
     - A selection is not answered in the cycle after the access is
       claimed, which delays it by at most 1 clk_d4 cycle.
   * - ``TABLE`` write and a selection
     - A selection answered after the write's ``cfg_done`` uses the new
       entry, and one answered before it uses the old entry. A boundary
       claimed after the write has completed on the bus uses the new entry.
   * - ``CLASS_T1`` to ``CLASS_T3`` write and the class computation at a swap
     - They do not overlap. A write completed on the bus before a swap is used
       for the class computed at that swap.
   * - ``P_I`` or ``P_Q`` read and an RLS update or P initialisation
     - The read waits until the engine is idle and sees the P that the update
       or initialisation left. A read that finds the engine idle goes first
       and delays a pending update by at most 3 clk_d4 cycles.
   * - ``RLS_P_INIT`` write and a P initialisation
     - The write waits until the initialisation ends, so an initialisation
       uses one value throughout.
   * - Restart and an update in progress
     - The P update completes, its change is dropped and counted, and the
       window ends (see Restart).
   * - Restart command (``RLS_CONTROL[8]``) and an update in progress
     - The update completes and its change is delivered. P is then
       initialised, and no update starts before that ends.
   * - Update enable cleared and an update in progress
     - The update completes and its change is delivered. No further update
       starts. Setting the enable again acts from the next swap.
   * - Two AHB transfers back to back (pipelined)
     - The address phase of the second is taken at the edge that completes
       the data phase of the first.
   * - Restart and the samples, estimates, messages and boundary at E0
     - See Restart.

Restart
-------

A sync pulse outside reset restarts the block at E0, the first clk_d4 edge at
or after c + 4 at which the divider phase agrees with the pulse. In phase,
E0 = c + 4. A sync pulse that finds the divider out of phase stretches one
divided cycle by up to three clk_core cycles and does not shorten one. A
domain in reset ignores the restart. The restart acts as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - At E0
   * - Transmit input
     - A valid sample taken at E0 is transmit sample 0, and numbering starts
       afresh.
   * - Kernel
     - Estimates in flight are discarded and the basis delay line is
       cleared, so the basis terms of samples before sample 0 are zero. The
       sample index is set to 0 and marked valid.
   * - Receive path
     - A valid sample taken at E0 is receive sample 0. The FIFO is emptied
       without counting, and an estimate arriving at E0 is discarded
       uncounted. Sample 0 taken at E0 itself finds no estimate and is counted
       in ``RX_MISSED``.
   * - Scheduler
     - The queue is emptied without counting, and a message already queued
       stays counted in ``SCHED_ACCEPTED``. A message in its check cycle at E0
       (taken at the edge before) is counted as its check decides, then
       discarded. A message taken at E0 is checked against index 0.
   * - Blender
     - A claimed boundary and its preparation are cancelled.
   * - Classifier
     - The running statistics are cleared, and the pair started at E0 is not
       counted. The latched statistics stay.
   * - RLS engine
     - The window ends. A requested snapshot not yet taken is cancelled. An
       update in progress, or one whose snapshot is already taken, completes
       its P update, and its change is dropped and counted. A change waiting
       for its estimate is dropped and counted.

An estimate start sampled at E0 belongs to the old numbering and is not
acted on, so no swap, coefficient change or regressor snapshot is made at it.
A message due there goes with the emptied queue, uncounted, and a change due
there is dropped and counted in ``RLS_DROPPED`` as a waiting change.

The active, correction and stored sets, P, the table, the thresholds and the
other configuration registers are left unchanged, and so are the counters
apart from the counts above.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` enters clk_core, clk_d2 and clk_d4 through two-flop synchronizers.
The registers of each domain take their reset values from the third edge of
its clock after ``rst_n`` falls, and leave reset at the third edge after it
rises. The divider phase counter keeps running, and a sync pulse during reset
loads its phase. The reset sequence is in the integration notes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cleared
     - Kept
   * - Transmit input, basis generator, kernel
     - pipelines, delay line, numbering, index valid
     - nothing
   * - Receive path
     - FIFO, numbering, counters, ``RX_CONTROL`` to 0x1
     - nothing
   * - Scheduler
     - queue, index valid, counters
     - nothing
   * - Classifier
     - thresholds to their reset values, table to 0, running and latched
       statistics, class
     - nothing
   * - Kernel bank
     - staging buffer, ``BANK_COMMIT``
     - the stored sets in the SRAMs
   * - Blender
     - active, correction and shadow sets, preparation, counters,
       ``LAST_SWAP``
     - nothing
   * - RLS engine
     - configuration to reset values, update and pending change, counters,
       ``RLS_MAX_CYCLES``
     - nothing (P is re-initialised)
   * - Control port
     - nothing, but clk_d4 accesses answer ERROR
     - the clk_fab half

After the clk_d4 domain leaves reset, P is set to ``RLS_P_INIT`` times the
identity, which takes TAPS * TAPS / 4 clk_d4 cycles (16 at 8 taps), and
``RLS_STATUS[1]`` is high meanwhile. A commit answered OKAY has been written
to the SRAMs, even when ``rst_n`` falls during the access.

At the ports, ``rst_n`` has these effects.

* ``res_valid`` is low, and receive samples taken while the clk_d4 domain is
  in reset are dropped without a residual.
* ``sched_ready`` is low from the clk_d4 edge at which the synchronized
  reset asserts, so no message is taken while the domain is in reset.
* Transmit samples are dropped.
* ``ID`` and ``CAPABILITY`` answer OKAY. Any other access answers ERROR while
  the clk_d4 domain is in reset, and so does an access whose request is up
  when that reset ends. The first access after the end of the reset answers
  ERROR or OKAY depending on where its request meets the release. An access
  whose unit has answered before the reset acts completes with OKAY.

After the reset, and until the next sync pulse restarts the block, transmit
samples are dropped and no estimate starts. Receive samples leave unmodified
and uncounted, with ``res_valid`` following ``rx_valid``. ``sched_ready`` and
``SCHED_STATUS[4]`` stay low. The restart then numbers both streams from E0,
and ``sched_ready`` rises at the clk_d4 edge after E0.

``ahb_hresetn`` alone
~~~~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` is sampled on clk_fab and must be low for at least one
clk_fab edge. The clk_fab half of the slave resets at the first clk_fab edge
that samples it low. It then shows ``ahb_hreadyout`` high and ``ahb_hresp``
low, and a transfer in flight gets no response. The clk_d4 half of the
handshake is reset by a synchronized copy of ``ahb_hresetn``, from 2 to 3
clk_d4 cycles after it falls until 2 to 3 clk_d4 cycles after it rises. An
access in progress in a unit is cut off. A write in flight is then made whole
or not at all, and reads have no side effects. Apart from such a write, no
register of the clk_d4 units is changed, and streams, swaps and updates go
on.

A transfer whose address phase is sampled at the first clk_fab edge after
the release is taken. Its request goes up at the eighth clk_fab edge after
the release instead of the second, so that the clk_d4 half has restarted
first, and the access completes 6 clk_fab cycles later than usual. A later
address phase loses less. ``ID`` and ``CAPABILITY`` answer at once with no
wait state.
