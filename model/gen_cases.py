# Comino-ACQ test case generator

import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import comino_acq_model as acq  # noqa: E402

NOISE_SIGMA = 1.0
QUANT_LEVEL = 1.0
GENERATOR = "model/gen_cases.py"
DEFAULT_TAPS = 26


class Signal:
    """A planted satellite signal, sine-phased BOC(1,1) on a carrier."""

    def __init__(self, phase, freq, amp, carrier=None, flip_in=None):
        self.phase = phase % acq.CODE_PHASES
        self.freq = freq & acq.WORD_MASK
        self.amp = amp
        self.carrier = carrier
        self.flip_in = set(flip_in or ())


def bin_step(snap_len):
    """Frequency step of two carrier cycles over the snapshot, so bins fall on nulls."""
    return round(2.0 ** 33 / (acq.SAMPLES_PER_WORD * snap_len))


def random_code(rng):
    return acq.chips_to_code_words(rng.integers(0, 2, acq.CODE_CHIPS))


def boc_replica(chips, phase, length):
    n = np.arange(length, dtype=np.int64)
    p = (phase + n) % acq.CODE_PHASES
    return chips[p >> 2] * acq.SUB_SIN[p & 3]


def quantize(values):
    """2-bit quantizer: sign in bit 1, magnitude (level 3) in bit 0."""
    sign = (values < 0).astype(np.int64)
    magnitude = (np.abs(values) >= QUANT_LEVEL).astype(np.int64)
    return (sign << 1) | magnitude


