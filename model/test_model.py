#!/usr/bin/env python3
# ------------------------------------------------------------------
# test_model.py    Self-checks of the reference model and vectors
# ------------------------------------------------------------------

import argparse
import contextlib
import importlib
import io
import random
import sys
import tempfile
import traceback
from pathlib import Path

import dpd_model as model
import dpd_timing as timing

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, expected, what):
    if actual == expected:
        return
    if isinstance(actual, list) and isinstance(expected, list):
        if len(actual) != len(expected):
            raise AssertionError(f"{what}: {len(actual)} words, expected {len(expected)}")
        index = next(i for i, (a, b) in enumerate(zip(actual, expected)) if a != b)
        raise AssertionError(f"{what}: word {index} is {actual[index]}, expected {expected[index]}")
    raise AssertionError(f"{what}: got {actual}, expected {expected}")


# ==================================================================
# Actuator
# ==================================================================

CORNERS = (-32768, -32767, -32760, -9, -8, -1, 0, 1, 7, 8, 32759, 32760, 32767)


@test
def identity_gives_x12_shifted():
    generator = random.Random(1)
    words = [model.pack_stream(i, q) for i in CORNERS for q in CORNERS]
    words += [model.pack_stream(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
              for _ in range(500)]
    for num_terms in range(4, 9):
        actuator = model.Actuator(num_terms)
        for word in words:
            i, q = model.quantize12(*model.unpack_stream(word))
            expect(actuator.step(word), model.pack_stream(i << 4, q << 4), f"identity output of {word:08x}")


@test
def quantizer_rounding_and_saturation():
    expect(model.quantize12(32767, -32768), (2047, -2048), "rails")
    expect(model.quantize12(32759, -32760), (2047, -2047), "last values before the rails")
    expect(model.quantize12(32760, -32761), (2047, -2048), "first saturated values")
    expect(model.quantize12(7, 8), (0, 1), "positive half step")
    expect(model.quantize12(-8, -9), (0, -1), "negative half step rounds up")


@test
def magnitude_corners():
    expect(model.magnitudes((-2048, -2048)), (2047, 2046), "|x|^2 clamps at 2047")
    expect(model.magnitudes((2047, 0)), (2046, 2044), "full-scale real input")
    expect(model.magnitudes((0, 0)), (0, 0), "zero input")


@test
def hand_computed_actuator_sample():
    # x12 = 1024 - j512: |x|^2 = 640, T1 = 320 - j160; c1 = 512 + j256 gives 204800 + j0.
    actuator = model.Actuator(6)
    actuator.load([(0, 0), (512, 256)], 2)
    expect(model.unpack_stream(actuator.step(model.pack_stream(16384, -8192))), (3200, 0), "c1 * T1")


@test
def output_saturates_at_both_rails():
    word = model.pack_stream(32767, 32767)
    high = model.actuator_outputs([word] * 3, [(2047, 0)] * 8, 8, 8)
    low = model.actuator_outputs([word] * 3, [(-2048, 0)] * 8, 8, 8)
    expect(model.unpack_stream(high[2]), (32767, 32767), "positive rail")
    expect(model.unpack_stream(low[2]), (-32768, -32768), "negative rail")


def diagonal_words(values):
    return [model.pack_stream(16 * value, 16 * value) for value in values]


def clip_run(coefficient, values):
    actuator = model.Actuator(4)
    actuator.load([coefficient], 1)
    increments = []
    for word in diagonal_words(values):
        before = actuator.clip_count
        actuator.step(word)
        increments.append(actuator.clip_count - before)
    return actuator, increments


@test
def clip_parts_and_exact_rails():
    # On I = Q, 1 - j gives I = 32 x12 and Q = 0, 1 + j the reverse, 1057/1024 both.
    values = [1023, 1024, -1024, -1025, 1984, 1985, -1984, -1985]
    expect(clip_run((1024, -1024), values)[1], [0, 1, 0, 1, 1, 1, 1, 1], "1 - j, I only")
    expect(clip_run((1024, 1024), values)[1], [0, 1, 0, 1, 1, 1, 1, 1], "1 + j, Q only")
    expect(clip_run((1057, 0), values)[1], [0, 0, 0, 0, 0, 1, 0, 1], "1057/1024, both parts once")
    expect(clip_run((1024, 0), values + [2047, -2048])[1], [0] * 10, "identity")
    history = ((-1024, -1024), (0, 0), (0, 0))
    expect(model.actuator_rounded(history, [(1024, -1024)], 1), (-32768, 0), "exactly -32768")
    history = ((1984, 1984), (0, 0), (0, 0))
    expect(model.actuator_rounded(history, [(1057, 0)], 1), (32767, 32767), "exactly 32767")
    expect(model.clipped((32767, -32768)), False, "rails are not clipped")
    expect(model.clipped((0, 32768)), True, "Q above the rail")
    expect(model.clipped((-32769, 0)), True, "I below the rail")


@test
def clip_count_saturates_and_clears():
    actuator, increments = clip_run((2047, 0), [2047] * (model.CLIP_COUNT_MAX + 5))
    expect(actuator.clip_count, 0xFFFF, "count after 65,540 clipped samples")
    expect(actuator.clip_flag, True, "CLIPPED at the top")
    expect(sum(increments), model.CLIP_COUNT_MAX, "increments")
    actuator.clear_clip()
    expect((actuator.clip_flag, actuator.clip_count), (False, 0), "after a clear")
    actuator.step(diagonal_words([2047])[0])
    expect((actuator.clip_flag, actuator.clip_count), (True, 1), "first sample after a clear")
    actuator.step(diagonal_words([0])[0])
    expect((actuator.clip_flag, actuator.clip_count), (True, 1), "a sample that does not clip")
    actuator.reset()
    expect((actuator.clip_flag, actuator.clip_count), (False, 0), "after core reset")


CLIPPING = diagonal_words([2047])[0]
QUIET = diagonal_words([0])[0]


def clip_actuator(clear_on_read):
    actuator = model.Actuator(4, clear_on_read)
    actuator.load([(2047, 0)], 1)
    return actuator


def read_count(actuator, address=model.CLIP_COUNT_ADDRESS):
    return actuator.access(False, address)


def write_status(actuator, data=1 << model.CLIPPED_BIT):
    actuator.access(True, model.STATUS_ADDRESS, data)


@test
def clip_count_read_leaves_the_count_by_default():
    actuator = clip_actuator(False)
    actuator.run([CLIPPING] * 3)
    expect(read_count(actuator), 3, "read")
    expect((actuator.clip_flag, actuator.clip_count), (True, 3), "after the read")

    # Read and a counted sample in one core cycle
    expect(read_count(actuator), 3, "read in the cycle of a counted sample")
    actuator.step(CLIPPING)
    expect(actuator.clip_count, 4, "count after that cycle")

    write_status(actuator, 0xFF)
    expect((actuator.clip_flag, actuator.clip_count), (True, 4), "STATUS write with bit 8 clear")
    write_status(actuator)
    expect((actuator.clip_flag, actuator.clip_count), (False, 0), "STATUS write with bit 8 set")


@test
def clip_count_cleared_by_its_read():
    actuator = clip_actuator(True)
    actuator.run([CLIPPING] * 3)
    expect(read_count(actuator), 3, "read")
    expect((actuator.clip_flag, actuator.clip_count), (True, 0), "CLIPPED stays, count cleared")

    # Read and a counted sample in one core cycle
    actuator.run([CLIPPING, QUIET, CLIPPING])
    expect(read_count(actuator), 2, "read in the cycle of a counted sample")
    actuator.step(CLIPPING)
    expect(actuator.clip_count, 1, "count after that cycle")

    write_status(actuator, 0xFFFFFFFF)
    expect((actuator.clip_flag, actuator.clip_count), (False, 0), "STATUS write clears both")
    actuator.step(CLIPPING)
    actuator.reset()
    expect(read_count(actuator), 0, "read after core reset")


@test
def only_a_read_at_0x00a_clears():
    actuator = clip_actuator(True)
    actuator.run([CLIPPING] * 5)
    for page in range(1, 16):
        address = page << 8 | model.CLIP_COUNT_ADDRESS
        expect(read_count(actuator, address), None, f"read at {address:#05x}")
    expect(read_count(actuator, model.STATUS_ADDRESS), None, "STATUS read")
    actuator.access(True, model.CLIP_COUNT_ADDRESS, 0xFFFFFFFF)
    actuator.access(True, 0x100 | model.STATUS_ADDRESS, 0xFFFFFFFF)
    expect((actuator.clip_flag, actuator.clip_count), (True, 5), "after aliases and writes")
    expect(read_count(actuator), 5, "read at 0x00A")
    expect(actuator.clip_count, 0, "after the read at 0x00A")


@test
def clip_count_read_at_the_top():
    for clear_on_read, after in ((False, [0xFFFF, 0xFFFF]), (True, [1, 2])):
        actuator = clip_actuator(clear_on_read)
        actuator.clip_flag = True
        actuator.clip_count = model.CLIP_COUNT_MAX
        actuator.step(CLIPPING)
        expect(read_count(actuator), 0xFFFF, f"read at the top, clear_on_read {clear_on_read}")
        counts = []
        for word in (CLIPPING, CLIPPING):
            actuator.step(word)
            counts.append(actuator.clip_count)
        expect(counts, after, f"counting after the read, clear_on_read {clear_on_read}")


@test
def summed_reads_lose_no_sample():
    # Releases 1.1 and 2.0 read and then clear, and lose what is counted in between.
    for clear_on_read in (False, True):
        generator = random.Random(5)
        actuator = clip_actuator(clear_on_read)
        clipped = 0
        summed = 0
        between = 0
        for _ in range(3000):
            if generator.random() < 0.05:
                summed += read_count(actuator)
                if not clear_on_read:
                    for _ in range(generator.randint(0, 3)):
                        word = CLIPPING if generator.random() < 0.5 else QUIET
                        actuator.step(word)
                        clipped += word == CLIPPING
                        between += word == CLIPPING
                    write_status(actuator)
            word = CLIPPING if generator.random() < 0.3 else QUIET
            actuator.step(word)
            clipped += word == CLIPPING
        summed += actuator.clip_count
        expect(summed + between, clipped, f"samples accounted for, clear_on_read {clear_on_read}")
        if clear_on_read:
            expect(between, 0, "samples between a read and a clearing write")
        elif between == 0:
            raise AssertionError("no sample fell between a read and its clearing write")


@test
def inactive_terms_contribute_nothing():
    generator = random.Random(2)
    words = [model.pack_stream(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
             for _ in range(200)]
    coefficients = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(8)]
    for terms in range(1, 8):
        trimmed = coefficients[:terms] + [(0, 0)] * (8 - terms)
        expect(model.actuator_outputs(words, coefficients, terms, 8),
               model.actuator_outputs(words, trimmed, 8, 8), f"TERMS = {terms}")


@test
def swap_keeps_the_delay_line():
    generator = random.Random(3)
    words = [model.pack_stream(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
             for _ in range(100)]
    set_a = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(6)]
    set_b = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(6)]
    actuator = model.Actuator(6)
    actuator.load(set_a, 6)
    first = actuator.run(words[:37])
    actuator.load(set_b, 4)
    second = actuator.run(words[37:])
    expect(first, model.actuator_outputs(words, set_a, 6)[:37], "outputs before the swap")
    expect(second, model.actuator_outputs(words, set_b, 4)[37:], "outputs after the swap")


