Antigorite-SIC interface
========================

Register map
------------

Byte addresses on ``ahb_haddr[15:0]``. Bits 15:12 select the unit. Every
register is 32 bits wide and accessed as a word. Counters are 16-bit,
saturate at 65535, are cleared by ``rst_n`` and by any write, and read in
bits 15:0. RO registers answer a write with ERROR.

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
     - block identifier and version; served in the clk_fab domain
   * - 0x0004
     - CAPABILITY
     - RO
     - see content
     - [7:0] TAPS, [15:8] number of sets (64), [23:16] queue depth (2); served in the clk_fab domain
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
     - [3:0] FIFO occupancy, [8] numbering valid
   * - 0x2000
     - SCHED_STATUS
     - RO
     - 0
     - [1:0] queue level, [4] index valid, [31:16] current index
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
     - selection entry e = class * 16 + amp_state: [5:0] set A, [13:8] set B, [24:16] weight (0 to 256)
   * - 0x4000 + 64s + 4t
     - BANK[s][t]
     - RO
     - none
     - tap t of stored set s
   * - 0x5000 + 4t
     - STAGE[t]
     - RW
     - 0
     - staging buffer, tap t (0 to 15)
   * - 0x5040
     - BANK_COMMIT
     - RW
     - 0
     - a write of s (bits 5:0) writes the staging buffer to set s; reads the last set committed
   * - 0x6000 + 4t
     - ACTIVE[t]
     - RO
     - 0
     - active set, tap t (0 for t >= TAPS)
   * - 0x6040 + 4t
     - CORRECTION[t]
     - RO
     - 0
     - correction set, tap t (0 for t >= TAPS)
   * - 0x6080
     - BLEND_CONTROL
     - WO
     - 0
     - a write with [0] set clears the correction set; reads 0
   * - 0x6084
     - SWAP_COUNT
     - counter
     - 0
     - swaps done
   * - 0x6088
     - SWAP_MISSED
     - counter
     - 0
     - boundaries dropped because the shadow set was not ready
   * - 0x608C
     - LAST_SWAP
     - RO
     - 0
     - [15:0] index of the last swap
   * - 0x7000
     - RLS_CONTROL
     - RW
     - 0x61
     - [0] update enable, [7:4] forgetting shift L (3 to 10), [8] write 1 to restart P (reads 0)
   * - 0x7004
     - RLS_P_INIT
     - RW
     - 0x10000000
     - initial diagonal of P, Q8.24
   * - 0x7008
     - RLS_STATUS
     - RO
     - 0
     - [0] update running, [1] P initialisation running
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
     - [15:0] longest update in clk_d4 cycles since reset
   * - 0x7800 + 128i + 8j
     - P_I[i][j]
     - RO
     - none
     - real part of P entry (i, j)
   * - 0x7804 + 128i + 8j
     - P_Q[i][j]
     - RO
     - none
     - imaginary part of P entry (i, j)
