# Comino-ACQ reference model self-tests

import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import comino_acq_model as acq  # noqa: E402
import gen_cases as gen  # noqa: E402

TAPS = 32
failures = []


def check(name, condition, detail=""):
    print(f"{'ok  ' if condition else 'FAIL'} {name} {detail}".rstrip(), flush=True)
    if not condition:
        failures.append(name)


def strong_capture(chips, phase, freq, snap_len=64, seed=1, amp=0.6, sigma=1.0):
    rng = np.random.default_rng(seed)
    return gen.synthesize(rng, snap_len, chips, [gen.Signal(phase, freq, amp, carrier=0.4)],
                          0, sigma=sigma)


def test_sample_format():
    levels = acq.decode_nibbles(np.array([0x0, 0x5, 0xA, 0xF, 0x1, 0x8]))
    check("decode 00 +1, 01 +3, 10 -1, 11 -3",
          list(levels[0]) == [1, 3, -1, -3, 1, -1] and list(levels[1]) == [1, 3, -1, -3, 3, 1])
    nibbles = np.arange(16) % 16
    words = acq.nibbles_to_words(nibbles)
    check("sample 8w + m sits in bits 4m + 3 to 4m",
          words[0] == 0x76543210 and words[1] == 0xFEDCBA98)
    check("word packing round trip", np.array_equal(acq.words_to_nibbles(words), nibbles))


def test_code_words():
    bits = np.zeros(acq.CODE_CHIPS, dtype=np.int64)
    bits[0] = 1
    bits[17] = 1
    bits[4091] = 1
    words = acq.chips_to_code_words(bits)
    check("chip 16w in bit 0", words[0] == 1 and words[1] == 2)
    check("word 255 holds chips 4080 to 4091 in bits 11:0", words[255] == 0x800)
    chips = acq.code_words_to_chips(words)
    check("chip bit 1 is -1", chips[0] == -1 and chips[1] == 1 and chips.size == acq.CODE_CHIPS)


def test_dump_and_metric():
    values = (np.array([-5, 5, 70000, -70000]),) * 4
    dumped = acq.dump(values, 1)
    check("shift rounds toward minus infinity", list(dumped[0][:2]) == [-3, 2])
    check("dump saturates to 16 bits", list(dumped[0][2:]) == [32767, -32768])
    check("metric of four -32768 saturates",
          acq.metric((np.array([-32768]),) * 4)[0] == acq.METRIC_MAX)
    check("metric below 2^32 is exact",
          acq.metric((np.array([32767]),) * 4)[0] == 4 * 32767 ** 2)
    check("saturating add", acq.add_saturate(0xFFFFFFF0, 0x20) == acq.METRIC_MAX)
    words = acq.partial_sum_words((np.array([-1]), np.array([2]), np.array([3]), np.array([-4])))
    check("partial-sum halves {Qs, Is} and {Qc, Ic}",
          words[0] == 0x0002FFFF and words[1] == 0xFFFC0003)


def test_planted_peak():
    engine = acq.Engine(TAPS)
    rng = np.random.default_rng(7)
    chips = acq.code_words_to_chips(gen.random_code(rng))
    freq = gen.bin_step(64) * 3
    settings = acq.Settings(snap_len=64)

    # Find the peak at the planted tap, also across the code wrap
    for window, tap in ((1000, 0), (1000, 13), (1000, TAPS - 1), (16360, 11)):
        phase = (window + tap) % acq.CODE_PHASES
        words = strong_capture(chips, phase, freq, seed=tap)
        _, _, metrics = engine.run_pass(words, chips, window, freq, settings)
        found = int(np.argmax(metrics))
        check(f"planted peak at window {window} tap {tap}", found == tap, f"found {found}")

    # Compare the BOC side peaks with the centre
    window = 500
    words = strong_capture(chips, window + 16, freq, sigma=0.0, amp=2.0)
    _, _, metrics = engine.run_pass(words, chips, window, freq, settings)
    centre = metrics[16]
    check("side peaks at +-2 taps lower than the centre",
          metrics[14] < centre / 2 and metrics[18] < centre / 2,
          f"{metrics[14] / centre:.2f} {metrics[18] / centre:.2f}")

    # Lose the peak in a bin two carrier cycles away
    _, _, other = engine.run_pass(words, chips, window, freq + gen.bin_step(64), settings)
    check("next bin falls on a null", other.max() < centre / 10, f"{other.max() / centre:.3f}")