# ==================================================================
# Fractional-delay filter
# ==================================================================

@test
def lagrange_rows():
    table = model.lagrange_table()
    expect(len(table), 16, "phases")
    expect(table[0], (0, 1024, 0, 0), "mu = 0")
    expect(table[8], (-64, 576, 576, -64), "mu = 8")
    for mu, row in enumerate(table):
        if abs(sum(row) - 1024) > 2:
            raise AssertionError(f"mu = {mu}: taps sum to {sum(row)}")


@test
def lagrange_generator_agrees():
    path = ROOT / "model" / "gen_lagrange.py"
    if not path.exists():
        raise AssertionError("model/gen_lagrange.py is missing")
    generator = importlib.import_module("gen_lagrange")
    table = model.lagrange_table()
    expect([tuple(row) for row in generator.table()], table, "table of model/gen_lagrange.py")
    rtl = ROOT / "rtl" / "dpd_lagrange_table.v"
    if rtl.read_text() != generator.render([list(row) for row in table]):
        raise AssertionError("rtl/dpd_lagrange_table.v differs from the model's table")


@test
def zero_delay_passes_samples():
    generator = random.Random(4)
    feedback = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(1024)]
    g = model.filter_feedback(feedback, 0, 0)
    expect(g[1:1022], feedback[1:1022], "g(m) with mu = 0")
    expect((g[0], g[1022], g[1023]), (None, None, None), "outputs without four taps")


