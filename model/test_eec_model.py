# Reference model tests

import filecmp
import os
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eec_model as model  # noqa: E402
import gen_golden  # noqa: E402

RESET_T = (-32, 0, 32)


def synthesize(d, e, C):
    """Soft values whose tentative decisions are d and whose errors are e,
    built with this file's own arithmetic."""
    levels = (-48, -16, 16, 48)
    cL = [(C * level + 64) >> 7 for level in levels]
    y = [levels[d[0]] + e[0]]
    for q in range(1, len(d)):
        y.append(levels[d[q]] + e[q] - cL[d[q - 1]] + ((C * y[q - 1] + 64) >> 7))
    assert all(-64 <= value <= 63 for value in y), y
    return y


def parity(symbols):
    result = 0
    for x in symbols:
        result ^= x & 1
    return result


def candidate(result, p, sign, s):
    matches = [c for c in result.candidates if (c.p, c.sign, c.s) == (p, sign, s)]
    assert len(matches) == 1
    return matches[0]


# Truth for one block, even parity over positions 8 to 21
CONTEXT = [2, 0, 3, 1, 1, 2, 0, 3]
NEW = [1, 2, 0, 3, 1, 1, 2, 0, 3, 2, 1, 0, 1, 1]
TRUTH = CONTEXT + NEW


def clean_block():
    return [model.L(x) for x in TRUTH]


# Tables and energies

def test_pattern_table():
    for taps, R1, odd in model.PATTERNS:
        assert R1 == sum(taps[j] * taps[j + 1] for j in range(len(taps) - 1))
        assert odd == len(taps) % 2


def test_energies_zero_c():
    cset = model.derive_set(0, *RESET_T, 8)
    assert cset.cL == (0, 0, 0, 0)
    assert cset.Th == (RESET_T,) * 4
    assert cset.Qfull == (32, 64, 64, 96, 96, 128, 96, 128)
    assert cset.Qtrunc == cset.Qfull


def test_energies_c64():
    # c = 0.5, E(p) = 20480 n - 16384 R1, C*C = 4096
    cset = model.derive_set(64, *RESET_T, 8)
    assert cset.cL == (-24, -8, 8, 24)
    assert cset.Th[0] == (-8, 24, 56)
    assert cset.Th[3] == (-56, -24, 8)
    assert cset.Qfull == (40, 48, 112, 56, 184, 64, 120, 256)
    assert cset.Qtrunc == (32, 40, 104, 48, 176, 56, 112, 248)


def test_energies_negative_c():
    # C = -37, C*C = 1369: E(0) = 17753, E(1) = 44978, E(2) = 26034
    cset = model.derive_set(-37, -30, 2, 31, 4)
    assert cset.cL == (14, 5, -5, -14)
    assert cset.Th[0] == (-44, -12, 17)
    assert cset.Th[2] == (-25, 7, 36)
    assert cset.Qfull[:3] == (35, 88, 51)
    assert cset.Qtrunc[:3] == (32, 85, 48)
    assert len(cset.Qfull) == 4


def test_coef_ports():
    cset = model.derive_set(-37, -30, 2, 31, 6)
    ports = model.coef_ports(cset)
    assert ports["coef_c"] == 0xDB
    assert ports["coef_slice"] == 0x1F02E2
    assert ports["coef_level"] == 0xF2FB050E
    assert ports["coef_thresh"] & 0x1FF == (-44) & 0x1FF
    assert (ports["coef_energy"] >> 40) & 0xFFFFF == (48 << 10) | 51


def test_whitening():
    y = [50, -30] + [0] * 20
    assert model.tile_block(y, model.derive_set(64, *RESET_T)).w[1] == -55
    assert model.tile_block(y, model.derive_set(-37, *RESET_T)).w[1] == -16


def test_num_patterns_range():
    for bad in (3, 9):
        try:
            model.derive_set(0, *RESET_T, bad)
        except ValueError:
            continue
        raise AssertionError(f"NUM_PATTERNS {bad} accepted")
    assert len(model.derive_set(0, *RESET_T, 8).Qfull) == 8


# Tile function