def test_carrier():
    n = 64
    i_level = np.full(n, 3)
    q_level = np.full(n, 1)
    i_wiped, q_wiped = acq.wipe_carrier(i_level, q_level, 0)
    check("frequency 0 uses octant 0 (c 2, s 1)", i_wiped[0] == 7 and q_wiped[0] == -1)
    i_wiped, q_wiped = acq.wipe_carrier(i_level, q_level, 1 << 29)
    check("octant steps once a sample", i_wiped[1] == 3 + 2 and q_wiped[1] == 1 - 6)


def test_list():
    best = []
    for value, tag in ((5, "a"), (9, "b"), (5, "c"), (7, "d"), (5, "e"), (6, "f"), (1, "g")):
        acq.insert_candidate(best, {"sum": value, "tag": tag})
    check("list keeps four in falling order, equal sums in arrival order",
          [c["tag"] for c in best] == ["b", "d", "f", "a"], str([c["tag"] for c in best]))


def test_judge():
    settings = acq.Settings(rd_threshold=100, side_shift=1)
    cases = [
        ([10, 50, 100, 50, 50], True),
        ([10, 50, 99, 50, 10], False),
        ([10, 103, 102, 50, 10], False),
        ([52, 50, 104, 50, 10], True),
        ([53, 50, 104, 50, 10], False),
        ([10, 50, 104, 50, 53], False),
    ]
    for sums, expected in cases:
        passed, _ = acq.judge({"S": np.array(sums)}, settings)
        check(f"judge {sums}", passed == expected)


def test_report():
    candidate = {"phase": 16367, "bin": 63, "S": np.array([0, 0, acq.METRIC_MAX, 0, 0])}
    word = acq.report_word(candidate, 3, 0x2A)
    check("report fields", word == (16367 | 63 << 14 | 0x2A << 20 | acq.METRIC_MAX << 26
                                    | 3 << 58 | 1 << 60))


def test_revision():
    candidate = {"phase": 1234, "bin": 5, "S": np.array([0, 0, 1000, 0, 0])}
    base = acq.report_word(candidate, 1, 7)
    check("report bits 63:61 zero without a block", base >> 61 == 0)
    check("report bits 63:61 carry the block, the rest unchanged",
          acq.report_word(candidate, 1, 7, block=5) == base | 5 << 61)
    check("block 8 wraps to 0 in the report", acq.report_word(candidate, 1, 7, block=8) == base)

    # Count the accepted STARTs since rst_n, modulo 8
    counts = [acq.block_count(n, "1.1") for n in range(10)]
    check("block count 0 after rst_n, wraps from 7 to 0", counts == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1],
          str(counts))
    check("no block count in 1.0", all(acq.block_count(n) == 0 for n in range(10)))
    check("ID of 1.0 and 1.1", acq.id_word(26) == 0xC0A1011A and acq.id_word(26, "1.1") == 0xC0A1021A)
    try:
        acq.Engine(TAPS, "1.2")
        refused = False
    except ValueError:
        refused = True
    check("unknown revision refused", refused)

    # Tag the reports of a search with its block in 1.1 only
    rng = np.random.default_rng(113)
    engine_old = acq.Engine(26)
    engine_new = acq.Engine(26, "1.1")
    case = gen.case_blocks(engine_old, rng)
    reports_old = case.result["block_reports"]
    check("1.0 is the default revision", engine_old.revision == "1.0")
    check("1.0 reports of every block carry zero", all(word >> 61 == 0 for word in reports_old))
    result = case.run(engine_new)
    reports_new = result["block_reports"]
    check("1.1 reports carry blocks 1 to 7, 0, 1, 2",
          [word >> 61 for word in reports_new] == [1, 2, 3, 4, 5, 6, 7, 0, 1, 2])
    check("1.1 reports equal those of 1.0 below bit 61",
          [word & ((1 << 61) - 1) for word in reports_new] == reports_old)
    settings = case.settings
    single = engine_new.search(settings, case.code_words, case.captures[:1], [], block=12)
    check("a search given block 12 reports block 4", single["reports"][0] >> 61 == 4)


def main():
    for test in (test_sample_format, test_code_words, test_dump_and_metric, test_carrier,
                 test_planted_peak, test_list, test_judge, test_report, test_revision):
        print(f"running {test.__name__}", flush=True)
        test()
    if failures:
        print(f"MODEL FAIL: {len(failures)} checks failed")
        sys.exit(1)
    print("MODEL PASS")


if __name__ == "__main__":
    main()