@test
def filter_saturates():
    feedback = [(-2048, 0), (2047, 0), (2047, 0), (-2048, 0)] * 4
    expect(model.filter_feedback(feedback, 8, 8)[5], (2047, 0), "mu = 8 on a full-scale pattern")


# ==================================================================
# Reduction
# ==================================================================

def constant_records():
    fb = [model.pack_lane(1000, 500)] * model.RECORD_WORDS
    act = [model.pack_stream(1600, -800)] * model.RECORD_WORDS
    return fb, fb, act, act


@test
def hand_computed_reduction():
    # u = 1000 + j500: m2 = 610, T1 = 298 + j149; z = 100 - j50 (-800 rounds to -50).
    result = model.reduce_records(*constant_records(), 0, 0, 2)
    expect(result.lag, 0, "lowest lag on a tie")
    for lane in range(2):
        expect(result.correlation[lane][77], (128 * 18750, 128 * 25000), "C(77)")
        expect(result.covariance[lane][0], (446 * 312500, 0), "R00")
        expect(result.covariance[lane][1], (446 * 93125, 0), "R01")
        expect(result.covariance[lane][3], (446 * 18750, 446 * -25000), "P0")
    expect(result.banks["re1"][129], 41533750, "re1 at 128 + 1")
    expect(result.banks["im0"][131], -11150000, "im0 at 128 + 3")


