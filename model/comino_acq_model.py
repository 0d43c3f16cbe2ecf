# Comino-ACQ reference model

import numpy as np

CODE_CHIPS = 4092
CODE_PHASES = 16368
SAMPLES_PER_WORD = 8
LIST_SIZE = 4
WORD_MASK = 0xFFFFFFFF
METRIC_MAX = 0xFFFFFFFF

# Revision 1.1 adds the block count, in STATUS and in bits 63:61 of each report
REVISIONS = ("1.0", "1.1")
ID_REVISION = {"1.0": 0x01, "1.1": 0x02}
BLOCK_COUNT_MODULO = 8

CARRIER_COS = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
CARRIER_SIN = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)
SUB_SIN = np.array([1, 1, -1, -1], dtype=np.int64)
SUB_COS = np.array([1, -1, -1, 1], dtype=np.int64)


class Settings:
    """Search settings as the registers hold them."""

    def __init__(self, snap_len=2046, nc_count=1, bin_count=16, dopp_first=0,
                 dopp_step=0, window=0, threshold=WORD_MASK,
                 rd_threshold=WORD_MASK, dump_shift=0, side_shift=1,
                 prn_tag=0, use_held=False):
        self.snap_len = snap_len
        self.nc_count = nc_count
        self.bin_count = bin_count
        self.dopp_first = dopp_first & WORD_MASK
        self.dopp_step = dopp_step & WORD_MASK
        self.window = window
        self.threshold = threshold & WORD_MASK
        self.rd_threshold = rd_threshold & WORD_MASK
        self.dump_shift = dump_shift
        self.side_shift = side_shift
        self.prn_tag = prn_tag
        self.use_held = use_held

    def shifts_word(self):
        return (self.side_shift << 4) | self.dump_shift

    def freq(self, bin_index):
        return (self.dopp_first + bin_index * self.dopp_step) & WORD_MASK


def code_words_to_chips(words):
    """Expand 256 code words into 4,092 chips of +1 or -1."""
    words = np.asarray(words, dtype=np.int64)
    bits = (words[:, None] >> np.arange(16)[None, :]) & 1
    bits = bits.reshape(-1)[:CODE_CHIPS]
    return 1 - 2 * bits


def chips_to_code_words(chip_bits):
    """Pack 4,092 chip bits (0 for +1, 1 for -1) into 256 words of 16 bits."""
    padded = np.zeros(256 * 16, dtype=np.int64)
    padded[:CODE_CHIPS] = chip_bits
    weights = 1 << np.arange(16, dtype=np.int64)
    return (padded.reshape(256, 16) * weights).sum(axis=1)


