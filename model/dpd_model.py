#!/usr/bin/env python3
# ------------------------------------------------------------------
# dpd_model.py    Bit-accurate reference model of Flamingo-DPD
# ------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

# ==================================================================
# Sizes and windows
# ==================================================================

MAX_TERMS        = 8
RESET_TERMS      = 6
COEF_ONE         = 1024
OUTPUT_BITS      = 16
CLIP_COUNT_MAX   = 0xFFFF
TERM_ORDERS      = ((0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (1, 2), (2, 1), (0, 2))

RECORD_WORDS     = 512
RECORD_SAMPLES   = 2 * RECORD_WORDS
BANK_WORDS       = 256
BANK_NAMES       = ("re0", "im0", "re1", "im1")
RECORD_NAMES     = ("fb0", "fb1", "act0", "act1")

FILTER_TAPS      = 4
FILTER_PHASES    = 16
FILTER_SHIFT     = 10
PRODUCT_SHIFT    = 2

WINDOW_START     = 3
CORR_LAGS        = 128
CORR_PAIRS       = 128
COV_PAIRS        = 446
COV_BASE         = 128

STATUS_ADDRESS     = 0x004
CLIP_COUNT_ADDRESS = 0x00A
CLIPPED_BIT        = 8


# ==================================================================
# Fixed-point helpers
# ==================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits=32):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed(word, bits):
    return wrap(word, bits)


def unsigned(value, bits=32):
    return value & ((1 << bits) - 1)


# ==================================================================
# Word formats
# ==================================================================

def pack_stream(i, q):
    return unsigned(q, 16) << 16 | unsigned(i, 16)


def unpack_stream(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_lane(i, q):
    return unsigned(q, 12) << 12 | unsigned(i, 12)


def unpack_lane(word):
    return signed(word, 12), signed(word >> 12, 12)


def pack_coef(re, im):
    return unsigned(im, 12) << 16 | unsigned(re, 12)


def unpack_coef(word):
    return signed(word, 12), signed(word >> 16, 12)


# ==================================================================
# Complex products
# ==================================================================

def conj(a):
    return a[0], -a[1]


def product(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def scaled_product(a, b):
    re, im = product(a, b)
    return rnd(re, PRODUCT_SHIFT), rnd(im, PRODUCT_SHIFT)


# ==================================================================
# Basis terms
# ==================================================================

def reset_terms(num_terms):
    return min(RESET_TERMS, num_terms)


def clamp_terms(value, num_terms):
    return max(1, min(num_terms, value))


def entry_count(terms):
    return terms * (terms + 1) // 2 + terms


def quantize12(i, q):
    return sat(rnd(i, 4), 12), sat(rnd(q, 4), 12)


def magnitudes(x):
    power = x[0] * x[0] + x[1] * x[1]
    m2 = min(power >> 11, 2047)
    m4 = (m2 * m2) >> 11
    return m2, m4


def basis_terms(history, count):
    """Terms t < count from history = (x(n), x(n-1), x(n-2)), 12-bit each."""
    m2, m4 = magnitudes(history[0])
    scales = (None, m2, m4)
    terms = []
    for k, d in TERM_ORDERS[:count]:
        x = history[d]
        if k == 0:
            terms.append(x)
        else:
            re = sat(rnd(x[0] * scales[k], 11), 12)
            im = sat(rnd(x[1] * scales[k], 11), 12)
            terms.append((re, im))
    return terms


# ==================================================================
# Actuator
# ==================================================================

def identity_coefficients():
    return [(COEF_ONE, 0)] + [(0, 0)] * (MAX_TERMS - 1)


def actuator_rounded(history, coefficients, terms):
    """rnd(acc_re, 6) and rnd(acc_im, 6), before the output saturation."""
    acc_re = 0
    acc_im = 0
    for term, coef in zip(basis_terms(history, terms), coefficients[:terms]):
        acc_re += coef[0] * term[0] - coef[1] * term[1]
        acc_im += coef[0] * term[1] + coef[1] * term[0]
    return rnd(acc_re, 6), rnd(acc_im, 6)


def clipped(rounded):
    """True when sat_16 changes the real part, the imaginary part or both."""
    return any(sat(part, OUTPUT_BITS) != part for part in rounded)


def actuator_sample(history, coefficients, terms):
    re, im = actuator_rounded(history, coefficients, terms)
    return sat(re, OUTPUT_BITS), sat(im, OUTPUT_BITS)


class Actuator:
    """Sample-accurate actuator: delay line, active set, TERMS_ACT and the clip count.

    clear_on_read gives release 2.1, in which a read of CLIP_COUNT also clears it.
    """

    def __init__(self, num_terms=RESET_TERMS, clear_on_read=False):
        self.num_terms = num_terms
        self.clear_on_read = clear_on_read
        self.reset()

    def reset(self):
        self.previous = (0, 0)
        self.before_previous = (0, 0)
        self.coefficients = identity_coefficients()
        self.terms = reset_terms(self.num_terms)
        self.clear_clip()

    def clear_clip(self):
        """A STATUS write with bit 8 set clears CLIPPED and CLIP_COUNT."""
        self.clip_flag = False
        self.clip_count = 0

    def access(self, write, address, data=0):
        """Clip side of one register access: CLIP_COUNT for its read, None otherwise.

        An access acts before a sample counted in the core cycle in which it is
        executed, so it is applied ahead of that sample's step.
        """
        if write:
            if address == STATUS_ADDRESS and data >> CLIPPED_BIT & 1:
                self.clear_clip()
            return None
        if address != CLIP_COUNT_ADDRESS:
            return None
        count = self.clip_count
        if self.clear_on_read:
            self.clip_count = 0
        return count

    def load(self, coefficients, terms):
        padded = list(coefficients) + [(0, 0)] * MAX_TERMS
        self.coefficients = padded[:self.num_terms] + [(0, 0)] * (MAX_TERMS - self.num_terms)
        self.terms = clamp_terms(terms, self.num_terms)

    def step(self, word):
        x = quantize12(*unpack_stream(word))
        history = (x, self.previous, self.before_previous)
        self.before_previous = self.previous
        self.previous = x
        rounded = actuator_rounded(history, self.coefficients, self.terms)
        if clipped(rounded):
            self.clip_flag = True
            self.clip_count = min(self.clip_count + 1, CLIP_COUNT_MAX)
        return pack_stream(*(sat(part, OUTPUT_BITS) for part in rounded))

    def run(self, words):
        return [self.step(word) for word in words]


def actuator_outputs(words, coefficients, terms, num_terms=RESET_TERMS):
    """Outputs of one coefficient set for a stream that starts after core reset."""
    actuator = Actuator(num_terms)
    actuator.load(coefficients, terms)
    return actuator.run(words)


# ==================================================================
# Fractional-delay filter
# ==================================================================

def round_half_away(value):
    magnitude = (abs(value) * 2 + 1) // 2
    return int(magnitude) if value >= 0 else -int(magnitude)


def lagrange_table():
    """h_k(mu) for mu = 0..15, k = 0..3, nodes -1, 0, 1, 2."""
    table = []
    for mu in range(FILTER_PHASES):
        u = Fraction(mu, FILTER_PHASES)
        basis = (
            -u * (u - 1) * (u - 2) / 6,
            (u + 1) * (u - 1) * (u - 2) / 2,
            -(u + 1) * u * (u - 2) / 2,
            (u + 1) * u * (u - 1) / 6,
        )
        table.append(tuple(round_half_away((1 << FILTER_SHIFT) * value) for value in basis))
    return table


def filter_feedback(feedback, delay0, delay1, table=None):
    """g(m) for every m whose four taps lie in the record, None elsewhere."""
    table = lagrange_table() if table is None else table
    output = [None] * len(feedback)
    for m in range(1, len(feedback) - 2):
        taps = table[delay0 if m % 2 == 0 else delay1]
        sum_re = 0
        sum_im = 0
        for k in range(FILTER_TAPS):
            sample = feedback[m - 1 + k]
            sum_re += taps[k] * sample[0]
            sum_im += taps[k] * sample[1]
        output[m] = (sat(rnd(sum_re, FILTER_SHIFT), 12), sat(rnd(sum_im, FILTER_SHIFT), 12))
    return output


# ==================================================================
# Records
# ==================================================================

def interleave(lane0, lane1):
    sequence = []
    for even, odd in zip(lane0, lane1):
        sequence.append(even)
        sequence.append(odd)
    return sequence


def split(sequence):
    return list(sequence[0::2]), list(sequence[1::2])


def actuator_samples(act0, act1):
    return [quantize12(*unpack_stream(word)) for word in interleave(act0, act1)]


def feedback_samples(fb0, fb1):
    return [unpack_lane(word) for word in interleave(fb0, fb1)]


def at(sequence, index):
    if index < 0 or index >= len(sequence) or sequence[index] is None:
        raise IndexError(f"sample {index} lies outside the record")
    return sequence[index]


# ==================================================================
# Correlation pass
# ==================================================================

def correlation(g, z):
    """C0(l) and C1(l), l = 0..127, as 32-bit (re, im) pairs."""
    lanes = []
    for lane in range(2):
        sums = []
        for lag in range(CORR_LAGS):
            acc_re = 0
            acc_im = 0
            for pair in range(CORR_PAIRS):
                n = WINDOW_START + 2 * pair + lane
                re, im = scaled_product(at(g, n + lag), conj(at(z, n)))
                acc_re = wrap(acc_re + re)
                acc_im = wrap(acc_im + im)
            sums.append((acc_re, acc_im))
        lanes.append(sums)
    return lanes


def peak_metrics(lane0, lane1):
    return [abs(a[0] + b[0]) + abs(a[1] + b[1]) for a, b in zip(lane0, lane1)]


def peak_lag(lane0, lane1):
    best_lag = 0
    best_metric = -1
    for lag, metric in enumerate(peak_metrics(lane0, lane1)):
        if metric > best_metric:
            best_lag = lag
            best_metric = metric
    return best_lag


# ==================================================================
# Covariance pass
# ==================================================================

@dataclass(frozen=True)
class Entry:
    kind: str
    row: int
    column: int


def entry_order(terms):
    entries = []
    for i in range(terms):
        for j in range(i, terms):
            entries.append(Entry("R", i, j))
    for i in range(terms):
        entries.append(Entry("P", i, -1))
    return entries


def covariance(g, z, lag, terms):
    """R (upper triangle) then P for each lane, as 32-bit (re, im) pairs."""
    entries = entry_order(terms)
    lanes = []
    for lane in range(2):
        sums = [(0, 0)] * len(entries)
        for pair in range(COV_PAIRS):
            n = WINDOW_START + 2 * pair + lane
            history = (at(g, n + lag), at(g, n - 1 + lag), at(g, n - 2 + lag))
            basis = basis_terms(history, terms)
            target = at(z, n)
            for e, entry in enumerate(entries):
                if entry.kind == "R":
                    re, im = scaled_product(basis[entry.row], conj(basis[entry.column]))
                else:
                    re, im = scaled_product(conj(basis[entry.row]), target)
                sums[e] = (wrap(sums[e][0] + re), wrap(sums[e][1] + im))
        lanes.append(sums)
    return lanes


# ==================================================================
# Reduction
# ==================================================================

@dataclass
class Reduction:
    lag: int
    terms: int
    entries: int
    correlation: list
    covariance: list
    banks: dict

    def written(self):
        return COV_BASE + self.entries


def reduce_records(fb0, fb1, act0, act1, delay0, delay1, terms, previous=None, fill=0):
    """LAG and bank contents after one reduction of the given record words.

    Bank words at or above 128 + E keep their value from previous (a dict of
    bank name to 256 signed words), or fill where no previous contents are given.
    """
    for name, words in zip(RECORD_NAMES, (fb0, fb1, act0, act1)):
        if len(words) != RECORD_WORDS:
            raise ValueError(f"record {name} has {len(words)} words, not {RECORD_WORDS}")
    if not 1 <= terms <= MAX_TERMS:
        raise ValueError(f"TERMS {terms} outside 1..{MAX_TERMS}")

    z = actuator_samples(act0, act1)
    g = filter_feedback(feedback_samples(fb0, fb1), delay0, delay1)

    corr = correlation(g, z)
    lag = peak_lag(*corr)
    cov = covariance(g, z, lag, terms)

    banks = {}
    for name in BANK_NAMES:
        if previous is None:
            banks[name] = [fill] * BANK_WORDS
        else:
            banks[name] = list(previous[name])
    for lane in range(2):
        re_bank = banks[f"re{lane}"]
        im_bank = banks[f"im{lane}"]
        for address, value in enumerate(corr[lane]):
            re_bank[address] = value[0]
            im_bank[address] = value[1]
        for e, value in enumerate(cov[lane]):
            re_bank[COV_BASE + e] = value[0]
            im_bank[COV_BASE + e] = value[1]
    return Reduction(lag, terms, entry_count(terms), corr, cov, banks)


# ==================================================================
# Hex files
# ==================================================================

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        if text.startswith("@"):
            raise ValueError(f"{path}: address records are not used in these files")
        words.append(int(text, 16))
    return words


def write_hex(path, words, header):
    lines = [f"// {header}"] + [f"{unsigned(word):08x}" for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


# ==================================================================
# Command line
# ==================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reduce four record files as the accumulation engine does.")
    parser.add_argument("records", help="folder with fb0.hex, fb1.hex, act0.hex and act1.hex")
    parser.add_argument("--delay", type=lambda text: int(text, 0), default=0,
                        help="DELAY register word (DELAY0 in [3:0], DELAY1 in [11:8])")
    parser.add_argument("--terms", type=int, default=RESET_TERMS, help="TERMS at reduce start")
    parser.add_argument("--out", help="folder for re0.hex, im0.hex, re1.hex and im1.hex")
    args = parser.parse_args(argv)

    folder = Path(args.records)
    records = [read_hex(folder / f"{name}.hex") for name in RECORD_NAMES]
    result = reduce_records(*records, args.delay & 0xF, (args.delay >> 8) & 0xF, args.terms)

    print(f"LAG {result.lag}")
    print(f"written bank words 0..{result.written() - 1}")
    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        for name in BANK_NAMES:
            write_hex(out / f"{name}.hex", result.banks[name],
                      f"Written by model/dpd_model.py from {folder}; words from {result.written()} on are 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
