# Overrun, mask and cross-check tests

import numpy as np
import pytest

from model import lcs_model as lcs

PERIOD_CYCLES = 37500


def test_fast_reader_stores_every_matrix():
    # read each matrix 5,000 cycles after it is stored
    cycles = [PERIOD_CYCLES * (period + 1) for period in range(6)]
    outcomes, overruns, frames = lcs.store_matrices(cycles, lambda period, cycle: cycle + 5000)
    assert outcomes == ["stored"] * 6 and overruns == 0 and frames == 6


def test_slow_reader_causes_overrun():
    # finish reading matrix 0 only after period 1's exponent is known
    cycles = [PERIOD_CYCLES, 2 * PERIOD_CYCLES, 3 * PERIOD_CYCLES, 4 * PERIOD_CYCLES]
    done = {0: PERIOD_CYCLES + 40000}
    outcomes, overruns, frames = lcs.store_matrices(cycles, lambda period, cycle: done.get(period, cycle + 100))
    assert outcomes == ["stored", "overrun", "stored", "stored"]
    assert overruns == 1 and frames == 3


def test_read_in_exponent_cycle_counts_as_unread():
    # finish the read in the very cycle of the next exponent
    cycles = [100, 200]
    outcomes, _, _ = lcs.store_matrices(cycles, lambda period, cycle: 200)
    assert outcomes == ["stored", "overrun"]
    outcomes, _, _ = lcs.store_matrices(cycles, lambda period, cycle: 199)
    assert outcomes == ["stored", "stored"]


def test_aborted_period_gives_no_matrix():
    # skip a period that ended on an error and keep frame numbers of the run
    outcomes, overruns, frames = lcs.store_matrices([100, None, 300], lambda period, cycle: cycle + 10)
    assert outcomes == ["stored", "none", "stored"] and overruns == 0 and frames == 2


def test_counters_saturate_and_wrap():
    # check that OVERRUN_COUNT stops at 65,535 and FRAME_COUNT wraps
    cycles = list(range(1, 70002))
    outcomes, overruns, _ = lcs.store_matrices(cycles, lambda period, cycle: 10 ** 9)
    assert outcomes.count("overrun") == 70000 and overruns == 65535
    _, _, frames = lcs.store_matrices(list(range(65537)), lambda period, cycle: cycle)
    assert frames == 1


def test_mask_taken_at_period_start():
    # write ANT_MASK at times around the period starts
    starts = [0, 1000, 2000, 3000]
    writes = [(500, 0x3), (1000, 0x1), (2500, 0x0)]
    assert lcs.period_masks(starts, writes) == [0xF, 0x1, 0x1, 0x0]
    with pytest.raises(ValueError):
        lcs.period_masks(starts, [(1990, 0x5)], guard=16)


def test_membership_starts():
    masks = [0xF, 0xD, 0xD, 0xF, 0x0, 0x2]
    joins = lcs.membership_starts(masks)
    assert joins[0] == [0, 0, 0, 0]
    assert joins[1] == [0, None, 0, 0]
    assert joins[3] == [0, 3, 0, 0]
    assert joins[4] == [None] * 4
    assert joins[5] == [None, 5, None, None]


def test_disabled_group_reads_zero_and_leaves_exponent():
    # put a strong path on group 3 and a weak one on group 0, then disable group 3
    length = 512
    delay = 3
    sample_i, sample_q = lcs.path_samples([(13, 2, 4, 30000), (1, 5, 9, 400)], 2 * length, delay, length)
    results = lcs.run_matrices(sample_i, sample_q, delay, 4, [0xF, 0x7])
    assert results[0]["exponent"] > results[1]["exponent"]
    assert results[1]["mask"] == 0x7 and results[1]["frame"] == 1
    assert not results[1]["entries"][12:].any()
    assert results[0]["groups"][3] == results[0]["exponent"] and results[1]["groups"][3] == 0
    exponent, mask, frame, groups, _ = lcs.parse_beats(lcs.matrix_beats(
        results[1]["entries"], results[1]["exponent"], results[1]["mask"], results[1]["frame"],
        results[1]["groups"]))
    assert (exponent, mask, frame, groups) == (results[1]["exponent"], 0x7, 1, results[1]["groups"])


