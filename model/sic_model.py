from bisect import bisect_right
from collections import deque
from dataclasses import dataclass, field, replace

LEAD = 64
SETS = 64
BANK_TAPS = 16
INDEX_MODULUS = 1 << 16
SPAN = {8: 96, 12: 160, 16: 256}
UPDATE_OFFSET = 16
HISTOGRAM_THRESHOLDS = [j * j * 128 for j in range(1, 16)]
COUNT_LIMIT = (1 << 16) - 1


# number formats

def round_shift(value, shift):
    """round(v, s): add half an output LSB, then shift right arithmetically."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to the signed range of the given width."""
    return min(max(value, -(1 << (bits - 1))), (1 << (bits - 1)) - 1)


def usat(value, bits):
    """Clamp to 0 .. 2^bits - 1."""
    return min(max(value, 0), (1 << bits) - 1)


def headroom(value, bits=32):
    """Largest left shift that keeps value inside the signed range of bits."""
    return bits - 1 - (value if value >= 0 else ~value).bit_length()


def pack(c):
    """32-bit bus word of a complex value, I in bits 31:16."""
    return ((c[0] & 0xFFFF) << 16) | (c[1] & 0xFFFF)


def unpack(word):
    """Complex value of a 32-bit bus word."""
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def pack_message(index, amp_state, window):
    """Scheduler message word."""
    return ((index & 0xFFFF) << 16) | ((amp_state & 0xF) << 12) | (window & 0xFFF)


def pack_table_entry(set_a, set_b, weight):
    """TABLE register word."""
    return (set_a & 0x3F) | ((set_b & 0x3F) << 8) | ((weight & 0x1FF) << 16)


# basis generator

def basis(x):
    """Basis terms of one transmit sample: (b1, b3, b5, p16)."""
    xi, xq = x
    p16 = usat((xi * xi + xq * xq) >> 15, 16)
    q16 = usat(round_shift(p16 * p16, 15), 16)
    b3 = (sat(round_shift(xi * p16, 15), 16), sat(round_shift(xq * p16, 15), 16))
    b5 = (sat(round_shift(xi * q16, 15), 16), sat(round_shift(xq * q16, 15), 16))
    return (xi, xq), b3, b5, p16


# kernel filter

def tap_order(t):
    """Basis order (1, 3 or 5) of tap t."""
    return (1, 3, 5)[t % 3]


def tap_delay(t):
    """Delay of tap t in transmit samples."""
    return t // 3


def regressor(terms, k, taps):
    """Basis values of estimate k; terms[n] is basis() of transmit sample n."""
    vector = []
    for t in range(taps):
        n = 2 * k + 1 - tap_delay(t)
        vector.append(terms[n][t % 3] if n >= 0 else (0, 0))
    return vector


def kernel(coefficients, vector):
    """Estimate y of one regressor with one coefficient set."""
    acc_i = 0
    acc_q = 0
    for (ci, cq), (bi, bq) in zip(coefficients, vector):
        acc_i += ci * bi - cq * bq
        acc_q += ci * bq + cq * bi
    return sat(round_shift(acc_i, 15), 16), sat(round_shift(acc_q, 15), 16)


# receive path

def subtract(rx, y):
    """Residual of one receive sample and its estimate."""
    return sat(rx[0] - y[0], 16), sat(rx[1] - y[1], 16)


# classifier

def histogram_bin(p16):
    """Amplitude bin (0 to 15) of one sample power."""
    return bisect_right(HISTOGRAM_THRESHOLDS, p16)


def power_class(mean, thresholds):
    """Number of the thresholds CLASS_T1 to CLASS_T3 that mean reaches."""
    return sum(mean >= threshold for threshold in thresholds)


@dataclass
class Statistics:
    """Statistics of one symbol, latched at the swap that closes it."""
    index: int
    total: int
    count: int
    peak: int
    histogram: tuple
    mean: int
    power_class: int