@test
def entry_order_and_count():
    expect([model.entry_count(t) for t in range(1, 9)], [2, 5, 9, 14, 20, 27, 35, 44], "E for T = 1..8")
    order = [(e.kind, e.row, e.column) for e in model.entry_order(3)]
    expect(order, [("R", 0, 0), ("R", 0, 1), ("R", 0, 2), ("R", 1, 1), ("R", 1, 2), ("R", 2, 2),
                   ("P", 0, -1), ("P", 1, -1), ("P", 2, -1)], "order for T = 3")
    for terms in range(1, 9):
        entries = model.entry_order(terms)
        expect(len(entries), model.entry_count(terms), f"entries for T = {terms}")
        if model.COV_BASE + len(entries) > model.BANK_WORDS:
            raise AssertionError(f"T = {terms} does not fit the bank")


@test
def windows_stay_inside_the_record():
    lowest = model.WINDOW_START - 2 - 1
    corr_highest = model.WINDOW_START + 2 * (model.CORR_PAIRS - 1) + 1 + model.CORR_LAGS - 1 + 2
    cov_highest = model.WINDOW_START + 2 * (model.COV_PAIRS - 1) + 1 + model.CORR_LAGS - 1 + 2
    expect(lowest, 0, "first tap read")
    expect(max(corr_highest, cov_highest), model.RECORD_SAMPLES - 1, "last tap read")
    expect(2 * model.COV_PAIRS, 892, "covariance samples")
    expect(2 * model.CORR_PAIRS, 256, "correlation samples")


