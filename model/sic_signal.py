import cmath
import math
import random
from dataclasses import dataclass

from .sic_model import (LEAD, SETS, BANK_TAPS, Boundary, Config, basis, blend,
                        sat, tap_delay, tap_order)


def fft(values):
    """In-place iterative radix-2 FFT of a list of complex values."""
    size = len(values)
    j = 0
    for i in range(1, size):
        bit = size >> 1
        while j & bit:
            j ^= bit
            bit >>= 1
        j |= bit
        if i < j:
            values[i], values[j] = values[j], values[i]
    length = 2
    while length <= size:
        step = cmath.exp(-2j * math.pi / length)
        half = length // 2
        for start in range(0, size, length):
            w = 1.0
            for i in range(start, start + half):
                odd = values[i + half] * w
                values[i + half] = values[i] - odd
                values[i] = values[i] + odd
                w *= step
        length *= 2
    return values


def ofdm(count, rms, seed, fft_size=256, used=100, prefix=18):
    """count transmit samples of an OFDM-like signal, RMS magnitude rms in LSB.

    Subcarriers carry random 16-QAM around DC (DC itself empty), each symbol
    gets a cyclic prefix, and both components saturate to 16 bits.
    """
    generator = random.Random(seed)
    levels = (-3, -1, 1, 3)
    samples = []
    while len(samples) < count:
        bins = [0j] * fft_size
        for offset in range(1, used // 2 + 1):
            for index in (offset, fft_size - offset):
                bins[index] = complex(generator.choice(levels), generator.choice(levels))
        # conjugating around the forward transform gives the inverse
        time = [value.conjugate() for value in fft([b.conjugate() for b in bins])]
        samples.extend(time[-prefix:] + time)
    samples = samples[:count]
    scale = rms / math.sqrt(sum(abs(s) ** 2 for s in samples) / len(samples))
    return [(sat(round(s.real * scale), 16), sat(round(s.imag * scale), 16)) for s in samples]


def leakage_set(taps, seed, levels=(0.35, 0.06, 0.02), decay=0.45):
    """Plausible leakage coefficients (Q1.15) with a random phase per tap."""
    generator = random.Random(seed)
    result = []
    for t in range(taps):
        size = levels[(tap_order(t) - 1) // 2] * decay ** tap_delay(t) * 32768
        phase = generator.uniform(0, 2 * math.pi)
        result.append((round(size * math.cos(phase)), round(size * math.sin(phase))))
    return result


def perturb(coefficients, error, seed):
    """Coefficients moved by complex Gaussian steps of error times each magnitude."""
    generator = random.Random(seed)
    result = []
    for ci, cq in coefficients:
        size = error * math.hypot(ci, cq) / math.sqrt(2)
        result.append((ci + generator.gauss(0, size), cq + generator.gauss(0, size)))
    return result


def leakage(tx, coefficients, noise_rms=0.0, seed=0):
    """Receive samples: tx through a memory polynomial with the kernel's tap map.

    coefficients may be floats (Q1.15 scale). Noise is complex Gaussian with
    RMS magnitude noise_rms in LSB, and the sum saturates to 16 bits.
    """
    generator = random.Random(seed)
    sigma = noise_rms / math.sqrt(2)
    terms = [basis(x) for x in tx]
    result = []
    for k in range(len(tx) // 2):
        acc = 0j
        for t, (ci, cq) in enumerate(coefficients):
            n = 2 * k + 1 - tap_delay(t)
            if n >= 0:
                bi, bq = terms[n][t % 3]
                acc += complex(ci, cq) * complex(bi, bq)
        acc /= 32768
        result.append((sat(round(acc.real + generator.gauss(0, sigma)), 16),
                       sat(round(acc.imag + generator.gauss(0, sigma)), 16)))
    return result


def power(samples):
    """Mean |x|^2 of a list of (i, q)."""
    if not samples:
        return 0.0
    return sum(i * i + q * q for i, q in samples) / len(samples)


@dataclass
class Scenario:
    config: Config
    tx: list
    rx: list
    boundaries: list
    true: list


def scenario(seed=1, estimates=20000, taps=12, rms=8000.0, first=LEAD, symbol=2624,
             window=576, error=0.08, noise_rms=4.0, weight=160):
    """Seeded scenario: leakage near the blend of stored sets 1 and 2.

    Every table entry selects sets 1 and 2 with the given weight, and
    boundaries fall at first, first + symbol, ... with window W.
    """
    first_set = leakage_set(taps, seed)
    second_set = perturb(first_set, 0.2, seed + 1)
    second_set = [(round(i), round(q)) for i, q in second_set]

    config = Config(taps=taps)
    pad = [(0, 0)] * (BANK_TAPS - taps)
    config.bank[1] = first_set + pad
    config.bank[2] = second_set + pad
    config.table = [(1, 2, weight)] * SETS

    shadow = blend(first_set, second_set, weight)
    true = perturb(shadow, error, seed + 2)
    tx = ofdm(2 * estimates, rms, seed + 3)
    rx = leakage(tx, true, noise_rms, seed + 4)
    boundaries = [Boundary(index % 65536, 0, window) for index in range(first, estimates, symbol)]
    return Scenario(config, tx, rx, boundaries, true)