class Classifier:
    """Per-symbol sum, count, peak and histogram of p16."""

    def __init__(self, thresholds):
        self.thresholds = tuple(thresholds)
        self.latched = None
        self.clear()

    def clear(self):
        self.total = 0
        self.count = 0
        self.peak = 0
        self.histogram = [0] * 16

    def add(self, p16):
        # the sum takes only the samples that the count takes
        if self.count < COUNT_LIMIT:
            self.count += 1
            self.total += p16
        self.peak = max(self.peak, p16)
        b = histogram_bin(p16)
        self.histogram[b] = min(self.histogram[b] + 1, COUNT_LIMIT)

    def latch(self, index):
        """Close the symbol at a swap on estimate index and start the next."""
        mean = self.total // self.count if self.count else 0
        self.latched = Statistics(index, self.total, self.count, self.peak,
                                  tuple(self.histogram), mean,
                                  power_class(mean, self.thresholds))
        self.clear()
        return self.latched

    @property
    def current_class(self):
        """Class used by a selection now (0 before the first latch)."""
        return self.latched.power_class if self.latched else 0


# blender and swap

def blend(set_a, set_b, weight):
    """Shadow set B + round(w * (A - B), 8), per component."""
    return [(b[0] + round_shift(weight * (a[0] - b[0]), 8),
             b[1] + round_shift(weight * (a[1] - b[1]), 8))
            for a, b in zip(set_a, set_b)]


def swap(shadow, correction):
    """Active set loaded at a swap: sat(shadow + correction, 16)."""
    return [(sat(s[0] + c[0], 16), sat(s[1] + c[1], 16))
            for s, c in zip(shadow, correction)]


def add_change(coefficients, change):
    """Coefficient set after an RLS change d, saturated to 16 bits."""
    return swap(coefficients, change)


# scheduler acceptance

def in_lead_range(boundary, reference):
    """(boundary - reference) mod 2^16 lies in [LEAD, 2^15)."""
    return LEAD <= (boundary - reference) % INDEX_MODULUS < INDEX_MODULUS // 2


def accept_on_arrival(boundary, index, last=None):
    """Arrival rule against the current index and the newest queued boundary."""
    if not in_lead_range(boundary, index):
        return False
    return last is None or in_lead_range(boundary, last)


def accept_at_head(boundary, index):
    """Rule checked again when the message reaches the head of the queue."""
    return in_lead_range(boundary, index)


# rls engine

def update_schedule(boundary, window, taps):
    """Estimates n_u used by the updates of one window."""
    span = SPAN[taps]
    starts = []
    u = 0
    while UPDATE_OFFSET + (u + 1) * span <= window:
        starts.append(boundary + UPDATE_OFFSET + u * span)
        u += 1
    return starts


def p_identity(taps, p_init):
    """P = P_INIT times the identity."""
    return [[(p_init if i == j else 0, 0) for j in range(taps)] for i in range(taps)]