def synthesize(rng, snap_len, chips, signals, capture_index, sigma=NOISE_SIGMA):
    """One capture of 8 * snap_len samples starting at counter value 0."""
    length = acq.SAMPLES_PER_WORD * snap_len
    n = np.arange(length, dtype=np.uint64)
    field = sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))

    # Add each signal with its own carrier phase in this capture
    for signal in signals:
        carrier = signal.carrier
        if carrier is None:
            carrier = rng.uniform(0.0, 2.0 * np.pi)
        cycles = ((n * np.uint64(signal.freq)) & np.uint64(acq.WORD_MASK)).astype(np.float64)
        rotation = np.exp(1j * (2.0 * np.pi * cycles / 2.0 ** 32 + carrier))
        amp = np.full(length, signal.amp)
        if capture_index in signal.flip_in:
            amp[length // 2:] = -signal.amp
        field += amp * boc_replica(chips, signal.phase, length) * rotation

    nibbles = (quantize(field.real) << 2) | quantize(field.imag)
    return acq.nibbles_to_words(nibbles)


def level_capture(snap_len, chips, phase, i_level, q_level):
    """A noise-free capture with fixed levels times the BOC replica."""
    length = acq.SAMPLES_PER_WORD * snap_len
    pattern = boc_replica(chips, phase, length)
    codes = {1: 0, 3: 1, -1: 2, -3: 3}
    i_codes = np.array([codes[int(v)] for v in i_level * pattern])
    q_codes = np.array([codes[int(v)] for v in q_level * pattern])
    return acq.nibbles_to_words((i_codes << 2) | q_codes)


def between(low, high):
    """A threshold between two sums, so that low < t <= high."""
    assert high > low, f"no gap between {low} and {high}"
    return int(np.sqrt(float(low + 1) * float(high)))


class Case:
    def __init__(self, name, taps, settings, code_words, captures, notes, blocks=1):
        self.name = name
        self.taps = taps
        self.settings = settings
        self.code_words = code_words
        self.captures = captures
        self.notes = notes
        self.blocks = blocks
        self.revision = "1.0"
        self.result = None

    def run(self, engine):
        """Run the case's blocks one after another from rst_n, on the held snapshot after the first."""
        s = self.settings
        assert len(self.captures) >= 2 * s.nc_count - 1
        assert self.blocks == 1 or s.use_held
        snapshots = self.captures[:s.nc_count]
        redwell = self.captures[s.nc_count:2 * s.nc_count - 1]
        self.revision = engine.revision
        self.result = engine.search(s, self.code_words, snapshots, redwell)
        reports = list(self.result["reports"])
        for block in range(2, self.blocks + 1):
            reports += engine.search(s, self.code_words, snapshots, redwell, block=block)["reports"]
        self.result["block_reports"] = reports
        return self.result

    def captures_taken(self):
        """Captures in the order the design takes them; no re-dwell without candidates."""
        s = self.settings
        count = 2 * s.nc_count - 1 if self.result["candidates"] else s.nc_count
        return self.captures[:count]


# Case builders

def case_workload(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=2046, nc_count=1, bin_count=8, dopp_first=-3 * bin_step(2046),
                     dopp_step=bin_step(2046), window=9000, dump_shift=1, side_shift=1,
                     prn_tag=17, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    signal = Signal(s.window + 11, s.freq(5), 0.12)
    captures = [synthesize(rng, s.snap_len, chips, [signal], 0)]
    case = Case("workload", taps, s, code, captures,
                ["one satellite in bin 5 at tap 11, full snapshot"])
    s.threshold = 0
    s.rd_threshold = 0
    result = case.run(engine)
    maxima = pass_maxima(result, s, taps)
    s.threshold = between(max(m for b, m in enumerate(maxima) if b != 5), maxima[5])
    result = case.run(engine)
    centre = [int(c["S"][2]) for c in result["candidates"]]
    s.rd_threshold = centre[0] // 2
    result = case.run(engine)
    assert len(result["reports"]) == 1 and result["candidates"][0]["bin"] == 5
    return case


def case_basic(engine, rng, name="basic"):
    taps = engine.taps
    s = acq.Settings(snap_len=64, nc_count=2, bin_count=8, dopp_first=-4 * bin_step(64),
                     dopp_step=bin_step(64), window=2100, dump_shift=0, side_shift=1,
                     prn_tag=5, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    plan = [(1, 3, 0.55), (3, 10, 0.5), (4, taps - 9, 0.6), (6, taps - 3, 0.45)]
    signals = [Signal(s.window + tap, s.freq(b), amp) for b, tap, amp in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(3)]
    case = Case(name, taps, s, code, captures,
                [f"satellite in bin {b} at tap {tap}" for b, tap, _ in plan])
    settle_thresholds(case, engine, [b for b, _, _ in plan])
    assert len(case.result["reports"]) == 4
    return case


def case_reset(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=64, nc_count=1, bin_count=engine.bins_max,
                     dopp_first=-8 * bin_step(64), dopp_step=bin_step(64),
                     window=700, dump_shift=0, side_shift=1, prn_tag=9, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    plan = [(3, 5, 0.6), (engine.bins_max - 5, taps - 12, 0.6)]
    signals = [Signal(s.window + tap, s.freq(b), amp) for b, tap, amp in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, 0)]
    case = Case("reset", taps, s, code, captures,
                [f"satellite in bin {b} at tap {tap}" for b, tap, _ in plan])
    settle_thresholds(case, engine, [b for b, _, _ in plan])
    assert len(case.result["reports"]) == 2
    return case


def case_restart(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=64, nc_count=2, bin_count=4, dopp_first=0,
                     dopp_step=bin_step(64), window=12000, dump_shift=1, side_shift=1,
                     prn_tag=33, use_held=False)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    plan = [(2, 9, 0.6)]
    signals = [Signal(s.window + tap, s.freq(b), amp) for b, tap, amp in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(3)]
    case = Case("restart", taps, s, code, captures, ["satellite in bin 2 at tap 9"])
    settle_thresholds(case, engine, [2])
    assert len(case.result["reports"]) == 1
    return case


def case_edges(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=64, nc_count=4, bin_count=6, dopp_first=-2 * bin_step(64),
                     dopp_step=bin_step(64), window=5000, dump_shift=2, side_shift=1,
                     prn_tag=63, use_held=False)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    plan = [(0, 0, 0.35), (2, 1, 0.4), (3, taps - 2, 0.45), (5, taps - 1, 0.38)]
    signals = [Signal(s.window + tap, s.freq(b), amp) for b, tap, amp in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(7)]
    case = Case("edges", taps, s, code, captures,
                [f"satellite in bin {b} at tap {tap}" for b, tap, _ in plan])
    settle_thresholds(case, engine, [b for b, _, _ in plan])
    taps_found = sorted(c["tap"] for c in case.result["candidates"])
    assert taps_found == [0, 1, taps - 2, taps - 1], taps_found
    assert len(case.result["reports"]) == 4
    return case


def case_wrap(engine, rng):
    taps = engine.taps
    centre = taps // 2
    s = acq.Settings(snap_len=64, nc_count=4, bin_count=3, dopp_first=bin_step(64),
                     dopp_step=-bin_step(64), window=(3 - centre) % acq.CODE_PHASES,
                     dump_shift=1, side_shift=1, prn_tag=40, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    plan = [(1, 3, 0.45), (2, acq.CODE_PHASES - 2, 0.5)]
    signals = [Signal(phase, s.freq(b), amp) for b, phase, amp in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(7)]
    case = Case("wrap", taps, s, code, captures,
                ["satellite in bin 1 at phase 3, the centre tap",
                 "satellite in bin 2 at phase 16,366, across the code wrap"])
    settle_thresholds(case, engine, [1, 2])
    phases = sorted(c["phase"] for c in case.result["candidates"])
    assert phases == [3, acq.CODE_PHASES - 2], phases
    assert s.window + taps > acq.CODE_PHASES
    assert len(case.result["reports"]) == 2
    return case


def case_redwell(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=64, nc_count=3, bin_count=6, dopp_first=-3 * bin_step(64),
                     dopp_step=bin_step(64), window=300, dump_shift=0, side_shift=1,
                     prn_tag=21, use_held=False)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)

    # Flip bin 1 in the held snapshot, pair two signals in bin 3, keep bin 4 weak
    signals = [
        Signal(s.window + 7, s.freq(1), 0.55, flip_in=[2]),
        Signal(s.window + 12, s.freq(3), 0.75, carrier=0.3),
        Signal(s.window + 14, s.freq(3), 0.6, carrier=0.3),
        Signal(s.window + 20, s.freq(4), 0.25),
        Signal(s.window + 25, s.freq(5), 0.6),
    ]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(5)]
    case = Case("redwell", taps, s, code, captures, [
        "bin 1 tap 7: sign flips in the held snapshot, needs every re-dwell snapshot",
        "bin 3 taps 12 and 14: side peak, refused by the side-peak check",
        "bin 4 tap 20: weak, refused by the re-dwell threshold",
        "bin 5 tap 25: strong, reported"])
    s.threshold = 0
    s.rd_threshold = 0
    result = case.run(engine)
    maxima = pass_maxima(result, s, taps)
    s.threshold = between(max(maxima[b] for b in (0, 2)), min(maxima[b] for b in (1, 3, 4, 5)))
    result = case.run(engine)
    by_bin = {c["bin"]: c for c in result["candidates"]}
    assert sorted(by_bin) == [1, 3, 4, 5], sorted(by_bin)
    s.rd_threshold = int(by_bin[1]["S"][2])
    result = case.run(engine)
    by_bin = {c["bin"]: c for c in result["candidates"]}
    flipped = by_bin[1]
    assert flipped["passed"]
    for metrics in flipped["redwell_metrics"]:
        assert int(flipped["S"][2]) - int(metrics[2]) < s.rd_threshold
    side = by_bin[3]["checks"]
    assert side["threshold"] and side["maximum"] and not side["side"], side
    weak = by_bin[4]["checks"]
    assert not weak["threshold"], weak
    assert by_bin[5]["passed"]
    return case


def case_redwell_edges(engine, rng):
    taps = engine.taps
    last = taps - 1
    centre = taps // 2
    s = acq.Settings(snap_len=64, nc_count=2, bin_count=6, dopp_first=-2 * bin_step(64),
                     dopp_step=bin_step(64), window=(4 - taps) % acq.CODE_PHASES,
                     dump_shift=1, side_shift=0, prn_tag=52, use_held=False)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)

    # Two satellites on the edge taps, two just outside the block
    # The block ends four phases past the code wrap, so the last tap's
    # re-dwell window crosses it.
    plan = [(0, 0), (2, last), (3, -1), (5, taps)]
    signals = [Signal(s.window + offset, s.freq(b), 0.6) for b, offset in plan]
    captures = [synthesize(rng, s.snap_len, chips, signals, c) for c in range(3)]
    first = s.window
    final = (s.window + last) % acq.CODE_PHASES
    case = Case("redwell_edges", taps, s, code, captures, [
        f"bin 0: satellite at tap 0, the block's first phase {first}, reported",
        f"bin 2: satellite at tap {last}, the block's last phase {final} past the code wrap, "
        f"re-dwelled from {(final - centre) % acq.CODE_PHASES} across the wrap, reported",
        "bin 3: satellite one phase below the block, seen at tap 0, refused because S1 exceeds S2",
        f"bin 5: satellite one phase past the block, seen at tap {last}, refused because S3 exceeds S2"])
    settle_thresholds(case, engine, [b for b, _ in plan])
    by_bin = {c["bin"]: c for c in case.result["candidates"]}
    assert sorted(by_bin) == [0, 2, 3, 5], sorted(by_bin)
    assert [by_bin[b]["tap"] for b in (0, 2, 3, 5)] == [0, last, 0, last]
    assert [by_bin[b]["passed"] for b in (0, 2, 3, 5)] == [True, True, False, False]
    assert not by_bin[3]["checks"]["maximum"] and int(by_bin[3]["S"][1]) > int(by_bin[3]["S"][2])
    assert not by_bin[5]["checks"]["maximum"] and int(by_bin[5]["S"][3]) > int(by_bin[5]["S"][2])
    assert s.window + taps > acq.CODE_PHASES and (final - centre) % acq.CODE_PHASES + taps > acq.CODE_PHASES
    assert len(case.result["reports"]) == 2
    return case


def case_ties(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=32, nc_count=1, bin_count=6, dopp_first=5 * bin_step(32),
                     dopp_step=0, window=8000, dump_shift=3, side_shift=0,
                     threshold=1, rd_threshold=1, prn_tag=2, use_held=True)

    # Alternate the chips so that every fourth tap gives the same metric
    code = acq.chips_to_code_words(np.arange(acq.CODE_CHIPS) & 1)
    chips = acq.code_words_to_chips(code)
    signal = Signal(s.window + 6, s.freq(0), 2.0, carrier=1.0)
    captures = [synthesize(rng, s.snap_len, chips, [signal], 0, sigma=0.0)]
    case = Case("ties", taps, s, code, captures, [
        "every bin has the same frequency, so the list fills with equal sums",
        "an alternating code repeats the pass maximum every fourth tap"])
    result = case.run(engine)
    maxima = pass_maxima(result, s, taps)
    assert len(set(maxima)) == 1
    first = result["noncoherent"][:taps]
    assert np.count_nonzero(first == first.max()) > 1
    assert [c["bin"] for c in result["candidates"]] == [0, 1, 2, 3]
    assert result["reports"]
    return case


def case_saturate(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=832, nc_count=3, bin_count=1, dopp_first=0, dopp_step=0,
                     window=4400, dump_shift=0, side_shift=0, threshold=0x80000000,
                     rd_threshold=0x80000000, prn_tag=45, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    phase = s.window + taps // 2 + 3
    captures = [level_capture(s.snap_len, chips, phase, -1, -3) for _ in range(5)]
    case = Case("saturate", taps, s, code, captures, [
        "noise-free levels (-1, -3) times the code at tap TAPS / 2 + 3",
        "saturates the dump words, the non-coherent sum and the centre sum"])
    result = case.run(engine)
    assert result["noncoherent"].max() == acq.METRIC_MAX
    last = result["partial"][-1]
    assert np.any((last & 0xFFFF) == 0x8000)
    assert result["reports"] and (result["reports"][0] >> 60) & 1
    return case


def case_tiny(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=16, nc_count=1, bin_count=1, dopp_first=bin_step(16),
                     dopp_step=bin_step(16), window=16000, dump_shift=0, side_shift=1,
                     prn_tag=1, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    captures = [synthesize(rng, s.snap_len, chips, [], 0)]
    case = Case("tiny", taps, s, code, captures, ["noise only, no candidate"])
    result = case.run(engine)
    assert not result["candidates"]
    return case


def case_full(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=2046, nc_count=1, bin_count=1, dopp_first=bin_step(2046),
                     dopp_step=0, window=14000, dump_shift=1, side_shift=1, prn_tag=12,
                     use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    signal = Signal(s.window + 4, s.freq(0), 0.1)
    captures = [synthesize(rng, s.snap_len, chips, [signal], 0)]
    case = Case("full", taps, s, code, captures, [
        "full-length snapshot, one bin, no candidate",
        "8 * SNAP_LEN strobes fill a code period, so the sample counter is 0 again right after the capture"])
    result = case.run(engine)
    assert not result["candidates"]
    assert acq.SAMPLES_PER_WORD * s.snap_len == acq.CODE_PHASES
    return case


def case_upper(engine, rng, name="upper", last_best=False):
    taps = engine.taps
    bins = engine.bins_max - 1 if last_best else engine.bins_max
    s = acq.Settings(snap_len=16, nc_count=1, bin_count=bins, dopp_first=-9 * bin_step(16),
                     dopp_step=bin_step(16), window=6000, dump_shift=0, side_shift=1,
                     prn_tag=30, use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    strong = engine.bins_max - 2
    weak = engine.bins_max - 3
    signals = [Signal(s.window + 8, s.freq(strong), 1.4), Signal(s.window + 17, s.freq(weak), 1.0)]
    captures = [synthesize(rng, s.snap_len, chips, signals, 0)]
    case = Case(name, taps, s, code, captures, [
        f"satellites in bins {strong} (stronger) and {weak}, among the highest bin numbers",
        f"BIN_COUNT {bins}: the best candidate is found "
        + ("in the last pass" if last_best else "before the last pass")])
    settle_thresholds(case, engine, [strong, weak])
    assert [c["bin"] for c in case.result["candidates"]] == [strong, weak]
    assert (strong == bins - 1) == last_best
    return case


def case_upper_last(engine, rng):
    return case_upper(engine, rng, "upper_last", last_best=True)


def case_blocks(engine, rng):
    taps = engine.taps
    s = acq.Settings(snap_len=16, nc_count=1, bin_count=1, dopp_first=2 * bin_step(16),
                     dopp_step=0, window=3000, dump_shift=0, side_shift=1, prn_tag=11,
                     use_held=True)
    code = random_code(rng)
    chips = acq.code_words_to_chips(code)
    signal = Signal(s.window + 10, s.freq(0), 1.4)
    captures = [synthesize(rng, s.snap_len, chips, [signal], 0)]
    case = Case("blocks", taps, s, code, captures, [
        "one bin, one satellite at tap 10, one report a block",
        "ten blocks on the held snapshot from rst_n, so the block count wraps from 7 to 0"],
        blocks=10)
    settle_thresholds(case, engine, [0])
    reports = case.result["block_reports"]
    assert len(case.result["reports"]) == 1 and len(reports) == case.blocks
    assert len({word & ((1 << 61) - 1) for word in reports}) == 1
    if engine.revision == "1.1":
        assert [word >> 61 for word in reports] == [1, 2, 3, 4, 5, 6, 7, 0, 1, 2]
    return case


CASES = [
    ("workload", case_workload, 101),
    ("basic", case_basic, 102),
    ("reset", case_reset, 103),
    ("restart", case_restart, 104),
    ("edges", case_edges, 105),
    ("wrap", case_wrap, 106),
    ("redwell", case_redwell, 107),
    ("ties", case_ties, 108),
    ("saturate", case_saturate, 109),
    ("tiny", case_tiny, 110),
    ("full", case_full, 111),
    ("upper", case_upper, 112),
    ("upper_last", case_upper_last, 112),
    ("redwell_edges", case_redwell_edges, 114),
]

# The block-edge re-dwell case is written for the 32-tap bench of 2.1 only
CASE_TAPS = {"redwell_edges": 32}

# Revision 1.1 writes its own cases beside those of 1.0
CASES_BY_REVISION = {
    "1.0": CASES,
    "1.1": [("blocks", case_blocks, 113)],
}


# Threshold helpers

def pass_maxima(result, settings, taps):
    cells = result["noncoherent"].reshape(settings.bin_count, taps)
    return [int(v) for v in cells.max(axis=1)]


def settle_thresholds(case, engine, signal_bins):
    """Put THRESHOLD between noise and signal bins, RD_THRESHOLD below every peak."""
    s = case.settings
    s.threshold = 0
    s.rd_threshold = 0
    maxima = pass_maxima(case.run(engine), s, case.taps)
    noise = [m for b, m in enumerate(maxima) if b not in signal_bins]
    signal = [maxima[b] for b in signal_bins]
    s.threshold = between(max(noise) if noise else 0, min(signal))
    result = case.run(engine)
    centre = [int(c["S"][2]) for c in result["candidates"]]
    s.rd_threshold = min(centre) // 2
    case.run(engine)


# Output files

def header(handle, case, what):
    # Name the tap count and revision only where they are not the defaults, so
    # that the 26-tap files keep their first line
    command = GENERATOR
    if case.taps != DEFAULT_TAPS:
        command += f" --taps {case.taps}"
    if case.revision != "1.0":
        command += f" --revision {case.revision}"
    handle.write(f"// Generated by {command} (case {case.name}, TAPS {case.taps}); do not edit\n")
    handle.write(f"// {what}\n")


def write_words(path, case, what, words, digits):
    with open(path, "w") as handle:
        header(handle, case, what)
        for word in words:
            handle.write(f"{int(word):0{digits}x}\n")


def write_case(case, root):
    s = case.settings
    r = case.result
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    # Settings and expected counts, one word a line
    setup = [
        case.taps, s.snap_len, s.nc_count, s.bin_count, s.dopp_first, s.dopp_step,
        s.window, s.threshold, s.rd_threshold, s.shifts_word(), s.prn_tag,
        int(s.use_held), len(case.captures_taken()), len(r["reports"]), len(r["candidates"]),
        r["passes"],
    ]
    fields = ("TAPS, SNAP_LEN, NC_COUNT, BIN_COUNT, DOPP_FIRST, DOPP_STEP, WINDOW, THRESHOLD, "
              "RD_THRESHOLD, SHIFTS, PRN_TAG, USE_HELD, captures, reports, candidates, PASS_COUNT")

    # Revision 1.1 adds the number of blocks, and reports and passes count a block each
    if case.revision != "1.0":
        setup.append(case.blocks)
        fields += ", blocks"
    with open(os.path.join(folder, "setup.hex"), "w") as handle:
        header(handle, case, fields)
        for note in case.notes:
            handle.write(f"// {note}\n")
        for candidate in r["candidates"]:
            verdict = "reported" if candidate["passed"] else "refused"
            sums = " ".join(str(int(v)) for v in candidate["S"])
            handle.write(f"// candidate bin {candidate['bin']} phase {candidate['phase']} "
                         f"sum {candidate['sum']}: S {sums}, {verdict}\n")
        for word in setup:
            handle.write(f"{int(word) & acq.WORD_MASK:08x}\n")

    write_words(os.path.join(folder, "code.hex"), case, "code words 0 to 255", case.code_words, 4)
    write_words(os.path.join(folder, "capture.hex"), case,
                f"{len(case.captures_taken())} captures of SNAP_LEN words, in the order taken",
                np.concatenate(case.captures_taken()), 8)
    if case.revision == "1.0":
        write_words(os.path.join(folder, "report.hex"), case, "peak reports in order",
                    r["reports"], 16)
    else:
        write_words(os.path.join(folder, "report.hex"), case,
                    "peak reports in order, block after block from rst_n", r["block_reports"], 16)
    write_words(os.path.join(folder, "partial.hex"), case,
                "partial-sum words of each search snapshot, cell * 2 + half",
                np.concatenate(r["partial"]), 8)
    write_words(os.path.join(folder, "noncoherent.hex"), case,
                "non-coherent sums at the end of the search", r["noncoherent"], 8)


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--revision", choices=acq.REVISIONS, default="1.0")
    args = parser.parse_args()

    engine = acq.Engine(args.taps, args.revision)
    for name, builder, seed in CASES_BY_REVISION[args.revision]:
        if args.only and name not in args.only:
            continue
        if CASE_TAPS.get(name, args.taps) != args.taps:
            print(f"case {name}: skipped, written at {CASE_TAPS[name]} taps only", flush=True)
            continue
        print(f"case {name}: building", flush=True)
        case = builder(engine, np.random.default_rng(seed))
        write_case(case, args.out)
        r = case.result
        print(f"case {name}: {len(case.captures_taken())} captures, {len(r['candidates'])} candidates, "
              f"{len(r['reports'])} reports, {r['passes']} passes", flush=True)


if __name__ == "__main__":
    main()