def test_clean_block_passes():
    assert parity(NEW) == 0
    for C in (0, 64, -37):
        result = model.tile_block(clean_block(), model.derive_set(C, *RESET_T))
        assert result.tentative == TRUTH
        assert result.e[1:] == [0] * 21
        assert not result.parity_fail
        assert not result.flipped
        assert result.decisions == NEW
        assert result.votes == (0, 0, 0, 0)


def test_single_error_corrected():
    # A +20 offset on level -16 slices one level high: e = -12 there and
    # e = -2 + cL(2) = 6 at the next position, so f = -12 - rnd7(384) = -15
    cset = model.derive_set(64, *RESET_T)
    cases = (
        (8, -10, (-1, 0, 0, 0)),
        (20, -10, (-1, 1, 0, -1)),
        (21, -8, (0, 0, -1, -1)),
    )
    for p, M, votes in cases:
        assert TRUTH[p] == 1
        y = model.inject_event(clean_block(), p, (+1,), amplitude=20)
        result = model.tile_block(y, cset)
        assert result.tentative[p] == 2
        assert result.e[p] == -12
        if p < 21:
            assert result.e[p + 1] == 6
            assert result.f[p] == -15
        assert result.parity_fail
        assert result.flipped
        assert result.winner == (0, -1, p, result.f[p], M, True)
        assert result.decisions == NEW
        assert result.votes == votes


def test_parity_fail_prefers_odd_event():
    # With c = 0.5 and e = -14, -8, 2 at 12, 13, 14, f = -10, -9, 2 there and
    # f[11] = 7. The even event [-1, -1] at 12 scores 38 - 48 = -10, the
    # single at 12 scores 20 - 40 = -20 and must win, since parity fails.
    d = list(TRUTH)
    d[12] += 1
    e = [0] * 22
    e[12], e[13], e[14] = -14, -8, 2
    y = synthesize(d, e, 64)
    result = model.tile_block(y, model.derive_set(64, *RESET_T))

    assert result.tentative == d
    assert result.e[1:] == e[1:]
    assert result.f[11:15] == [7, -10, -9, 2]
    assert result.parity_fail
    even = candidate(result, 1, -1, 12)
    assert even.M == -10 and not even.eligible
    assert max(c.M for c in result.candidates) == -10
    assert candidate(result, 0, -1, 13).M == -22
    assert candidate(result, 3, -1, 12).M == -22
    assert result.winner == (0, -1, 12, -10, -20, True)
    assert result.flipped
    assert result.decisions == NEW


def test_parity_pass_needs_positive_metric():
    # With c = 0.5 and e = -14, -14, x at 12, 13, 14 the event [-1, -1] at 12
    # has S = -7 - 14 - rnd7(64 x) and scores exactly 0 for x = 5, which is not
    # flipped, and 6 for x = 11, which is.
    cset = model.derive_set(64, *RESET_T)
    for tail, S, M in ((5, -24, 0), (11, -27, 6)):
        d = list(TRUTH)
        d[12] += 1
        d[13] += 1
        e = [0] * 22
        e[12], e[13], e[14] = -14, -14, tail
        result = model.tile_block(synthesize(d, e, 64), cset)

        assert result.tentative == d
        assert not result.parity_fail
        assert result.winner == (1, -1, 12, S, M, True)
        assert result.flipped == (M > 0)
        assert result.decisions == (NEW if M > 0 else d[8:])


def test_outer_level_never_leaves():
    # Level 48 with y = 63 gives e = 15, so +1 there would score 30 - 32 = -2.
    # The real error at 10 (y = 14, e = -2) scores 4 - 32 = -28 and wins.
    cset = model.derive_set(0, *RESET_T)
    assert TRUTH[16] == 3 and TRUTH[10] == 0
    truth = list(TRUTH)
    truth[10] = 1
    truth[9] = 3
    y = [model.L(x) for x in truth]
    y[16] = 63
    y[10] = 14
    result = model.tile_block(y, cset)

    outward = candidate(result, 0, +1, 16)
    assert outward.M == -2 and not outward.eligible
    assert max(c.M for c in result.candidates) == -2
    assert result.parity_fail
    assert result.winner == (0, -1, 10, -2, -28, True)
    assert result.decisions == truth[8:]
    assert all(0 <= x <= 3 for x in result.decisions)