def normalised_reciprocal(den):
    """(sh, r) of a clamped den: leading zeros in 40 bits and 2^56 / (den << sh)."""
    shift = 40 - den.bit_length()
    return shift, min((1 << 56) // (den << shift), (1 << 17) - 1)


@dataclass
class RlsStep:
    """Intermediate values and the new P of one update."""
    g: list
    acc: int
    den: int
    shift: int
    reciprocal: int
    gain: list
    z: int
    v: list
    p: list


def rls_update(p, u, forgetting_shift, p_init):
    """Gain, reciprocal and P update for regressor u (P is not modified)."""
    taps = len(u)

    # g = P u
    g = []
    for row in p:
        acc_i = 0
        acc_q = 0
        for (pi, pq), (ui, uq) in zip(row, u):
            acc_i += pi * ui - pq * uq
            acc_q += pi * uq + pq * ui
        g.append((sat(round_shift(acc_i, 15), 32), sat(round_shift(acc_q, 15), 32)))

    # denominator and normalised reciprocal
    acc = sum(ui * gi + uq * gq for (ui, uq), (gi, gq) in zip(u, g))
    den = round_shift(acc, 15) + (1 << 24) - (1 << (24 - forgetting_shift))
    den = min(max(den, 1 << 20), (1 << 40) - 1)
    shift, reciprocal = normalised_reciprocal(den)

    # gain and block-scaled g
    gain = [(sat(round_shift(gi * reciprocal, 32 - shift), 32),
             sat(round_shift(gq * reciprocal, 32 - shift), 32)) for gi, gq in g]
    z = min([14] + [headroom(c) for pair in g for c in pair])
    v = [(sat(round_shift(gi << z, 14), 18), sat(round_shift(gq << z, 14), 18))
         for gi, gq in g]

    # P - k v^H, then leak toward P_INIT on the diagonal
    leak = round_shift(p_init, forgetting_shift)
    new_p = []
    for i in range(taps):
        ki, kq = gain[i]
        row = []
        for j in range(taps):
            vi, vq = v[j]
            pi = sat(p[i][j][0] - round_shift(ki * vi + kq * vq, 10 + z), 32)
            pq = sat(p[i][j][1] - round_shift(kq * vi - ki * vq, 10 + z), 32)
            diagonal = leak if i == j else 0
            row.append((sat(pi - round_shift(pi, forgetting_shift) + diagonal, 32),
                        sat(pq - round_shift(pq, forgetting_shift), 32)))
        new_p.append(row)

    return RlsStep(g, acc, den, shift, reciprocal, gain, z, v, new_p)


def coefficient_change(gain, e):
    """d[t] = sat(round(conj(k[t]) * e, 24), 16)."""
    ei, eq = e
    return [(sat(round_shift(ki * ei + kq * eq, 24), 16),
             sat(round_shift(ki * eq - kq * ei, 24), 16)) for ki, kq in gain]


# whole datapath

def zero_set(taps):
    return [(0, 0)] * taps


@dataclass
class Config:
    """Configuration of one block; bank is 64 sets of 16 complex taps."""
    taps: int = 12
    bank: list = field(default_factory=lambda: [[(0, 0)] * BANK_TAPS for _ in range(SETS)])
    table: list = field(default_factory=lambda: [(0, 0, 0)] * SETS)
    thresholds: tuple = (0x0400, 0x1000, 0x4000)
    cancel_enable: bool = True
    rls_enable: bool = True
    forgetting_shift: int = 6
    p_init: int = 0x10000000

    def check(self):
        """Raise ValueError for a value that the registers cannot hold."""
        if self.taps not in SPAN:
            raise ValueError("taps must be 8, 12 or 16")
        if len(self.bank) != SETS or any(len(s) != BANK_TAPS for s in self.bank):
            raise ValueError("bank must hold 64 sets of 16 taps")
        if len(self.table) != SETS:
            raise ValueError("table must hold 64 entries")
        for set_a, set_b, weight in self.table:
            if not (0 <= set_a < SETS and 0 <= set_b < SETS and 0 <= weight < 512):
                raise ValueError("table entry out of range")
        if not 3 <= self.forgetting_shift <= 10:
            raise ValueError("forgetting shift must be 3 to 10")


@dataclass
class Boundary:
    """Scheduler message; arrival is the current index at the accepting edge.

    arrival counts estimates since the restart without wrapping. It defaults
    to the previous message's boundary (0 for the first). missed marks a
    boundary whose shadow set is not ready in time.
    """
    index: int
    amp_state: int = 0
    window: int = 0
    arrival: int = None
    missed: bool = False


@dataclass
class Message:
    """Outcome of one scheduler message; target is its boundary without wrapping."""
    boundary: Boundary
    arrival: int
    target: int
    outcome: str = "pending"
    selection: tuple = None


@dataclass
class Swap:
    """One swap: the selection, the shadow set and the sets loaded at index."""
    index: int
    amp_state: int
    window: int
    power_class: int
    set_a: int
    set_b: int
    weight: int
    shadow: list
    active: list
    correction: list


@dataclass
class Write:
    """One coefficient write at estimate index from the update at estimate update."""
    index: int
    update: int
    change: list
    active: list
    correction: list


@dataclass
class Update:
    """One RLS update at estimate index; step.p is P after it, change is d."""
    index: int
    regressor: list
    residual: tuple
    step: RlsStep
    change: list
    outcome: str = "pending"
    applied_at: int = None


@dataclass
class Counters:
    """Event counts since construction; the registers saturate at 65535."""
    rx_missed: int = 0
    sched_accepted: int = 0
    sched_rejected: int = 0
    swap_count: int = 0
    swap_missed: int = 0
    rls_updates: int = 0
    rls_dropped: int = 0


@dataclass
class Trace:
    """Record of one run; skipped lists updates not started because the engine was busy."""
    swaps: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    updates: list = field(default_factory=list)
    skipped: list = field(default_factory=list)
    statistics: list = field(default_factory=list)
    messages: list = field(default_factory=list)
    counters: Counters = None
    active: list = None
    correction: list = None


@dataclass
class Result:
    """Residual per receive sample, estimate per transmit pair, and the trace."""
    residual: list
    estimates: list
    trace: Trace


class Canceller:
    """Bit-exact state of one block from reset; run() is one restart epoch."""

    def __init__(self, config):
        config.check()
        self.config = config
        self.active = zero_set(config.taps)
        self.correction = zero_set(config.taps)
        self.p = p_identity(config.taps, config.p_init)
        self.classifier = Classifier(config.thresholds)
        self.counters = Counters()
        self.pending = None

    def restart_p(self):
        """RLS_CONTROL restart: P back to P_INIT times the identity."""
        self.p = p_identity(self.config.taps, self.config.p_init)

    def clear_correction(self):
        """BLEND_CONTROL write with bit 0 set."""
        self.correction = zero_set(self.config.taps)

    def selection(self, amp_state):
        """(class, set A, set B, weight, shadow) for a claim now."""
        power = self.classifier.current_class
        set_a, set_b, weight = self.config.table[power * 16 + amp_state]
        weight = min(weight, 256)
        taps = self.config.taps
        shadow = blend(self.config.bank[set_a][:taps], self.config.bank[set_b][:taps], weight)
        return power, set_a, set_b, weight, shadow

    def run(self, tx, rx, boundaries=(), missing=()):
        """Run tx and rx samples numbered from a restart; returns a Result.

        tx and rx are lists of (i, q). boundaries is a list of Boundary.
        missing holds estimate numbers treated as absent from the FIFO.
        Configuration changes between runs take effect, except taps.
        """
        config = self.config
        config.check()
        self.classifier.thresholds = tuple(config.thresholds)
        taps = config.taps
        span = SPAN[taps]
        counters = self.counters
        trace = Trace()
        missing = set(missing)

        # restart clears the live statistics and drops a pending change
        self.classifier.clear()
        if self.pending is not None:
            self.pending.outcome = "dropped"
            counters.rls_dropped += 1
            self.pending = None

        terms = [basis(x) for x in tx]
        pairs = len(tx) // 2

        arrivals = []
        previous = 0
        for message in boundaries:
            arrival = previous if message.arrival is None else message.arrival
            if arrival < 0 or not 0 <= message.amp_state < 16 or not 0 <= message.window < 4096:
                raise ValueError("boundary out of range")
            target = arrival + (message.index - arrival) % INDEX_MODULUS
            record = Message(message, arrival, target)
            trace.messages.append(record)
            arrivals.append(record)
            previous = target
        arrivals.sort(key=lambda record: record.arrival)
        arrivals = deque(arrivals)

        queue = deque()
        schedule = deque()
        last_start = None
        estimates = []
        residual = []

        def claim(index):
            while queue and not accept_at_head(queue[0].boundary.index, index):
                queue.popleft().outcome = "rejected at head"
                counters.sched_rejected += 1
            if queue:
                queue[0].selection = self.selection(queue[0].boundary.amp_state)

        for k in range(pairs):

            # message arrivals against the index before this start
            while arrivals and arrivals[0].arrival == k:
                record = arrivals.popleft()
                last = queue[-1].boundary.index if queue else None
                if len(queue) >= 2:
                    record.outcome = "not ready"
                elif accept_on_arrival(record.boundary.index, k, last):
                    record.outcome = "queued"
                    counters.sched_accepted += 1
                    queue.append(record)
                    if len(queue) == 1:
                        claim(k)
                else:
                    record.outcome = "rejected on arrival"
                    counters.sched_rejected += 1

            # swap at the named estimate
            if queue and queue[0].target == k:
                record = queue.popleft()
                message = record.boundary
                if message.missed:
                    record.outcome = "missed"
                    counters.swap_missed += 1
                else:
                    record.outcome = "swapped"
                    counters.swap_count += 1
                    power, set_a, set_b, weight, shadow = record.selection
                    self.active = swap(shadow, self.correction)
                    trace.statistics.append(self.classifier.latch(k))
                    trace.swaps.append(Swap(k, message.amp_state, message.window, power,
                                            set_a, set_b, weight, shadow,
                                            list(self.active), list(self.correction)))
                    if self.pending is not None:
                        self.pending.outcome = "dropped"
                        counters.rls_dropped += 1
                        self.pending = None
                    if config.rls_enable:
                        schedule = deque(update_schedule(k, message.window, taps))
                claim(k)

            # coefficient write
            if self.pending is not None and self.pending.index + span == k:
                update = self.pending
                self.pending = None
                if update.change is None:
                    update.outcome = "dropped"
                    counters.rls_dropped += 1
                else:
                    update.outcome = "applied"
                    update.applied_at = k
                    self.active = add_change(self.active, update.change)
                    self.correction = add_change(self.correction, update.change)
                    trace.writes.append(Write(k, update.index, update.change,
                                              list(self.active), list(self.correction)))

            # estimate and classifier
            vector = regressor(terms, k, taps)
            y = kernel(self.active, vector)
            estimates.append(y)
            self.classifier.add(terms[2 * k][3])
            self.classifier.add(terms[2 * k + 1][3])

            # receive sample k
            if k < len(rx):
                if k in missing:
                    counters.rx_missed += 1
                    residual.append(rx[k])
                elif config.cancel_enable:
                    residual.append(subtract(rx[k], y))
                else:
                    residual.append(rx[k])

            # update start
            if schedule and schedule[0] == k:
                schedule.popleft()
                if last_start is not None and k < last_start + span:
                    trace.skipped.append(k)
                else:
                    last_start = k
                    step = rls_update(self.p, vector, config.forgetting_shift, config.p_init)
                    self.p = step.p
                    counters.rls_updates += 1
                    # a residual without its estimate would pull the coefficients toward rx
                    applied = k < len(rx) and k not in missing and config.cancel_enable
                    e = residual[k] if applied else None
                    change = coefficient_change(step.gain, e) if e is not None else None
                    update = Update(k, vector, e, step, change)
                    trace.updates.append(update)
                    self.pending = update

        # receive samples without an estimate
        for k in range(pairs, len(rx)):
            counters.rx_missed += 1
            residual.append(rx[k])

        trace.counters = replace(counters)
        trace.active = list(self.active)
        trace.correction = list(self.correction)
        return Result(residual, estimates, trace)


def run_scenario(config, tx, rx, boundaries=(), missing=()):
    """One restart epoch from reset; returns a Result."""
    return Canceller(config).run(tx, rx, boundaries, missing)