@test
def accumulators_never_wrap():
    largest = model.rnd(2 * 2048 * 2048, model.PRODUCT_SHIFT)
    if largest * max(model.COV_PAIRS, model.CORR_PAIRS) >= 1 << 31:
        raise AssertionError("a full-scale record can overflow 32 bits")


@test
def later_reduction_keeps_upper_words():
    records = constant_records()
    previous = {name: [0x5A5A0000 + index for index in range(256)] for name in model.BANK_NAMES}
    result = model.reduce_records(*records, 0, 0, 1, previous=previous)
    expect(result.banks["im1"][130:], previous["im1"][130:], "words from 128 + E on")
    expect(result.banks["re0"][127], 128 * 18750, "correlation words are overwritten")


# ==================================================================
# Cycle budgets
# ==================================================================

@test
def reduction_cycles_of_the_plan():
    phases = timing.reduction_cycles(6)
    expect(phases, {"correlation": 16896, "peak": 160, "covariance": 12042, "drain": 100, "total": 29198},
           "six terms")
    for terms in range(1, 7):
        if timing.reduction_cycles(terms)["total"] >= timing.REDUCE_LIMIT:
            raise AssertionError(f"TERMS = {terms} misses {timing.REDUCE_LIMIT} cycles")
    expect(timing.reduction_cycles(1)["covariance"], 446 * 8, "eight cycles a pair at least")
    for terms in range(1, 9):
        if timing.bank_revisit_cycles(terms) < timing.MIN_PAIR_CYCLES:
            raise AssertionError(f"TERMS = {terms} revisits a bank word too soon")


def slot_run(seed, open_level, pattern):
    generator = random.Random(seed)
    cycles = 600
    last_stall = 300
    valid = [cycle < cycles - 60 for cycle in range(cycles)]
    ready = []
    for cycle in range(cycles):
        stalled = cycle < last_stall and generator.random() < 0.25
        slot = cycle % 2 == 0 if pattern == "slots" else True
        ready.append(slot and not stalled)
    samples = timing.stream_run(valid, ready, open_level)
    return samples, timing.worst_latency(samples, last_stall)


@test
def stream_latency_of_the_plan():
    samples = timing.stream_run([True] * 400, [True] * 400)
    expect({s["left"] - s["accepted"] for s in samples if s["left"] is not None},
           {timing.PIPELINE_CYCLES}, "latency without stalls")
    expect(samples[100]["accepted"] - samples[50]["accepted"], 100, "two cycles a sample")
    if timing.PIPELINE_CYCLES > timing.LATENCY_LIMIT:
        raise AssertionError("the pipeline alone exceeds the latency limit")
    for seed in range(100):
        for pattern in ("ready", "slots"):
            samples, worst = slot_run(seed, timing.FIFO_OPEN_LEVEL, pattern)
            if worst > timing.LATENCY_LIMIT:
                raise AssertionError(f"seed {seed}, {pattern}: latency {worst} after the stalls end")
            left = [s["left"] for s in samples]
            if left != sorted(left):
                raise AssertionError(f"seed {seed}, {pattern}: samples leave out of order")


@test
def backlog_rule_is_needed():
    # Without the open level of one sample, missed output slots leave a backlog.
    worst = max(slot_run(seed, timing.FIFO_DEPTH, "slots")[1] for seed in range(100))
    if worst <= timing.LATENCY_LIMIT:
        raise AssertionError(f"latency stays at {worst} without the FIFO rule")


# ==================================================================
# Committed vectors
# ==================================================================