def test_equal_metrics_take_first():
    # A clean block with odd parity: every single scores -32 when C = 0
    cset = model.derive_set(0, *RESET_T)
    for first, sign in ((1, +1), (3, -1)):
        truth = list(TRUTH)
        truth[8] = first
        truth[9] = 3
        assert parity(truth[8:]) == 1
        result = model.tile_block([model.L(x) for x in truth], cset)
        assert result.winner == (0, sign, 8, 0, -32, True)
        assert result.flipped


def test_event_across_boundary():
    # The event [+1, +1, +1] with e = -10, -10, -10, then e = +10, is put
    # inside tile 3 at positions 12 to 14, and across tiles 3 and 4 at
    # positions 20, 21 | 8. Inside, the triple scores 50 - 56 = -6 and wins.
    # Across, tile 3 sees an even piece scoring 30 - 40 = -10, so with its
    # parity passing it flips nothing, and tile 4 mends only its own symbol.
    cset = model.derive_set(64, *RESET_T)
    link = model.NoisyLink(7, 0.0, 0.0)
    base = link.symbols(14)[6:] + link.symbols(112)

    for start, inside in ((42 + 12, True), (42 + 20, False)):
        truth = list(base)
        for q in range(start, start + 4):
            truth[q] = 1

        # Restore even parity away from the event
        for q in (start - 2, start + 5):
            first = 8 + 14 * ((q - 8) // 14)
            truth[q] ^= parity(truth[first:first + 14])

        d = list(truth)
        e = [0] * 120
        for q in range(start, start + 3):
            d[q] += 1
            e[q] = -10
        e[start + 3] = 10

        y = synthesize(d, e, 64)
        blocks = model.form_blocks(y[8:], [0] * 104 + y[:8])
        tile3 = model.tile_block(blocks[3], cset)
        tile4 = model.tile_block(blocks[4], cset)
        assert tile3.tentative == d[42:64]
        assert tile4.tentative[8:] == d[64:78]
        assert tile3.e[8:] == e[50:64]

        if inside:
            assert tile3.parity_fail
            assert tile3.winner == (3, -1, 12, -25, -6, True)
            assert tile3.decisions == truth[50:64]
            assert not tile4.flipped
            assert tile4.decisions == truth[64:78]
        else:
            assert not tile3.parity_fail
            assert not tile3.flipped
            assert tile3.winner == (1, -1, 20, -15, -10, True)
            assert tile3.decisions == d[50:64]
            assert tile4.parity_fail
            assert tile4.winner == (0, -1, 8, -15, -10, True)
            assert tile4.decisions == truth[64:78]


# Port level

def traffic(count, seed=3, a=0.4, sigma=7.0):
    link = model.NoisyLink(seed, a, sigma)
    return [link.word()[1] for _ in range(count)]


def reference_outputs(words, num_patterns=model.NUM_PATTERNS, ctrl=None):
    """Word-level replay of the adaptation schedule."""
    sets = {}
    reset_set = model.derive_set(0, *RESET_T, num_patterns)
    acc_c = 0
    acc_t = [t * 256 for t in RESET_T]
    freeze_c, freeze_t, step_c, step_t = ctrl or (False, False, 0x10, 0x10)
    sums = [0, 0, 0, 0]
    previous = None
    outputs = []
    for index, samples in enumerate(words):
        epoch = index // 16
        cset = sets[epoch - 2] if epoch >= 2 else reset_set
        results = [model.tile_block(b, cset) for b in model.form_blocks(samples, previous)]
        outputs.append([model.gray(x) for r in results for x in r.decisions])
        for r in results:
            sums = [s + v for s, v in zip(sums, r.votes)]
        if index % 16 == 15:
            if not freeze_c:
                acc_c = max(-32768, min(32767, acc_c + step_c * model.sgn(sums[0])))
            if not freeze_t:
                acc_t = [max(-32768, min(32767, acc + step_t * model.sgn(v)))
                         for acc, v in zip(acc_t, sums[1:])]
            sets[epoch] = model.derive_set(acc_c >> 8, *(acc >> 8 for acc in acc_t), num_patterns)
            sums = [0, 0, 0, 0]
        previous = samples
    return outputs, sets


def run_top(top, schedule):
    """Drive (rst_n, eq_valid, samples) per edge, return the outputs by edge."""
    outputs = []
    for rst_n, valid, samples in schedule:
        outputs.append(top.step(rst_n, valid, samples))
    return outputs


def reset_top(top):
    """Hold rst_n low for one edge and wait until a word can be accepted."""
    return run_top(top, [(0, 0, None), (1, 0, None), (1, 0, None)])


def vote_sum(words, epoch, cset):
    total = 0
    previous = words[16 * epoch - 1] if epoch else None
    for samples in words[16 * epoch:16 * epoch + 16]:
        for block in model.form_blocks(samples, previous):
            total += model.tile_block(block, cset).votes[0]
        previous = samples
    return total


def test_latency_and_gaps():
    words = traffic(96)
    ctrl = (False, False, 0xC0, 0xC0)
    expected, sets = reference_outputs(words, ctrl=ctrl)
    assert len({(s.C, s.T) for s in sets.values()}) >= 3

    # Back to back, then with gaps of 1 to 40 cycles
    gaps = [0] * 96
    for index, length in ((5, 1), (15, 40), (16, 3), (31, 17), (33, 2), (47, 33), (70, 16)):
        gaps[index] = length
    for pattern in ([0] * 96, gaps):
        top = model.EecTop()
        reset_top(top)
        top.write_ctrl(*ctrl)
        schedule = []
        sampled = []
        for index, samples in enumerate(words):
            schedule += [(1, 0, None)] * pattern[index]
            sampled.append(len(schedule))
            schedule.append((1, 1, samples))
        schedule += [(1, 0, None)] * 20
        outputs = run_top(top, schedule)

        delivered = [edge for edge, (valid, _) in enumerate(outputs) if valid]
        assert delivered == [edge + 16 for edge in sampled]
        assert [outputs[edge][1] for edge in delivered] == expected
        assert top.read_ctrl() == ctrl


def test_reset_window():
    words = traffic(120, seed=5)
    for a, b in ((40, 40), (40, 43)):
        top = model.EecTop()
        schedule = [(0, 1, words[edge]) for edge in range(4)]
        for edge in range(4, 110):
            rst_n = 0 if a <= edge <= b else 1
            schedule.append((rst_n, 1, words[edge]))
        outputs = run_top(top, schedule)

        # The first reset is at edges 0 to 3
        low = [edge for edge, (valid, _) in enumerate(outputs) if not valid]
        assert low == list(range(0, 3 + 18 + 1)) + list(range(a + 2, b + 18 + 1))
        assert outputs[a + 1][0]
        assert top.pipeline[0].index == 109 - (b + 3)

        # The word sampled at b+3 is word 0 with a zero context
        first = model.EecTop()
        first_outputs = run_top(first, [(1, 0, None)] * 2 + [(1, 1, words[b + 3])] + [(1, 0, None)] * 16)
        assert outputs[b + 19] == first_outputs[18]

        # After the reset the model matches a fresh run from edge b+3
        expected, _ = reference_outputs(words[b + 3:110])
        assert [outputs[edge][1] for edge in range(b + 19, 110)] == expected[:110 - b - 19]


def test_write_takes_part_in_next_step():
    # Noise with negative correlation steps C down, which shows at once
    words = traffic(64, seed=11, a=-0.5)
    for freeze in (True, False):
        top = model.EecTop()
        reset_top(top)
        used = []
        for index, samples in enumerate(words):
            if index == 22:
                run_top(top, [(1, 0, None)] * 40)
                top.write_ctrl(freeze, False, 0x10, 0x10)
                top.write_coef_c(40)
                assert top.read_coef_c() == 40
            top.step(1, 1, samples)
            used.append(top.pipeline[0].cset.C)

        # Epoch 2 takes the step of epoch 0, epoch 3 the write and one step
        stepped0 = (0x10 * model.sgn(vote_sum(words, 0, top.reset_set))) >> 8
        stepped1 = 40 if freeze else (40 * 256 + 0x10 * model.sgn(vote_sum(words, 1, top.reset_set))) >> 8
        assert used[:32] == [0] * 32
        assert used[32:48] == [stepped0] * 16
        assert used[48:] == [stepped1] * 16
        assert stepped0 == -1
        assert stepped1 == (40 if freeze else 39)


def test_counters():
    words = traffic(40, seed=13)
    top = model.EecTop()
    top.step(0, 0)
    delivered = []
    for samples in words + [None] * 16:
        top.step(1, samples is not None, samples)
        if top.output_word is not None:
            delivered.append(top.output_word)
    assert len(delivered) == 38

    results = [r for word in delivered for r in word.results]
    expected = (
        8 * len(delivered),
        sum(r.flipped for r in results),
        sum(r.parity_fail for r in results),
        sum(r.even_flip for r in results),
    )
    assert top.counters() == expected
    assert expected[1] >= expected[2] > 0

    top.perf_clear()
    assert top.counters() == (0, 0, 0, 0)

    # Saturate at the maximum
    top.counts = [model.COUNTER_MAX - 3] * 4
    run_top(top, [(1, 1, words[0])] + [(1, 0, None)] * 16)
    assert top.counters()[0] == model.COUNTER_MAX
    assert top.counters()[2] == model.COUNTER_MAX - 3 + sum(r.parity_fail for r in top.output_word.results)

    # The word delivered at edge a+1 of a reset is not counted
    top.perf_clear()
    run_top(top, [(1, 1, samples) for samples in words[:15]] + [(0, 0, None)])
    assert top.counters() == (0, 0, 0, 0)
    top.step(1, 0)
    assert top.output_word is not None
    assert top.counters() == (0, 0, 0, 0)
    run_top(top, [(1, 0, None)] * 40)
    assert top.counters() == (0, 0, 0, 0)


def test_threshold_votes_follow_offset():
    # Every error +2: the votes push each threshold up while it sits below its reset value plus 2
    symbols = [0, 1, 2, 3] * 5 + [0, 1]
    y = [model.L(d) + 2 for d in symbols]
    for moved, expected in ((0, 1), (2, 0), (3, -1)):
        cset = model.derive_set(0, *(t + moved for t in RESET_T))
        result = model.tile_block(y, cset)
        assert result.tentative[8:] == symbols[8:]
        counts = [sum(1 for d in symbols[8:] if d in (j, j + 1)) for j in range(3)]
        assert list(result.votes[1:]) == [expected * count for count in counts], (moved, result.votes)


def test_thresholds_track_offset():
    # Noiseless samples off their levels: each threshold settles at the midpoint of its clusters
    for offset in (2, -2):
        link = model.NoisyLink(11, 0.0, 0.0)
        top = model.EecTop()
        top.write_ctrl(True, False, 0x10, 0x10)
        wrong = 0
        for _ in range(2000):
            symbols = link.symbols()
            word = top.accept([model.L(d) + offset for d in symbols])
            wrong += sum(f != model.gray(d) for f, d in zip(word.fec, symbols))
        assert wrong == 0, (offset, wrong)
        T = top.read_coef_t()
        midpoints = [(model.L(j) + model.L(j + 1)) // 2 + offset for j in range(3)]
        assert all(abs(t - m) <= 1 for t, m in zip(T, midpoints)), (offset, T)


def test_golden_files_current():
    committed = os.path.join(gen_golden.REPOSITORY, "tests", "cases")
    with tempfile.TemporaryDirectory() as directory:
        for scenario in gen_golden.SCENARIOS:
            gen_golden.generate(scenario, directory)
            name = f"golden_{scenario.name}.hex"
            assert filecmp.cmp(os.path.join(directory, name), os.path.join(committed, name), shallow=False), \
                f"{name} is stale, run model/gen_golden.py"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    start = time.time()
    for name, test in tests:
        print(f"running {name}", flush=True)
        test()
    print(f"{len(tests)} tests passed in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