def decode_nibbles(nibbles):
    """Turn 4-bit samples {fe_i, fe_q} into signed I and Q levels."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    i_code = (nibbles >> 2) & 3
    q_code = nibbles & 3
    levels = np.array([1, 3, -1, -3], dtype=np.int64)
    return levels[i_code], levels[q_code]


def words_to_nibbles(words):
    """Unpack snapshot words into samples, sample 8w + m in bits 4m + 3 to 4m."""
    words = np.asarray(words, dtype=np.int64)
    shifts = 4 * np.arange(SAMPLES_PER_WORD, dtype=np.int64)
    return ((words[:, None] >> shifts[None, :]) & 0xF).reshape(-1)


def nibbles_to_words(nibbles):
    nibbles = np.asarray(nibbles, dtype=np.int64).reshape(-1, SAMPLES_PER_WORD)
    shifts = 4 * np.arange(SAMPLES_PER_WORD, dtype=np.int64)
    return (nibbles << shifts[None, :]).sum(axis=1)


def wipe_carrier(i_level, q_level, freq):
    """Mix the samples with the carrier table for frequency word freq."""
    n = np.arange(i_level.size, dtype=np.uint64)
    phase = (n * np.uint64(freq)) & np.uint64(WORD_MASK)
    octant = (phase >> np.uint64(29)).astype(np.int64)
    c = CARRIER_COS[octant]
    s = CARRIER_SIN[octant]
    return i_level * c + q_level * s, q_level * c - i_level * s


def replicas(chips, window, taps, length):
    """Sine and cosine replicas of shape (taps, length) for a pass at window."""
    n = np.arange(length, dtype=np.int64)
    k = np.arange(taps, dtype=np.int64)
    phase = (window + k[:, None] + n[None, :]) % CODE_PHASES
    chip = chips[phase >> 2]
    return chip * SUB_SIN[phase & 3], chip * SUB_COS[phase & 3]


def correlate(snapshot_words, chips, window, freq, taps):
    """Exact sums Is, Qs, Ic, Qc of every tap over one pass."""
    i_level, q_level = decode_nibbles(words_to_nibbles(snapshot_words))
    i_wiped, q_wiped = wipe_carrier(i_level, q_level, freq)
    rep_sin, rep_cos = replicas(chips, window, taps, i_wiped.size)
    return (rep_sin @ i_wiped, rep_sin @ q_wiped,
            rep_cos @ i_wiped, rep_cos @ q_wiped)


def dump(sums, shift):
    """Shift right (toward minus infinity) and saturate to 16 bits."""
    return tuple(np.clip(np.asarray(v) >> shift, -32768, 32767) for v in sums)


def metric(dumped):
    total = sum(np.asarray(v, dtype=np.int64) ** 2 for v in dumped)
    return np.minimum(total, METRIC_MAX)


def add_saturate(a, b):
    return np.minimum(np.asarray(a, dtype=np.int64) + np.asarray(b, dtype=np.int64), METRIC_MAX)


def partial_sum_words(dumped):
    """Two 32-bit words a cell: half 0 {Qs, Is}, half 1 {Qc, Ic}."""
    i_s, q_s, i_c, q_c = (np.asarray(v, dtype=np.int64) & 0xFFFF for v in dumped)
    words = np.empty(2 * i_s.size, dtype=np.int64)
    words[0::2] = (q_s << 16) | i_s
    words[1::2] = (q_c << 16) | i_c
    return words


def insert_candidate(best, candidate):
    """Insert ahead of the first entry with a smaller sum; keep four."""
    for position, entry in enumerate(best):
        if candidate["sum"] > entry["sum"]:
            best.insert(position, candidate)
            break
    else:
        best.append(candidate)
    del best[LIST_SIZE:]


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}, expected one of {', '.join(REVISIONS)}")
    return revision


def id_word(taps, revision="1.0"):
    """The ID register: 0xC0A1, the revision byte and TAPS."""
    return 0xC0A10000 | (ID_REVISION[check_revision(revision)] << 8) | (taps & 0xFF)


def block_count(accepted_starts, revision="1.0"):
    """STATUS[30:28] after a number of accepted STARTs since rst_n."""
    if check_revision(revision) == "1.0":
        return 0
    return accepted_starts % BLOCK_COUNT_MODULO


def report_word(candidate, rank, prn_tag, block=0):
    """A peak report; block is the count of the block that pushed it (zero in 1.0)."""
    centre = int(candidate["S"][2])
    word = candidate["phase"] & 0x3FFF
    word |= (candidate["bin"] & 0x3F) << 14
    word |= (prn_tag & 0x3F) << 20
    word |= (centre & WORD_MASK) << 26
    word |= (rank & 3) << 58
    word |= int(centre == METRIC_MAX) << 60
    word |= (block % BLOCK_COUNT_MODULO) << 61
    return word


def judge(candidate, settings):
    sums = [int(v) for v in candidate["S"]]
    centre = sums[2]
    side_limit = centre >> settings.side_shift
    checks = {
        "threshold": centre >= settings.rd_threshold,
        "maximum": all(centre >= sums[i] for i in (0, 1, 3, 4)),
        "side": sums[0] <= side_limit and sums[4] <= side_limit,
    }
    return all(checks.values()), checks


class Engine:
    """Search block of the engine for one TAPS value and revision."""

    def __init__(self, taps, revision="1.0"):
        self.taps = taps
        self.bins_max = 512 // taps
        self.revision = check_revision(revision)

    def run_pass(self, snapshot_words, chips, window, freq, settings):
        sums = correlate(snapshot_words, chips, window, freq, self.taps)
        dumped = dump(sums, settings.dump_shift)
        return sums, dumped, metric(dumped)

    def search(self, settings, code_words, snapshots, redwell_captures, block=1):
        """Run one search block.

        snapshots holds the nc_count snapshots of the search passes, and
        redwell_captures the nc_count - 1 new captures of the re-dwell. block
        counts the accepted STARTs since rst_n, this one included, so the
        first block after a reset is 1. Only revision 1.1 reports it.
        """
        taps = self.taps
        chips = code_words_to_chips(code_words)
        cells = settings.bin_count * taps
        noncoherent = np.zeros(cells, dtype=np.int64)
        partial = []
        best = []
        passes = 0

        # Run the search passes, snapshot by snapshot
        for snap_index in range(settings.nc_count):
            words = snapshots[snap_index]
            bank = np.zeros(2 * cells, dtype=np.int64)
            for bin_index in range(settings.bin_count):
                _, dumped, metrics = self.run_pass(
                    words, chips, settings.window, settings.freq(bin_index), settings)
                passes += 1
                cell = slice(bin_index * taps, (bin_index + 1) * taps)
                bank[2 * cell.start:2 * cell.stop] = partial_sum_words(dumped)
                if snap_index == 0:
                    noncoherent[cell] = metrics
                else:
                    noncoherent[cell] = add_saturate(noncoherent[cell], metrics)

                # Offer the pass maximum of the last snapshot to the list
                if snap_index == settings.nc_count - 1:
                    values = noncoherent[cell]
                    tap = int(np.argmax(values))
                    if values[tap] >= settings.threshold:
                        insert_candidate(best, {
                            "sum": int(values[tap]),
                            "bin": bin_index,
                            "tap": tap,
                            "phase": (settings.window + tap) % CODE_PHASES,
                        })
            partial.append(bank)

        # Re-dwell every candidate on the held snapshot and the new captures
        centre = taps // 2
        for candidate in best:
            candidate["S"] = np.zeros(5, dtype=np.int64)
            candidate["redwell_metrics"] = []
        redwell_snapshots = [snapshots[-1]] + list(redwell_captures) if best else []
        for words in redwell_snapshots:
            for candidate in best:
                window = (candidate["phase"] - centre) % CODE_PHASES
                _, _, metrics = self.run_pass(
                    words, chips, window, settings.freq(candidate["bin"]), settings)
                passes += 1
                centre_metrics = metrics[centre - 2:centre + 3]
                candidate["redwell_metrics"].append(centre_metrics.copy())
                candidate["S"] = add_saturate(candidate["S"], centre_metrics)

        # Judge in list order
        reports = []
        for rank, candidate in enumerate(best):
            passed, checks = judge(candidate, settings)
            candidate["passed"] = passed
            candidate["checks"] = checks
            if passed:
                reports.append(report_word(candidate, rank, settings.prn_tag,
                                           block_count(block, self.revision)))

        return {
            "partial": partial,
            "noncoherent": noncoherent,
            "candidates": best,
            "reports": reports,
            "passes": passes,
        }