def case_folders():
    folders = sorted(path for path in CASES.glob("reduce_*") if path.is_dir())
    if not folders:
        raise AssertionError(f"no reduction cases in {CASES}")
    return folders


@test
def reduction_vectors_match_the_model():
    for folder in case_folders():
        delay, terms, entries, lag, compared, cycles, num_terms = model.read_hex(folder / "params.hex")
        records = [model.read_hex(folder / f"{name}.hex") for name in model.RECORD_NAMES]
        result = model.reduce_records(*records, delay & 0xF, (delay >> 8) & 0xF, terms)
        expect(result.lag, lag, f"{folder.name} LAG")
        expect(entries, model.entry_count(terms), f"{folder.name} E")
        expect(compared, model.COV_BASE + entries, f"{folder.name} compared words")
        expect(cycles, timing.reduction_cycles(terms)["total"], f"{folder.name} CYCLES bound")
        for name in model.BANK_NAMES:
            stored = model.read_hex(folder / f"{name}.hex")
            expect(len(stored), model.BANK_WORDS, f"{folder.name}/{name} length")
            computed = [model.unsigned(word) for word in result.banks[name][:compared]]
            expect(stored[:compared], computed, f"{folder.name}/{name}")


@test
def reduction_lags_of_the_review():
    lags = {model.read_hex(folder / "params.hex")[3] for folder in case_folders()}
    terms = {model.read_hex(folder / "params.hex")[1] for folder in case_folders()}
    delays = {model.read_hex(folder / "params.hex")[0] for folder in case_folders()}
    for lag in (0, 64, 127):
        if lag not in lags:
            raise AssertionError(f"no case at lag {lag}")
    if not {1, 2} <= terms:
        raise AssertionError("no case with TERMS = 1 and 2")
    if delays == {0}:
        raise AssertionError("no case with a nonzero DELAY")


@test
def actuator_vectors_match_the_model():
    folder = CASES / "actuator"
    num_terms, count, terms_a, terms_b, terms_reset = model.read_hex(folder / "params.hex")
    inputs = model.read_hex(folder / "input.hex")
    expect(len(inputs), count, "input length")
    expect(inputs[-2:], [0, 0], "closing zeros")
    for name, terms in (("a", terms_a), ("b", terms_b)):
        coefficients = [model.unpack_coef(word) for word in model.read_hex(folder / f"coef_{name}.hex")]
        expect(len(coefficients), model.MAX_TERMS, f"coef_{name} length")
        expect(model.read_hex(folder / f"out_{name}.hex"),
               model.actuator_outputs(inputs, coefficients, terms, num_terms), f"out_{name}")
    identity = model.actuator_outputs(inputs, model.identity_coefficients(), terms_reset, num_terms)
    expect(model.read_hex(folder / "out_identity.hex"), identity, "out_identity")


@test
def command_line_reduces_a_case():
    folder = case_folders()[0]
    delay, terms = model.read_hex(folder / "params.hex")[:2]
    compared = model.read_hex(folder / "params.hex")[4]
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()) as printed:
            model.main([str(folder), "--delay", str(delay), "--terms", str(terms), "--out", scratch])
        lag = model.read_hex(folder / "params.hex")[3]
        expect(printed.getvalue().splitlines()[0], f"LAG {lag}", "printed LAG")
        for name in model.BANK_NAMES:
            expect(model.read_hex(Path(scratch) / f"{name}.hex")[:compared],
                   model.read_hex(folder / f"{name}.hex")[:compared], f"{name} from the command line")


# ==================================================================
# Main
# ==================================================================

def override(setting):
    name, _, text = setting.partition("=")
    for module in (model, timing):
        if hasattr(module, name):
            setattr(module, name, int(text, 0))
            return
    raise SystemExit(f"no constant {name} in the model")


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a model constant, to see the checks fail")
    args = parser.parse_args()
    for setting in args.set:
        override(setting)

    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
