#!/usr/bin/env python3
"""Write the testbench case files under tests/cases/ from the reference model.

Usage: tests/gen_cases.py [run ...]   (default: every run)
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import sic_model as model  # noqa: E402
from model import sic_signal as signal  # noqa: E402

TAPS = 8
SPAN = model.SPAN[TAPS]
MAGIC = 0x51C0CA5E
RATE_STEP = 49152
RATE_MODULUS = 53125
RX_LATENCY = 2
INDEX_MODULUS = 1 << 16
UPDATE_LIMIT = 200 * TAPS * TAPS // 144
P_INIT_CYCLES = TAPS * TAPS // 4

# clk_d4 cycles allowed for one bus access when timed operations are planned
ACCESS_D4 = 24
ACCESS_FAB = 4

# clk_d4 edges after its planned cycle at which a control-port write reaches
# its unit: two clk_fab edges to raise the request, the two-flop synchronizer,
# then the decode and access stages of the configuration bus
WRITE_REACH = (6, 10)

# script operations and flags as tb/sic_tb.v reads them
OP_END, OP_WRITE, OP_READ, OP_MASK, OP_RSTN, OP_SYNC, OP_STREAMS, OP_ABORT = range(8)
F_ERROR, F_EITHER, F_ON_TIME, F_RANGE, F_UPDATES, F_TAPS, F_SIZE = (1 << n for n in range(7))

# run flags
LATENCY_FIGURES, RATE_FIGURES, TEST_MODE = (1 << n for n in range(3))

# clk_d4 period, and the clk_core period at which design.json runs test mode
D4_PERIOD_NS = 3.765
SHIFT_PERIOD_NS = 10.0

# register map
ID = 0x0000
CAPABILITY = 0x0004
RX_CONTROL = 0x1000
RX_MISSED = 0x1004
RX_DROPPED = 0x1008
RX_STALE = 0x100C
RX_STATUS = 0x1010
SCHED_STATUS = 0x2000
SCHED_ACCEPTED = 0x2004
SCHED_REJECTED = 0x2008
CLASS_T = (0x3000, 0x3004, 0x3008)
CLASS_STATUS = 0x300C
STAT_MEAN = 0x3010
STAT_PEAK = 0x3014
STAT_COUNT = 0x3018
HIST = 0x3040
TABLE = 0x3100
BANK = 0x4000
STAGE = 0x5000
BANK_COMMIT = 0x5040
ACTIVE = 0x6000
CORRECTION = 0x6040
BLEND_CONTROL = 0x6080
SWAP_COUNT = 0x6084
SWAP_MISSED = 0x6088
LAST_SWAP = 0x608C
RLS_CONTROL = 0x7000
RLS_P_INIT = 0x7004
RLS_STATUS = 0x7008
RLS_UPDATES = 0x700C
RLS_DROPPED = 0x7010
RLS_MAX_CYCLES = 0x7014
P_BASE = 0x7800

ID_VALUE = 0x53494301
CAPABILITY_VALUE = TAPS | (64 << 8) | (2 << 16)
FAB_REGISTERS = (ID, CAPABILITY)
COUNTERS = (RX_MISSED, RX_DROPPED, RX_STALE, SCHED_ACCEPTED, SCHED_REJECTED, SWAP_COUNT,
            SWAP_MISSED, RLS_UPDATES, RLS_DROPPED)
STATUS = ([RX_MISSED, RX_DROPPED, RX_STALE, RX_STATUS, SCHED_STATUS, CLASS_STATUS, STAT_MEAN, STAT_PEAK, STAT_COUNT]
          + [HIST + 4 * b for b in range(16)]
          + [SWAP_COUNT, SWAP_MISSED, LAST_SWAP, SCHED_ACCEPTED, SCHED_REJECTED,
             RLS_STATUS, RLS_UPDATES, RLS_DROPPED])
SETS_READ = [ACTIVE + 4 * t for t in range(16)] + [CORRECTION + 4 * t for t in range(16)]


def word(c):
    return model.pack(c)


def p_address(i, j, part):
    return P_BASE + 128 * i + 8 * j + 4 * part


def accumulator(count, phase):
    """Valid flags at 491.52/531.25 of the stream clock: valid when the accumulator wraps."""
    flags = []
    for _ in range(count):
        phase += RATE_STEP
        if phase >= RATE_MODULUS:
            phase -= RATE_MODULUS
            flags.append(True)
        else:
            flags.append(False)
    return flags


class Ambiguous(Exception):
    pass


class Registers:
    """Control-port view of the configuration registers."""

    def __init__(self, bank=None):
        self.cancel = 1
        self.thresholds = [0x0400, 0x1000, 0x4000]
        self.table = [0] * 64
        self.bank = bank if bank is not None else {}
        self.staging = [0] * 16
        self.committed = 0
        self.rls_control = 0x61
        self.p_init = 0x10000000


class State:
    """Model state after one numbering epoch, or the state of a fresh reset."""

    def __init__(self, canceller, index, queue_level, fifo):
        counters = canceller.counters
        self.counts = {
            RX_MISSED: counters.rx_missed,
            SCHED_ACCEPTED: counters.sched_accepted,
            SCHED_REJECTED: counters.sched_rejected,
            SWAP_COUNT: counters.swap_count,
            SWAP_MISSED: counters.swap_missed,
            RLS_UPDATES: counters.rls_updates,
            RLS_DROPPED: counters.rls_dropped,
            RX_DROPPED: 0,
            RX_STALE: 0,
        }
        self.active = list(canceller.active)
        self.correction = list(canceller.correction)
        self.p = [list(row) for row in canceller.p]
        self.latched = canceller.classifier.latched
        self.index = index
        self.queue_level = queue_level
        self.fifo = fifo
        self.last_swap = None
        self.valid = index is not None


class Case:
    def __init__(self, name, seed, cycles, flags=LATENCY_FIGURES, tx_rms=8000.0, noise=4.0):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.cycles = cycles
        self.flags = flags
        # in test mode a cycle is one clk_core cycle, and rst_n acts at the
        # next edge because the reset synchronizers are bypassed
        self.test_mode = bool(flags & TEST_MODE)
        self.reset_delay = 1 if self.test_mode else 3
        self.tx_rms = tx_rms
        self.noise = noise
        self.tx_valid = [False] * (2 * cycles)
        self.rx_valid = [False] * cycles
        self.tx_value = [None] * (2 * cycles)
        self.rx_value = [None] * cycles
        self.tx_scale = {}
        self.tx_spikes = {}
        self.rx_spikes = {}
        self.ops = []
        self.messages = []
        self.syncs = []
        self.resets = []
        self.changes = []
        self.clears = []
        self.fill = None
        self.rate = (0, 0)
        self.clock = None
        self.view = Registers()
        self.true = None
        self.alternative = None
        self.loose = {}
        self.planned = -1
        self.p_restarts = {}
        self.checks = []

    # script

    def op(self, code, flags=0, when=None, a=0, b=0, c=0, epoch=0, expect=None):
        if when is not None:
            if self.clock is not None and when < self.clock:
                raise Ambiguous("%s: operation %d planned for cycle %d, after the script reaches %d"
                                % (self.name, len(self.ops), when, self.clock))
            self.clock = when
            self.planned = when
        entry = [code, flags, epoch, when, a, b, c, expect, self.clock]
        self.ops.append(entry)
        return entry

    def spend(self, address, count=1):
        if self.clock is not None:
            self.clock += count * (ACCESS_FAB if address in FAB_REGISTERS else ACCESS_D4)

    def write(self, address, data, when=None, error=False, size=None, on_time=False):
        flags = (F_ERROR if error else 0) | (F_ON_TIME if on_time else 0)
        if size is not None:
            flags |= F_SIZE
        self.op(OP_WRITE, flags, when, address, data & 0xFFFFFFFF, 2 if size is None else size)
        self.spend(address)
        if not error:
            self.track(address, data, when if on_time else None)

    def read(self, address, expect=None, when=None, mask=None, error=False, either=False,
             epoch=0, bounds=None, extra=0, size=None, on_time=False):
        if when is not None and self.clock is not None and when >= self.clock:
            self.clock = when
        if mask is not None:
            self.op(OP_MASK, 0, when, mask)
            when = None
        flags = (F_ERROR if error else 0) | (F_EITHER if either else 0) | extra
        if on_time:
            flags |= F_ON_TIME
        if bounds is not None:
            flags |= F_RANGE
        if size is not None:
            flags |= F_SIZE
        if expect is None and bounds is None and not error:
            expect = self.static(address)
        entry = self.op(OP_READ, flags, when, address, 0, 0 if size is None else size, epoch)
        if bounds is not None:
            entry[7] = bounds
        elif expect is not None:
            entry[7] = expect
        self.spend(address)
        return entry

    def static(self, address):
        """Expected value of a register that only the control port changes, or a deferred one."""
        view = self.view
        if address == ID:
            return ID_VALUE
        if address == CAPABILITY:
            return CAPABILITY_VALUE
        if address == RX_CONTROL:
            return view.cancel
        if address in CLASS_T:
            return view.thresholds[CLASS_T.index(address)]
        if TABLE <= address < TABLE + 256:
            return view.table[(address - TABLE) // 4]
        if BANK <= address < BANK + 4096:
            s, t = (address - BANK) // 64, ((address - BANK) % 64) // 4
            if s not in view.bank:
                raise Ambiguous("%s: read of set %d, never written" % (self.name, s))
            return view.bank[s][t]
        if STAGE <= address < STAGE + 64:
            return view.staging[(address - STAGE) // 4]
        if address == BANK_COMMIT:
            return view.committed
        if address == BLEND_CONTROL:
            return 0
        if address == RLS_CONTROL:
            return view.rls_control & 0xFF
        if address == RLS_P_INIT:
            return view.p_init
        when = self.clock if self.clock is not None else -1
        return lambda case, a=address, t=when: case.dynamic(a, t)

    def track(self, address, data, planned=None):
        view = self.view
        when = self.clock if self.clock is not None else -1
        if address == RX_CONTROL:
            view.cancel = data & 1
            self.change(when, lambda cfg, v=bool(data & 1): setattr(cfg, "cancel_enable", v))
        elif address in CLASS_T:
            n = CLASS_T.index(address)
            view.thresholds[n] = data & 0xFFFF
            self.change(when, lambda cfg, n=n, v=data & 0xFFFF: set_threshold(cfg, n, v))
        elif TABLE <= address < TABLE + 256:
            e = (address - TABLE) // 4
            view.table[e] = data & 0x1FF3F3F
            entry = (data & 0x3F, (data >> 8) & 0x3F, (data >> 16) & 0x1FF)
            self.change(when, lambda cfg, e=e, entry=entry: cfg.table.__setitem__(e, entry))
        elif STAGE <= address < STAGE + 64:
            view.staging[(address - STAGE) // 4] = data
        elif address == BANK_COMMIT:
            s = data & 0x3F
            view.committed = s
            view.bank[s] = list(view.staging)
            taps = [model.unpack(w) for w in view.staging]
            self.change(when, lambda cfg, s=s, taps=taps: cfg.bank.__setitem__(s, list(taps)))
        elif address == RLS_CONTROL:
            view.rls_control = data & 0xFF
            self.change(when, lambda cfg, e=bool(data & 1), l=(data >> 4) & 0xF:
                        (setattr(cfg, "rls_enable", e), setattr(cfg, "forgetting_shift", l)))
            if data & 0x100:
                self.p_restarts[len(self.changes)] = (planned, self.planned)
                self.change(when, None, "restart_p")
        elif address == RLS_P_INIT:
            # the register reads back the written word; the model takes it
            # as the signed Q8.24 value that the engine uses
            view.p_init = data
            word = data & 0xFFFFFFFF
            signed = word - (1 << 32) if word & 0x80000000 else word
            self.change(when, lambda cfg, v=signed: setattr(cfg, "p_init", v))
        elif address == BLEND_CONTROL and data & 1:
            self.change(when, None, "clear_correction")
        elif address in COUNTERS:
            self.clears.append((when, address))

    def change(self, when, action, method=None):
        self.changes.append((when, len(self.changes), action, method))

    def write_set(self, s, taps, when=None):
        for t in range(16):
            c = taps[t] if t < len(taps) else (0, 0)
            self.write(STAGE + 4 * t, word(c), when=when if t == 0 else None)
        self.write(BANK_COMMIT, s)

    def write_table(self, amp_states, set_a, set_b, weight):
        for amp in amp_states:
            for power in range(4):
                self.write(TABLE + 4 * (power * 16 + amp), model.pack_table_entry(set_a, set_b, weight))

    def streams(self):
        self.op(OP_STREAMS)
        self.clock = 0

    def sync(self, when, offset=0):
        self.op(OP_SYNC, F_ON_TIME, when, offset)
        self.syncs.append((when, offset))
        self.clock = when + 3
        return self.restart_of(when, offset)

    def restart_of(self, when, offset):
        """E0 of a sync pulse placed offset core cycles after the in-phase position."""
        if self.test_mode:
            if offset or when % 4:
                raise Ambiguous("%s: a sync pulse in test mode must be in phase" % self.name)
            return when + 8
        return when + 2 if offset == 0 else when + 3

    def rstn(self, when, level):
        self.op(OP_RSTN, F_ON_TIME, when, level)
        self.resets.append((when, level))
        if level == 0:
            self.view = Registers(self.view.bank)

    def abort(self, address, waits, hold):
        self.op(OP_ABORT, 0, None, address, waits, hold)
        if self.clock is not None:
            self.clock += ACCESS_D4 + hold

    def end(self, when):
        self.op(OP_END, 0, when)

    # streams

    def tx_run(self, start, stop, phase=None):
        flags = accumulator(stop - start, phase) if phase is not None else [True] * (stop - start)
        for j in range(start, stop):
            self.tx_valid[j] = flags[j - start]

    def traffic(self, e0, stop, tx_phase=None, rx_phase=None, rx_stop=None):
        """Both streams of one numbering epoch, the receive stream delayed into the permitted offset."""
        tx_start = 2 * e0 - 1
        self.tx_run(tx_start, 2 * stop, tx_phase)
        tx_cycles = [j for j in range(tx_start, 2 * stop) if self.tx_valid[j]]
        rx_stop = stop + 12 if rx_stop is None else rx_stop
        for gap in range(0, 24):
            start = e0 - 1 + gap
            flags = accumulator(rx_stop - start, rx_phase) if rx_phase is not None else [True] * (rx_stop - start)
            cycles = [start + n for n, f in enumerate(flags) if f]
            offsets = [m - tx_cycles[2 * k + 1] // 2 for k, m in enumerate(cycles) if 2 * k + 1 < len(tx_cycles)]
            if offsets and min(offsets) >= 5 and max(offsets) <= 8 and min(offsets) >= 6 - (max(offsets) - min(offsets) > 1):
                pairs = len(tx_cycles) // 2
                for m in range(start, rx_stop):
                    self.rx_valid[m] = flags[m - start] and m <= cycles[min(pairs, len(cycles)) - 1]
                return cycles[:pairs]
        raise Ambiguous("%s: no receive delay keeps the streams inside the permitted offset" % self.name)

    def message(self, start, index, amp_state=0, window=0, length=400):
        self.messages.append({"start": start, "end": start + length, "index": index & 0xFFFF,
                              "amp": amp_state, "window": window,
                              "word": model.pack_message(index, amp_state, window)})

    # timeline

    def rst_level(self, edge, delay):
        level = 1
        for when, value in self.resets:
            if when <= edge - delay:
                level = value
        return level

    def d4_reset(self, edge):
        """The clk_d4 flops take their synchronous reset at this edge (two-flop synchronizer, bypassed in test mode)."""
        return self.rst_level(edge, self.reset_delay) == 0

    def d2_reset(self, edge):
        level = 1
        for when, value in self.resets:
            if 2 * when + 3 <= edge:
                level = value
        return level == 0

    def restarts(self):
        return sorted(self.restart_of(when, offset) for when, offset in self.syncs)

    def epoch_of(self, edge, d2=False):
        best = None
        for n, e0 in enumerate(self.restarts()):
            if (2 * e0 if d2 else e0) <= edge:
                best = (n, e0)
        if best is None:
            return None
        n, e0 = best
        for when, value in self.resets:
            if value == 0:
                hit = 2 * when + 3 if d2 else when + self.reset_delay
                if (2 * e0 if d2 else e0) <= hit <= edge:
                    return None
        return n

    def number(self):
        if self.test_mode and any(self.tx_valid):
            raise Ambiguous("%s: the transmit stream has no timing in test mode" % self.name)
        restarts = self.restarts()
        self.epochs = [{"e0": e0, "tx_cycle": [], "rx_cycle": []} for e0 in restarts]
        self.rx_accept = [False] * self.cycles
        self.rx_epoch = [None] * self.cycles
        for j in range(2 * self.cycles):
            if self.tx_valid[j] and not self.d2_reset(j + 1):
                n = self.epoch_of(j + 1, d2=True)
                if n is not None:
                    self.epochs[n]["tx_cycle"].append(j)
        for m in range(self.cycles):
            if not self.rx_valid[m] or self.d4_reset(m + 1) or self.d4_reset(m + 2):
                continue
            self.rx_accept[m] = True
            n = self.epoch_of(m + 1)
            if n is not None:
                self.rx_epoch[m] = (n, len(self.epochs[n]["rx_cycle"]))
                self.epochs[n]["rx_cycle"].append(m)

    def values(self):
        """Transmit signal on every valid cycle, receive leakage for every numbered sample."""
        count = sum(self.tx_valid)
        samples = signal.ofdm(count, self.tx_rms, self.seed) if count else []
        n = 0
        for j in range(2 * self.cycles):
            if self.tx_valid[j]:
                scale = self.tx_scale_at(j)
                i, q = samples[n]
                self.tx_value[j] = (model.sat(round(i * scale), 16), model.sat(round(q * scale), 16))
                n += 1
        for j, value in self.tx_spikes.items():
            if self.tx_valid[j]:
                self.tx_value[j] = value
        if self.fill:
            for j in range(self.fill[0], self.fill[0] + self.fill[3]):
                self.tx_value[j] = (0, 0)
        for n, epoch in enumerate(self.epochs):
            tx = [self.tx_value[j] for j in epoch["tx_cycle"]]
            rx = signal.leakage(tx, self.true, self.noise, self.seed * 101 + n)
            for k, m in enumerate(epoch["rx_cycle"]):
                self.rx_value[m] = rx[k] if k < len(rx) else self.junk_sample()
        for m, value in self.rx_spikes.items():
            if self.rx_valid[m]:
                self.rx_value[m] = value
        if self.fill:
            for m in range(self.fill[1], self.fill[1] + self.fill[2]):
                self.rx_value[m] = (0, 0)
        for m in range(self.cycles):
            if self.rx_valid[m] and self.rx_value[m] is None:
                self.rx_value[m] = self.junk_sample()

    def tx_scale_at(self, j):
        scale = 1.0
        for start, value in sorted(self.tx_scale.items()):
            if j >= start:
                scale = value
        return scale

    def junk_sample(self):
        return (self.rng.randint(-3000, 3000), self.rng.randint(-3000, 3000))

    def start_range(self, n, k):
        """Edges at which estimate k of epoch n can start (within 5 cycles of its capture)."""
        cycles = self.epochs[n]["tx_cycle"]
        if 2 * k + 1 >= len(cycles):
            return None
        capture = cycles[2 * k + 1] + 1
        return (capture + 1) // 2, capture // 2 + 5

    def index_range(self, n, low_edge, high_edge):
        low = high = 0
        k = 0
        while True:
            r = self.start_range(n, k)
            if r is None or r[0] > high_edge:
                break
            if r[1] < low_edge:
                low = k + 1
            high = k + 1
            k += 1
        return low, high

    def plan_messages(self):
        """Handshake and outcome of every message, and sched_ready where it is certain."""
        restarts = self.restarts()
        # ready is low on both sides of a reset release, because the index is invalid
        edges = list(restarts)
        uncertain = set()
        for when, value in self.resets:
            if self.test_mode:
                # without the synchronizers sched_ready falls with rst_n
                # itself, inside the cycle in which the bench drives it
                uncertain.add(when)
            elif value == 0:
                edges.append(when + self.reset_delay)
        for edge in edges:
            uncertain.update(range(edge - 1, edge + 2))
        queue = []
        rejected = []

        def ready(m):
            if m in uncertain:
                return None
            if self.d4_reset(m) or self.epoch_of(m) is None:
                return 0
            n = self.epoch_of(m)
            # a message is checked in the cycle after it is taken and holds a place until then
            surely = rejected.count(m)
            maybe = 0
            for entry in queue:
                if entry["epoch"] != n or entry["edge"] > m:
                    continue
                pop = entry["pop"]
                if pop is None or pop[0] - 1 > m:
                    surely += 1
                elif pop[1] + 1 >= m:
                    maybe += 1
            if surely + maybe < 2:
                return 1
            if surely >= 2:
                return 0
            return None

        last_handshake = -1
        for msg in self.messages:
            msg["start"] = max(msg["start"], last_handshake)
            first_unknown = None
            handshake = None
            for m in range(msg["start"], msg["end"]):
                r = ready(m)
                if r == 1:
                    handshake = ((m if first_unknown is None else first_unknown) + 1, m + 1)
                    break
                if r is None and first_unknown is None:
                    first_unknown = m
            if handshake is None:
                if first_unknown is not None:
                    raise Ambiguous("%s: message from cycle %d may or may not be taken" % (self.name, msg["start"]))
                msg["taken"] = False
                last_handshake = msg["end"]
                continue
            msg["taken"] = True
            msg["on_time"] = handshake == (msg["start"] + 1, msg["start"] + 1)
            last_handshake = handshake[1]
            n = self.epoch_of(handshake[0])
            if n is None or n != self.epoch_of(handshake[1]):
                raise Ambiguous("%s: message from cycle %d taken outside one epoch" % (self.name, msg["start"]))
            # a message that found the queue full is taken only after the swap that empties a place
            waited = any(ready(m) == 0 for m in range(msg["start"], handshake[1] - 1))
            head = None
            for entry in queue:
                pop = entry["pop"]
                if entry["epoch"] == n and pop is not None and pop[0] - 1 <= handshake[1] and pop[1] + 1 >= handshake[0]:
                    if waited and head is None:
                        head = entry
                        continue
                    raise Ambiguous("%s: message from cycle %d meets an uncertain swap" % (self.name, msg["start"]))
            low, high = self.index_range(n, handshake[0], handshake[1])
            if head is not None:
                low = max(low, head["target"] + 1)
                high = max(high, low)
            waiting = [e for e in queue if e["epoch"] == n and e is not head
                       and (e["pop"] is None or e["pop"][0] > handshake[1])]
            last = waiting[-1]["index"] if waiting else None
            outcomes = {model.accept_on_arrival(msg["index"], i, last) for i in range(low, high + 1)}
            if len(outcomes) != 1:
                raise Ambiguous("%s: acceptance of %04x depends on timing" % (self.name, msg["index"]))
            msg["queued"] = outcomes.pop()
            msg["arrival"] = high
            msg["epoch"] = n
            if not msg["queued"]:
                rejected.append(handshake[1])
            if msg["queued"]:
                target = high + (msg["index"] - high) % INDEX_MODULUS
                msg["target"] = target
                entry = {"epoch": n, "edge": handshake[1], "index": msg["index"], "target": target,
                         "pop": self.start_range(n, target)}
                queue.append(entry)
            if handshake[0] != handshake[1]:
                uncertain.update(range(handshake[0] - 1, handshake[1] + 1))
        for entry in queue:
            if entry["pop"] is not None:
                uncertain.update(range(entry["pop"][0] - 2, entry["pop"][1] + 2))
        self.ready_fixed = [ready(m) for m in range(self.cycles)]
        self.queue = queue

    def fifo(self, n):
        """Estimates that certainly miss their sample, and the FIFO's own counts, for epoch n."""
        epoch = self.epochs[n]
        rx = epoch["rx_cycle"]
        pairs = len(epoch["tx_cycle"]) // 2
        missing = set()
        timed = set()
        written = []
        dropped = stale = 0
        for k in range(pairs):
            low, high = self.start_range(n, k)
            occupied_high = occupied_low = 0
            for kk in written:
                gone = rx[kk] + 1 if kk < len(rx) else None
                if gone is None or gone >= low:
                    occupied_high += 1
                if gone is None or gone > high:
                    occupied_low += 1
            if occupied_low >= 8:
                missing.add(k)
                dropped += 1
                continue
            if occupied_high >= 8:
                raise Ambiguous("%s: estimate %d of epoch %d may find the FIFO full" % (self.name, k, n))
            written.append(k)
            while written and written[0] < len(rx) and rx[written[0]] + 1 < low - 8:
                written.pop(0)
            if k >= len(rx):
                continue
            offset = rx[k] - epoch["tx_cycle"][2 * k + 1] // 2
            if offset <= 0:
                missing.add(k)
                if k + 1 < len(rx):
                    stale += 1
            elif 5 <= offset <= 8:
                timed.add(k)
            elif rx[k] + 1 < high:
                raise Ambiguous("%s: receive sample %d of epoch %d is %d cycles after its pair"
                                % (self.name, k, n, offset))
        leftover = max(0, pairs - len(rx) - len([k for k in missing if k >= len(rx)]))
        return missing, timed, dropped, stale, leftover

    # model

    def solve(self):
        self.number()
        self.values()
        self.plan_messages()
        self.outcome = {}
        self.residual_of = {}
        self.alternative_of = {}
        self.timed_of = {}
        self.states = []
        self.timelines = {}
        self.results = self.run_model(0)
        if self.alternative is not None:
            self.run_model(1)

    def run_model(self, variant):
        restarts = self.restarts()
        config = model.Config(taps=TAPS)
        canceller = model.Canceller(config)
        changes = sorted(self.changes)
        applied = 0
        reset_edges = sorted(when for when, value in self.resets if value == 0)
        era = 0
        timeline = [(-1, State(canceller, None, 0, 0))]
        timeline[0][1].era = era
        fifo_counts = {RX_DROPPED: 0, RX_STALE: 0}
        results = []
        skipped = set()
        for n, e0 in enumerate(restarts):
            for when in reset_edges:
                if timeline[-1][0] < when < e0:
                    while applied < len(changes) and changes[applied][0] < when:
                        applied += 1
                    bank = canceller.config.bank
                    config = model.Config(taps=TAPS)
                    config.bank = bank
                    canceller = model.Canceller(config)
                    fifo_counts = {RX_DROPPED: 0, RX_STALE: 0}
                    era += 1
                    timeline.append((when, State(canceller, None, 0, 0)))
                    timeline[-1][1].era = era
            while applied < len(changes) and changes[applied][0] < e0:
                _, sequence, action, method = changes[applied]
                if sequence in skipped:
                    applied += 1
                    continue
                if action is not None:
                    action(canceller.config)
                if method is not None:
                    getattr(canceller, method)()
                applied += 1
            if self.alternative is not None:
                for s, taps in self.alternative[variant].items():
                    canceller.config.bank[s] = list(taps)
            epoch = self.epochs[n]
            tx = [self.tx_value[j] for j in epoch["tx_cycle"]]
            if len(tx) % 2:
                tx = tx[:-1]
            rx = [self.rx_value[m] for m in epoch["rx_cycle"]]
            missing, timed, dropped, stale, leftover = self.fifo(n)
            taken = [msg for msg in self.messages if msg.get("taken") and msg["epoch"] == n]
            boundaries = [model.Boundary(msg["index"], msg["amp"], msg["window"], msg["arrival"]) for msg in taken]
            p_start = [list(row) for row in canceller.p]
            result = canceller.run(tx, rx, boundaries, missing)
            following = restarts[n + 1] if n + 1 < len(restarts) else None
            for written, sequence, _, method in changes:
                if method == "restart_p" and e0 <= written and (following is None or written < following):
                    if self.restart_inside(n, sequence, result.trace.updates, p_start, canceller.config.p_init):
                        skipped.add(sequence)
            for msg, record in zip(taken, result.trace.messages):
                queued = record.outcome in ("swapped", "missed", "queued")
                if queued != msg["queued"]:
                    raise Ambiguous("%s: message %04x %s in the model" % (self.name, msg["index"], record.outcome))
                msg["outcome"] = record.outcome
            fifo_counts[RX_DROPPED] += dropped
            fifo_counts[RX_STALE] += stale
            pairs = len(tx) // 2
            level = len([msg for msg in taken if msg.get("outcome") == "queued"])
            state = State(canceller, pairs, level, leftover)
            state.counts.update(fifo_counts)
            state.leftover = leftover
            state.era = era
            state.swaps = [s.index for s in result.trace.swaps]
            state.last_swap = result.trace.swaps[-1].index if result.trace.swaps else None
            previous = timeline[-1][1]
            if state.last_swap is None and previous.valid:
                state.last_swap = previous.last_swap
            timeline.append((e0, state))
            results.append(result)
            for k, m in enumerate(epoch["rx_cycle"]):
                self.outcome.setdefault(variant, {})[m] = (result.residual[k], k in timed)
            if variant == 0:
                epoch["result"] = result
        # reset edges after the last restart
        for when in reset_edges:
            if timeline[-1][0] < when:
                era += 1
                timeline.append((when, State(model.Canceller(model.Config(taps=TAPS)), None, 0, 0)))
                timeline[-1][1].era = era
        self.timelines[variant] = timeline
        self.variant_results = getattr(self, "variant_results", {})
        self.variant_results[variant] = results
        return results

    def restart_inside(self, n, sequence, updates, p_start, p_init):
        """Whether a P restart written in epoch n is left out at the next restart point."""
        planned, floor = self.p_restarts[sequence]
        starts = [self.start_range(n, u.index) for u in updates]

        # after every capture of the epoch the model may take it at the next
        # restart point, because the engine ends an update before it
        # initialises P. A capture can wait for a P read, an initialisation
        # and the update before it
        if all(floor + WRITE_REACH[0] > high + 2 + P_INIT_CYCLES + UPDATE_LIMIT for _, high in starts):
            return False

        # while P is certainly still at P_INIT the restart changes nothing, and
        # it must not be taken later. The engine sees a snapshot one clk_d4
        # edge after its estimate starts
        if planned is not None:
            identity = model.p_identity(TAPS, p_init)
            held = [p_start] + [u.step.p for u, (low, _) in zip(updates, starts) if low + 1 <= planned + WRITE_REACH[1]]
            if all(p == identity for p in held):
                return True
        raise Ambiguous("%s: P restart in epoch %d may meet an update" % (self.name, n))

    def state_at(self, when, variant=0):
        state = self.timelines[variant][0][1]
        for start, entry in self.timelines[variant]:
            if start <= when:
                state = entry
        return state

    def dynamic(self, address, when, variant=0):
        """Expected value of a register that traffic changes, read at a quiet time."""
        state = self.state_at(when, variant)
        if address in COUNTERS:
            base = 0
            for cleared, a in self.clears:
                if a == address and cleared <= when and self.state_at(cleared).era == state.era:
                    base = self.state_at(cleared).counts[address] if self.state_at(cleared).valid else 0
            value = min(state.counts[address] - base, 0xFFFF)
            return value
        if address == RX_STATUS:
            return (min(state.fifo, 8) if state.valid else 0) | (0x100 if state.valid else 0)
        if address == SCHED_STATUS:
            if not state.valid:
                return 0
            return state.queue_level | 0x10 | ((state.index & 0xFFFF) << 16)
        latched = state.latched
        if address == CLASS_STATUS:
            return (latched.power_class | 0x10) if latched else 0
        if address == STAT_MEAN:
            return latched.mean if latched else 0
        if address == STAT_PEAK:
            return latched.peak if latched else 0
        if address == STAT_COUNT:
            return latched.count if latched else 0
        if HIST <= address < HIST + 64:
            return latched.histogram[(address - HIST) // 4] if latched else 0
        if ACTIVE <= address < ACTIVE + 64:
            t = (address - ACTIVE) // 4
            return word(state.active[t]) if t < TAPS else 0
        if CORRECTION <= address < CORRECTION + 64:
            t = (address - CORRECTION) // 4
            return word(state.correction[t]) if t < TAPS else 0
        if address == LAST_SWAP:
            return (state.last_swap or 0) & 0xFFFF
        if address == RLS_STATUS:
            return 0
        if P_BASE <= address < P_BASE + 0x800:
            offset = address - P_BASE
            i, j, part = offset // 128, (offset % 128) // 8, (offset % 8) // 4
            return state.p[i][j][part] & 0xFFFFFFFF
        raise KeyError(hex(address))

    def read_status(self, when=None, sets=True, p=False):
        """Every register that traffic moves, at a quiet time."""
        first = True
        for address in STATUS + (SETS_READ if sets else []):
            if address in self.loose:
                extra = self.loose[address]
                if extra == "unnumbered":
                    extra = lambda case, t=self.clock: case.unnumbered(t)
                at = when if first and when is not None else self.clock
                self.read(address, when=when if first else None,
                          bounds=lambda case, a=address, t=at, x=extra:
                          (case.dynamic(a, t), case.dynamic(a, t) + (x(case) if callable(x) else x)))
            else:
                self.read(address, when=when if first else None)
            first = False
        if p:
            for i in range(TAPS):
                for j in range(TAPS):
                    for part in (0, 1):
                        self.read(p_address(i, j, part))
        self.read(RLS_MAX_CYCLES, bounds=lambda case, t=self.clock: case.update_bounds(t))

    def unnumbered(self, when):
        """Receive samples passed without numbering since the last reset before when."""
        delay = self.reset_delay
        since = max([w + delay for w, v in self.resets if v == 0 and w + delay <= when] + [0])
        return sum(1 for m in range(since, min(when, self.cycles)) if self.rx_accept[m] and self.rx_epoch[m] is None)

    def update_bounds(self, when):
        state = self.state_at(when)
        if state.counts[RLS_UPDATES] > 0:
            return 1, UPDATE_LIMIT
        return 0, 0

    # output

    def generate(self):
        self.solve()
        for check in self.checks:
            check(self)
        directory = os.path.join(ROOT, "tests", "cases", self.name)
        os.makedirs(directory, exist_ok=True)
        fill = self.fill or (0, 0, 0, 0)

        def in_tx_fill(j):
            return fill[2] and fill[0] <= j < fill[0] + fill[3]

        def in_rx_fill(m):
            return fill[2] and fill[1] <= m < fill[1] + fill[2]

        tx_lines = []
        for j in range(2 * self.cycles):
            if in_tx_fill(j):
                continue
            value = self.tx_value[j]
            tx_lines.append("%d_%08x" % (int(self.tx_valid[j]), word(value) if value else self.rng.getrandbits(32)))
        rx_lines = []
        for m in range(self.cycles):
            if in_rx_fill(m):
                continue
            ready = self.ready_fixed[m]
            code = 0 if ready is None else 2 | ready
            bits = (code << 2) | (int(self.rx_accept[m]) << 1) | int(self.rx_valid[m])
            value = self.rx_value[m]
            rx_lines.append("%x_%08x" % (bits, word(value) if value else self.rng.getrandbits(32)))
        res_lines = []
        alt_lines = []
        swaps = self.swap_epochs()
        first_res = last_res = None
        for m in range(self.cycles):
            if not self.rx_accept[m]:
                continue
            if first_res is None:
                first_res = m + RX_LATENCY
            last_res = m + RX_LATENCY
            if in_rx_fill(m):
                if not self.rx_valid[m] or self.outcome[0][m][0] != (0, 0):
                    raise Ambiguous("%s: the zero fill does not give zero residuals at cycle %d" % (self.name, m))
                continue
            numbered = self.rx_epoch[m]
            tag = 0
            latency_flag = 0
            tx_cycle = 0
            if numbered is None:
                data = alt = word(self.rx_value[m])
            else:
                n, k = numbered
                residual, timed = self.outcome[0][m]
                data = alt = word(residual)
                if timed:
                    latency_flag = 1
                    tx_cycle = self.epochs[n]["tx_cycle"][2 * k + 1] // 2
                if self.alternative is not None:
                    other, _ = self.outcome[1][m]
                    alt = word(other)
                    if alt != data:
                        tag = swaps(n, k)
            res_lines.append("%x%x_%06x_%08x" % (tag, latency_flag, tx_cycle, data))
            alt_lines.append("%08x" % alt)

        script = []
        for code, flags, epoch, when, a, b, c, expect, clock in self.ops:
            if callable(expect):
                value = expect(self)
                if isinstance(value, tuple):
                    b, c = value
                else:
                    b = value
            elif isinstance(expect, tuple):
                b, c = expect
            elif expect is not None:
                b = expect
            script.append((code | (flags << 8) | (epoch << 16), 0xFFFFFFFF if when is None else when, a, b, c))

        if self.flags & RATE_FIGURES:
            self.rate = (first_res, last_res)
        cycle_ns = SHIFT_PERIOD_NS if self.test_mode else D4_PERIOD_NS
        watchdog = int(self.cycles * cycle_ns * 1.3 + len(self.ops) * 150 + 20000)
        meta = [MAGIC, len(tx_lines), len(rx_lines), len(res_lines), len(self.messages), len(script),
                fill[1], fill[2], self.rate[0], self.rate[1], self.flags, RX_LATENCY, watchdog, fill[0], fill[3], 0]

        def dump(name, lines):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")

        dump("meta.hex", ["%08x" % v for v in meta])
        dump("tx.hex", tx_lines)
        dump("rx.hex", rx_lines)
        dump("res.hex", res_lines or ["00_000000_00000000"])
        dump("alt.hex", alt_lines or ["00000000"])
        lines = []
        for msg in self.messages:
            flags = (1 if msg["taken"] else 0) | (2 if msg.get("on_time") else 0)
            lines += ["%08x" % msg["start"], "%08x" % msg["end"], "%08x" % msg["word"], "%08x" % flags]
        dump("messages.hex", lines or ["00000000"] * 4)
        dump("script.hex", ["%08x" % (v & 0xFFFFFFFF) for entry in script for v in entry])
        self.report()
        return directory

    def swap_epochs(self):
        def tag(n, k):
            swaps = self.epochs[n]["result"].trace.swaps
            count = sum(1 for s in swaps if s.index <= k)
            return min(count, 15)
        return tag

    def report(self):
        taken = sum(1 for msg in self.messages if msg["taken"])
        queued = sum(1 for msg in self.messages if msg.get("queued"))
        residuals = sum(self.rx_accept)
        line = "%-10s %6d cycles %6d residuals %3d messages (%d taken, %d queued) %4d operations" % (
            self.name, self.cycles, residuals, len(self.messages), taken, queued, len(self.ops))
        print(line)
        for n, epoch in enumerate(self.epochs):
            result = epoch.get("result")
            if result is None or not result.trace.swaps:
                continue
            bounds = [s.index for s in result.trace.swaps] + [len(result.residual)]
            powers = []
            for a, b in zip(bounds, bounds[1:]):
                segment = result.residual[a:b]
                if segment:
                    powers.append("%.1f" % (10 * math.log10(max(signal.power(segment), 1e-3))))
            print("    epoch %d: residual power by symbol (dB re 1 LSB^2): %s" % (n, " ".join(powers)))


def set_threshold(cfg, n, value):
    values = list(cfg.thresholds)
    values[n] = value
    cfg.thresholds = tuple(values)


# signals and stored sets shared by the runs

def leakage_sets(seed):
    true = signal.leakage_set(TAPS, seed)
    first = [(round(i), round(q)) for i, q in signal.perturb(true, 0.15, seed + 1)]
    second = [(round(i), round(q)) for i, q in signal.perturb(true, 0.15, seed + 2)]
    return true, first, second


def common_setup(case, seed, weight=128, amp_states=(0, 1), extra_sets=()):
    true, first, second = leakage_sets(seed)
    case.true = true
    case.write_set(1, first)
    case.write_set(2, second)
    case.write_set(0, first)
    for s, taps in extra_sets:
        case.write_set(s, taps)
    case.write_table(amp_states, 1, 2, weight)
    return first, second


def check_setup(case):
    case.read(ID)
    case.read(CAPABILITY, extra=F_TAPS)
    case.read(TABLE + 4 * 16)
    case.read(BANK + 64 * 1 + 4 * 3)
    case.read(BANK_COMMIT)
    case.read(STAGE + 4 * 5)
    case.read(RX_CONTROL)
    case.read(RLS_CONTROL)
    case.read(RLS_P_INIT)
    for address in CLASS_T:
        case.read(address)


# runs

def run_workload():
    symbol, window, symbols = 1024, 576, 7
    cycles = 220 + symbol * symbols + 500
    case = Case("workload", 11, cycles, flags=LATENCY_FIGURES | RATE_FIGURES)
    common_setup(case, 11)
    check_setup(case)
    case.streams()
    e0 = case.sync(10)
    stop = e0 + 200 + symbol * symbols
    case.traffic(e0, stop)
    for n in range(symbols):
        boundary = 200 + symbol * n
        case.message(e0 + max(boundary - 700, 20), boundary, n % 2, window)
    case.read_status(when=stop + 260)
    case.read(CAPABILITY, extra=F_TAPS)
    case.read(RLS_MAX_CYCLES, bounds=(1, UPDATE_LIMIT), extra=F_UPDATES)
    case.end(case.clock + 4)
    return case


def run_gaps():
    symbol, window, symbols = 1024, 576, 4
    cycles = 220 + symbol * symbols + 400
    case = Case("gaps", 12, cycles)
    common_setup(case, 12)
    case.streams()
    e0 = case.sync(10)
    stop = e0 + 200 + symbol * symbols
    rng = random.Random(1212)
    case.traffic(e0, stop, tx_phase=rng.randrange(RATE_MODULUS), rx_phase=rng.randrange(RATE_MODULUS))
    # full-scale samples saturate the basis terms and the subtraction
    for n in range(24):
        j = 2 * e0 + 400 + 97 * n
        case.tx_spikes[j] = ((32767, -32768), (-32768, 32767), (32767, 32767), (-32768, -32768))[n % 4]
        case.rx_spikes[e0 + 300 + 61 * n] = ((32767, -32768), (-32768, 32767))[n % 2]
    for n in range(symbols):
        boundary = 180 + symbol * n
        case.message(e0 + max(boundary - 700, 20), boundary, 0, window)
    case.read_status(when=stop + 260)
    case.end(case.clock + 4)
    return case


def run_reset_core():
    cycles = 3400
    case = Case("reset_core", 13, cycles)
    common_setup(case, 13)
    case.streams()
    e0 = case.sync(10)
    # receive samples after the reset pass unmodified until the next restart
    case.traffic(e0, 1199, rx_stop=1200)
    case.message(e0 + 60, 400, 0, 576)
    case.message(e0 + 500, 1424, 1, 576)

    # reset in mid-traffic, with a message while it holds
    case.rstn(900, 0)
    case.read(ID, when=920, on_time=True)
    case.read(RX_CONTROL, when=930, error=True, on_time=True)
    case.read(SCHED_STATUS, error=True)
    case.message(950, 100, 0, 0, length=30)

    # release, then a transfer, a sample and a message in the first cycle after it
    case.rstn(1000, 1)
    case.read(ID)
    case.message(1002, 200, 0, 0, length=20)
    case.read(RX_STATUS, when=1040, expect=0)
    case.read(SCHED_STATUS, expect=0)
    case.write_table((0, 1), 1, 2, 128)

    # next sync restores the pairing
    e1 = case.sync(1300)
    case.traffic(e1, 2199, rx_stop=2200)
    case.message(e1 + 40, 500, 0, 576)

    # second reset, a clk_d4 register in the first cycle after it
    case.rstn(2100, 0)
    case.rstn(2150, 1)
    case.read(RX_CONTROL, either=True)
    case.read(RX_CONTROL)
    case.message(2152, 300, 0, 0, length=20)
    case.write_table((0,), 2, 1, 64)
    e2 = case.sync(2400)
    case.traffic(e2, 3000)
    case.message(e2 + 40, 300, 0, 144)
    case.loose[RX_MISSED] = "unnumbered"
    case.read_status(when=3200)
    case.end(case.clock + 4)
    return case


def run_reset_bus():
    cycles = 3000
    case = Case("reset_bus", 14, cycles)
    rng = random.Random(1414)
    rows = {s: [(rng.randint(-30000, 30000), rng.randint(-30000, 30000)) for _ in range(16)] for s in (5, 6)}
    common_setup(case, 14, extra_sets=sorted(rows.items()))
    case.streams()
    e0 = case.sync(10)
    case.traffic(e0, 2500)
    case.message(e0 + 60, 300, 0, 576)
    case.message(e0 + 500, 1300, 1, 576)

    # bus reset cutting off a bank read, then a read of another row in the first cycle
    case.read(BANK + 64 * 5 + 4 * 3, when=600)
    case.abort(BANK + 64 * 5 + 4 * 3, 1, 6)
    case.read(BANK + 64 * 6 + 4 * 3)
    case.read(BANK + 64 * 5 + 4 * 3)
    case.read(BANK + 64 * 6 + 4 * 15)
    case.read(ID)

    # bus reset cutting off a register read
    case.abort(CLASS_T[1], 2, 3)
    case.read(CLASS_T[0])
    case.abort(ACTIVE, 1, 10)
    case.read(BANK + 64 * 5 + 4 * 9)

    # error responses, and nothing written by a refused transfer
    case.read(0x0008, error=True)
    case.read(0x0FFC, error=True)
    case.read(0x1014, error=True)
    case.read(0x8000, error=True)
    case.read(0xF000, error=True)
    case.write(ID, 0x12345678, error=True)
    case.write(CAPABILITY, 0, error=True)
    case.write(RX_STATUS, 0, error=True)
    case.write(SCHED_STATUS, 0, error=True)
    case.write(BANK + 64 * 5 + 4 * 3, 0, error=True)
    case.write(ACTIVE + 8, 0, error=True)
    case.write(RLS_MAX_CYCLES, 0, error=True)
    case.write(CLASS_T[2], 0x1234, size=1, error=True)
    case.read(CLASS_T[2], size=1, error=True)
    case.read(CLASS_T[2])
    case.read(BLEND_CONTROL)
    case.write(STAGE + 4 * 7, 0x0BADF00D)
    case.read(STAGE + 4 * 7)
    case.read(BANK + 64 * 5 + 4 * 7)

    case.read_status(when=2800)
    for n, address in enumerate(COUNTERS):
        case.write(address, 0x5555 * n)
    for address in COUNTERS:
        case.read(address)
    case.end(case.clock + 4)
    return case


def run_sync():
    cycles = 3700
    case = Case("sync", 16, cycles)
    common_setup(case, 16)
    case.streams()
    plan = [(10, 0), (500, 1), (1000, 2), (1500, 3), (2000, 0), (2600, 1)]
    starts = []
    for n, (when, offset) in enumerate(plan):
        if n == 4:
            # an epoch without cancellation, set while both streams are quiet
            case.write(RX_CONTROL, 0, when=when - 100)
            case.write(BLEND_CONTROL, 1)
            case.read(CORRECTION + 4 * 3, expect=0)
        if n == 5:
            case.write(RX_CONTROL, 1, when=when - 100)
            case.read(RX_CONTROL)
        e0 = case.sync(when, offset)
        starts.append(e0)
        if n + 1 < len(plan):
            following = plan[n + 1][0]
            follow_e0 = following + (2 if plan[n + 1][1] == 0 else 3)
            if n in (3, 4):
                case.traffic(e0, following - 150)
            else:
                case.traffic(e0, follow_e0 - 1, rx_stop=follow_e0 - 1)
        else:
            case.traffic(e0, 3300)
        case.message(e0 + 40, 250, n % 2, 576 if n == 0 else 144)
        if n == 1:
            # taken a few cycles before the next restart, which cancels its blend
            late = plan[n + 1][0] - 6
            case.message(late, late - e0 + 300, 0, 144)
    case.loose[RX_STALE] = 40
    case.read_status(when=3500)
    case.end(case.clock + 4)
    return case


def run_sched():
    cycles = 5200
    case = Case("sched", 17, cycles)
    common_setup(case, 17, amp_states=(0, 1, 2, 3))
    case.streams()
    e0 = case.sync(10)
    case.traffic(e0, 4600)

    def index(cycle):
        return cycle - e0 - 3

    case.message(100, 700, 0, 144)
    case.message(140, 700, 1, 144)
    case.message(180, index(180) - 50, 0, 0)
    case.message(220, index(220) + 30, 0, 0)
    case.message(260, 700 + 30, 0, 0)
    case.message(300, index(300) + 40000, 0, 0)
    case.message(340, index(340) + 32768 + 100, 0, 0)
    case.message(380, 900, 2, 576)
    # back to back into a queue of two, the third waits for the first swap
    case.message(1000, 1500, 3, 144)
    case.message(1001, 1800, 1, 576)
    case.message(1002, 2200, 0, 144, length=700)
    case.message(1003, 1800, 2, 144, length=900)
    # at the edge of the lead and of the half range
    case.message(2400, 2600, 0, 144)
    case.message(2700, index(2700) + 64 + 8, 1, 144)
    case.message(2760, index(2760) + 64 - 12, 1, 144)
    case.message(3000, index(3000) + 32767 - 60, 0, 0)
    case.message(3400, 4000, 0, 144)
    case.read_status(when=4900)
    case.end(case.clock + 4)
    return case


def run_collide():
    spacing, count = 1700, 5
    cycles = 1000 + spacing * count + 300
    case = Case("collide", 15, cycles)
    true, first, second = leakage_sets(15)
    case.true = true
    rng = random.Random(1515)
    case.write_set(1, first)
    case.write_set(0, first)
    old = {}
    new = {}
    for e in range(count):
        s = 10 + e
        old[s] = [(round(i), round(q)) for i, q in signal.perturb(true, 0.3, 1500 + e)]
        new[s] = [(round(i), round(q)) for i, q in signal.perturb(true, 0.3, 1600 + e)]
        old[s] += [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(16 - TAPS)]
        new[s] += [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(16 - TAPS)]
        if any(a == b for a, b in zip(old[s], new[s])):
            raise Ambiguous("collide: old and new set %d share a tap" % s)
        case.write_set(s, old[s])
        case.write_table((e,), s, 1, 192)
    case.write(RLS_CONTROL, 0x60)
    case.alternative = [old, new]
    case.streams()
    e0 = case.sync(10)
    case.traffic(e0, cycles - 200)
    for e, lead in enumerate((10, 6, 4, 2, 0)):
        s = 10 + e
        t = 700 + spacing * e
        boundary = t - e0 + 600
        for tap in range(16):
            case.write(STAGE + 4 * tap, word(new[s][tap]), when=t - 480 if tap == 0 else None)
        case.write(BANK_COMMIT, s, when=t - lead, on_time=True)
        case.message(t, boundary, e, 0)
        at = t + 660
        for tap in range(16):
            address = ACTIVE + 4 * tap
            case.read(address, when=at if tap == 0 else None, epoch=e + 1,
                      expect=lambda c, n=e, t=tap: tuple(word(c.variant_results[v][0].trace.swaps[n].active[t])
                                                         if t < TAPS else 0 for v in (0, 1)))
        case.read(BANK + 64 * s + 4 * 4)
        case.read(BANK + 64 * s + 4 * 11)
    case.read_status(when=cycles - 100, sets=False)
    case.end(case.clock + 4)
    return case


def run_window():
    symbol = 1024
    cycles = 200 + symbol * 4 + 500
    case = Case("window144", 18, cycles)
    common_setup(case, 18)
    # each symbol's power picks a class, and each class its own blend
    for n, threshold in reversed(list(enumerate((1500, 2200, 3000)))):
        case.write(CLASS_T[n], threshold)
    for address in CLASS_T:
        case.read(address)
    for power, (set_a, set_b, weight) in enumerate(((1, 2, 128), (2, 1, 200), (1, 2, 300), (2, 2, 0))):
        for amp in (0, 1):
            case.write(TABLE + 4 * (power * 16 + amp), model.pack_table_entry(set_a, set_b, weight))
    case.read(TABLE + 4 * (1 * 16 + 1))
    case.streams()
    e0 = case.sync(10)
    stop = e0 + 200 + symbol * 4
    case.traffic(e0, stop)
    for n, scale in enumerate((0.7, 1.0, 1.3, 1.1, 0.8)):
        case.tx_scale[2 * (e0 + 200 + symbol * (n - 1)) if n else 0] = scale
    case.message(e0 + 20, 200, 0, 576)
    for n in range(1, 4):
        case.message(e0 + 200 + symbol * (n - 1) + 100, 200 + symbol * n, n % 2, 144)
    # counters are expected at their values for the whole epoch, so they are
    # read only once the last window's update has finished
    case.read(RLS_UPDATES, when=e0 + 200 + 3 * symbol + 300)
    case.read(RLS_DROPPED)
    case.read_status(when=stop + 300)
    case.end(case.clock + 4)
    return case


def run_swap_p():
    cycles = 2600
    case = Case("swap_p", 19, cycles)
    common_setup(case, 19)
    case.write(RLS_P_INIT, 0x08000000)
    case.write(RLS_CONTROL, 0x151)
    case.read(RLS_CONTROL)
    case.read(RLS_P_INIT)
    case.streams()
    e0 = case.sync(10)
    stop = 2100
    case.traffic(e0, stop)
    # boundaries that land while an update rewrites P
    boundary = 150
    case.message(e0 + 20, boundary, 0, 576)
    for delay in (100, 120, 140, 90):
        update = boundary + 16
        following = update + delay
        case.message(e0 + boundary + 30, following, 1, 576)
        boundary = following
    case.read_status(when=stop + 300, p=True)
    case.end(case.clock + 4)
    return case


def run_swap_snap():
    cycles = 6400
    case = Case("swap_snap", 24, cycles)
    common_setup(case, 24)
    case.streams()

    # the second update of a window waits for a P initialisation requested
    # just before its snapshot, and the next swap comes during that wait.
    # The first update takes a zero regressor, which leaves P at P_INIT, so
    # the initialisation does not change P
    e0 = case.sync(10)
    case.traffic(e0, e0 + 450)
    boundary = 150
    zero = boundary + model.UPDATE_OFFSET
    waiting = zero + SPAN
    case.message(e0 + 20, boundary, 0, 208)
    case.message(e0 + 30, waiting + 5, 1, 144)
    tx_start = 2 * e0 - 1
    for delay in range(3):
        case.tx_spikes[tx_start + 2 * zero + 1 - delay] = (0, 0)

    # at full rate estimate k starts in cycle e0 + k + 1 at the earliest
    case.write(RLS_CONTROL, 0x161, when=e0 + waiting + 1 - WRITE_REACH[1], on_time=True)
    case.read(RLS_CONTROL)
    case.read(RLS_UPDATES, when=e0 + 470)
    case.read(RLS_DROPPED)

    # updates at 96 and 192 after the swap at 80, and the next swap one
    # estimate after the snapshot of 192
    e1 = case.sync(e0 + 550)
    case.traffic(e1, e1 + 500)
    case.message(e1 + 4, 80, 0, 208)
    case.message(e1 + 6, 193, 1, 144)
    case.read_status(when=e1 + 520, p=True)

    # a P restart between epochs brings P back to P_INIT. The one update of
    # the third epoch waits for a P restart requested just before its
    # snapshot, its residual arrives during that wait, and no swap comes
    # before its change is due, so the change is applied to the residuals
    # from estimate 262 on and to the active set that is read at the end
    case.write(RLS_CONTROL, 0x161)
    e2 = case.sync(case.clock + 40)
    case.traffic(e2, e2 + 450)
    case.message(e2 + 20, boundary, 0, 144)
    case.write(RLS_CONTROL, 0x161, when=e2 + zero + 1 - WRITE_REACH[1], on_time=True)
    case.read(RLS_UPDATES, when=e2 + 470)
    case.read(RLS_DROPPED)
    case.read_status()
    case.end(case.clock + 4)

    def check(case):
        plans = ([(zero, "applied"), (waiting, "dropped")], [(96, "applied"), (192, "dropped")],
                 [(zero, "applied")])
        for n, plan in enumerate(plans):
            updates = [(u.index, u.outcome) for u in case.epochs[n]["result"].trace.updates]
            if updates != plan:
                raise Ambiguous("%s: epoch %d makes updates %s" % (case.name, n, updates))
            for u in case.epochs[n]["result"].trace.updates:
                if u.change in (None, model.zero_set(TAPS)) and (u.outcome == "dropped" or n == 2):
                    raise Ambiguous("%s: the update of %d has no change to %s"
                                    % (case.name, u.index, "drop" if u.outcome == "dropped" else "apply"))

    case.checks.append(check)
    return case


def run_underflow():
    cycles = 2600
    case = Case("underflow", 20, cycles)
    common_setup(case, 20)
    case.streams()
    e0 = case.sync(10)
    stop = 2200
    late_pair, hole = 600, 7
    full, overflow, pause = 1400, 30, 20
    # transmit: full rate with a late pair, then a pause that lets the FIFO fill
    tx_start = 2 * e0 - 1
    j = tx_start
    n = 0
    while j < 2 * stop:
        if n == 2 * late_pair and not case.tx_valid[j - 1] is None:
            j += 2 * hole
        if n == 2 * (full + pause):
            j += 2 * overflow
        case.tx_valid[j] = True
        n += 1
        j += 1
    # receive: full rate, sample late_pair then a hole, a pause before sample full
    m = e0 - 1 + 7
    k = 0
    while k < n // 2 and m < cycles:
        if k == late_pair + 1:
            m += hole
        if k == full:
            m += overflow
        case.rx_valid[m] = True
        k += 1
        m += 1
    case.message(e0 + 40, 300, 0, 576)
    case.message(e0 + 400, 1000, 0, 144)
    case.read_status(when=stop + 300)
    case.end(case.clock + 4)
    return case


def run_wrap():
    fill = 64300
    cycles = fill + 3000
    case = Case("wrap", 21, cycles)
    common_setup(case, 21, amp_states=(0, 1, 2))
    case.write(RLS_CONTROL, 0x60)
    case.streams()
    e0 = case.sync(10)
    case.traffic(e0, cycles - 300)

    def index(cycle):
        return cycle - e0 - 3

    # the index runs through 65535 inside a zero fill of both streams
    rx_fill = 1000
    case.fill = (2 * (rx_fill - 7) - 4, rx_fill, fill, 2 * fill + 8)
    case.message(100, 300, 0, 0)
    case.message(400, 800, 1, 0)
    after = rx_fill + fill + 100
    first = (index(after) + 150) % INDEX_MODULUS
    second = (first + 500) % INDEX_MODULUS
    case.message(after, first, 2, 0)
    case.message(after + 1, second, 1, 0)
    case.message(after + 2, (second - 300) % INDEX_MODULUS, 0, 0)
    case.message(after + 3, (first - 10) % INDEX_MODULUS, 0, 0)
    case.message(after + 1000, (index(after + 1000) + 40000) % INDEX_MODULUS, 0, 0)
    case.message(after + 1040, (index(after + 1040) + 200) % INDEX_MODULUS, 2, 0)
    case.read_status(when=cycles - 100)
    case.end(case.clock + 4)
    return case


def run_test_mode():
    cycles = 1400
    case = Case("test_mode", 22, cycles, flags=TEST_MODE)

    # the control port on clk_core, with clk_fab held still
    case.read(ID)
    case.read(CAPABILITY)
    case.read(RX_CONTROL)
    case.read(CLASS_T[0])
    case.read(RLS_CONTROL)
    case.write(CLASS_T[0], 0x0555)
    case.read(CLASS_T[0])
    case.write(STAGE + 4 * 3, 0x1234ABCD)
    case.read(STAGE + 4 * 3)
    case.write(BANK_COMMIT, 9)
    case.read(BANK + 64 * 9 + 4 * 3)
    case.read(BANK_COMMIT)

    # receive samples pass unmodified before the restart and are counted
    # as missed after it, because no transmit sample ever arrives
    case.streams()
    for start, stop in ((8, 60), (130, 300), (420, 700), (900, 1100)):
        for m in range(start, stop):
            case.rx_valid[m] = True
    case.sync(100)
    case.read(SCHED_STATUS, when=320)
    case.read(RX_STATUS)
    case.read(RX_MISSED)

    # rst_n in mid-traffic takes every domain at the next edge
    case.sync(400)
    case.rstn(500, 0)
    case.read(ID, when=504)
    case.read(CLASS_T[0], error=True)
    case.read(SCHED_STATUS, error=True)
    case.rstn(560, 1)
    case.read(RX_CONTROL, either=True)
    case.read(CLASS_T[0])
    case.read(SCHED_STATUS)
    case.read(RX_STATUS)
    case.read(RX_MISSED)

    # a pulse of one core cycle is enough to reset the block
    case.sync(800)
    case.write(CLASS_T[0], 0x0666, when=900)
    case.read(CLASS_T[0])
    case.read(SCHED_STATUS)
    case.rstn(1000, 0)
    case.rstn(1001, 1)
    case.read(CLASS_T[0], when=1010)
    case.read(SCHED_STATUS)
    case.read(RX_MISSED, when=1150)
    case.end(case.clock + 4)
    return case


RUNS = {
    "workload": run_workload,
    "gaps": run_gaps,
    "reset_core": run_reset_core,
    "reset_bus": run_reset_bus,
    "sync": run_sync,
    "sched": run_sched,
    "collide": run_collide,
    "window144": run_window,
    "swap_p": run_swap_p,
    "swap_snap": run_swap_snap,
    "underflow": run_underflow,
    "wrap": run_wrap,
    "test_mode": run_test_mode,
}


def main(names):
    for name in names or RUNS:
        case = RUNS[name]()
        case.generate()


if __name__ == "__main__":
    main(sys.argv[1:])