def test_group_exponents_of_a_run():
    # give each group its own peak, then drop group 1 and take it back
    length = 512
    delay = 6
    paths = [(2, 0, 3, 30000), (5, 9, 17, 3000), (10, 4, 30, 800), (15, 15, 0, 12000)]
    masks = [0xF, 0xD, 0xF]
    sample_i, sample_q = lcs.path_samples(paths, len(masks) * length, delay, length)
    results = lcs.run_matrices(sample_i, sample_q, delay, 4, masks)
    for period, result in enumerate(results):
        for group in range(lcs.GROUPS):
            _, own = lcs.group_exponent(result["real"], result["imag"], group)
            assert result["groups"][group] == (own if masks[period] >> group & 1 else 0)
        assert result["exponent"] == max(result["groups"])
        beat = lcs.matrix_beats(result["entries"], result["exponent"], result["mask"], result["frame"],
                                result["groups"])[0]
        assert lcs.parse_header(beat)[3] == result["groups"]
        print(f"period {period}: mask {masks[period]:#x}, e_p {result['groups']}, E {result['exponent']}")

    # a path of 30,000 sums to about 2 x 1,875 x 512 = 1,920,000 (21 bits), so e_p = 6
    assert results[0]["groups"] == [6, 3, 1, 5]
    assert results[1]["groups"] == [6, 0, 1, 5]
    assert results[2]["groups"] == [6, 3, 1, 5]


def literal_entry(beats, probe_words, delay, length, period, joins, antenna, probe, lag):
    """V(m, t, l) term by term from port words, the ring and the partition's chip words."""
    delayed, valid = lcs.delay_line(
        [lcs.chip_word(lcs.rotation_index(*lcs.parse_probe_chip_word(word))) for word in probe_words], delay)
    join = joins[antenna // 4]
    total = 0
    for set_index in range(period * length, (period + 1) * length):
        sample_i, sample_q = lcs.parse_set(beats[set_index])
        word = set_index - lag
        if word < 0 or not valid[word] or join is None or word < join * length:
            continue
        sign_i, sign_q = lcs.chip_signs(lcs.parse_chip_word(delayed[word])[probe])
        value = complex(int(lcs.sample12(sample_i[antenna])), int(lcs.sample12(sample_q[antenna])))
        total += value * complex(int(sign_i), -int(sign_q))
    return int(total.real), int(total.imag)


def test_model_matches_term_by_term_evaluation():
    # compare the model with a literal evaluation on random samples and a mask history
    length = 512
    delay = 37
    masks = [0xF, 0xB, 0xF]
    generator = np.random.default_rng(5)
    sets = len(masks) * length
    sample_i = generator.integers(-32768, 32768, (lcs.ANTENNAS, sets))
    sample_q = generator.integers(-32768, 32768, (lcs.ANTENNAS, sets))
    results = lcs.run_matrices(sample_i, sample_q, delay, 4, masks)

    beats = [lcs.set_beats(sample_i[:, index], sample_q[:, index]) for index in range(sets)]
    probe_words = [lcs.probe_port(chip, length)[0] for chip in range(sets)]
    joins = lcs.membership_starts(masks)
    checked = 0
    for period in range(len(masks)):
        for antenna, probe, lag in [(0, 0, 0), (5, 11, 31), (6, 3, 17), (15, 15, 1)] + [
                tuple(generator.integers(0, bound)) for bound in ((16, 16, 32),) * 6]:
            expected = literal_entry(beats, probe_words, delay, length, period, joins[period], antenna, probe, lag)
            got = (int(results[period]["real"][antenna, probe, lag]), int(results[period]["imag"][antenna, probe, lag]))
            assert got == expected, f"period {period} antenna {antenna} probe {probe} lag {lag}"
            checked += 1
    print(f"{checked} entries agree term by term")
