# Pairing, delay and zero-rule tests

import numpy as np
import pytest

from model import lcs_model as lcs

PROBE_BLOCKS = 4
LENGTH = lcs.BLOCK_SETS * PROBE_BLOCKS
UNIT = 16


def exact_paths(paths, sets, delay, garbage_seed=None):
    """16-bit samples of paths at 12-bit amplitude 1, optionally with large samples before each path starts."""
    sample_i, sample_q = lcs.path_samples(
        [(antenna, probe, lag, UNIT) for antenna, probe, lag in paths], sets, delay, LENGTH)
    if garbage_seed is not None:
        generator = np.random.default_rng(garbage_seed)
        for antenna, _, lag in paths:
            early = lag + delay
            sample_i[antenna, :early] = generator.integers(-32768, 32768, early)
            sample_q[antenna, :early] = generator.integers(-32768, 32768, early)
    return sample_i, sample_q


def loop_samples(trigger_cycle, enable_phase, set_phase, latency, delay, probe, antenna):
    """Samples of run sets 0 onwards for a loop that returns each sent chip after latency dfe_clk cycles."""
    offered = [lcs.CHIP_DFE_CYCLES * index + set_phase for index in range(3 * LENGTH)]
    chip_zero, first = lcs.run_alignment(trigger_cycle, enable_phase, offered)
    sets = 2 * LENGTH
    arrival = np.array(offered[first:first + sets])
    chips = np.floor_divide(arrival - latency - chip_zero, lcs.CHIP_DFE_CYCLES)
    sign_i, sign_q = lcs.chip_signs(lcs.run_rotation(np.maximum(chips, 0), LENGTH)[probe])
    sample_i = np.zeros((lcs.ANTENNAS, sets), np.int64)
    sample_q = np.zeros((lcs.ANTENNAS, sets), np.int64)
    sample_i[antenna] = 64 * sign_i * (chips >= 0)
    sample_q[antenna] = 64 * sign_q * (chips >= 0)
    return sample_i, sample_q


def peak_lag(result, antenna, probe):
    magnitude = np.abs(result["real"][antenna, probe]) + np.abs(result["imag"][antenna, probe])
    return int(np.argmax(magnitude))


def test_chip_zero_follows_trigger():
    # check that chip 0 is the first enable strictly after the trigger cycle
    assert lcs.chip_zero_cycle(100, 5) == 101 + (5 - 101) % 32
    assert lcs.chip_zero_cycle(101, 5) == 133
    assert lcs.chip_zero_cycle(100, 4) == 132
    assert lcs.set_zero([10, 42, 74], 42) == 1
    assert lcs.set_zero([10, 43, 74], 42) == 1


def test_lag_independent_of_trigger_phase():
    # run the same loop with a trigger in every phase of the chip counter
    delay = 2
    lags = {}
    for phase in range(lcs.CHIP_DFE_CYCLES):
        trigger = 4000 + phase
        sample_i, sample_q = loop_samples(trigger, 5, 21, 170, delay, probe=3, antenna=10)
        results = lcs.run_matrices(sample_i, sample_q, delay, PROBE_BLOCKS, [0xF, 0xF])
        lags[phase] = peak_lag(results[1], 10, 3)
    print(f"peak lag by trigger phase: {sorted(set(lags.values()))}")
    assert set(lags.values()) == {3}


@pytest.mark.parametrize("delay", [1, 256])
def test_delay_places_path_at_lag(delay):
    # put 32 paths, one for each lag, on the 16 antennas in two runs
    for odd in (0, 1):
        paths = [(antenna, antenna, 2 * antenna + odd) for antenna in range(lcs.ANTENNAS)]
        sample_i, sample_q = exact_paths(paths, 2 * LENGTH, delay)
        results = lcs.run_matrices(sample_i, sample_q, delay, PROBE_BLOCKS, [0xF, 0xF])
        for antenna, probe, lag in paths:
            assert peak_lag(results[1], antenna, probe) == lag
            assert peak_lag(results[0], antenna, probe) == lag


@pytest.mark.parametrize("delay", [1, 256])
def test_first_matrix_counts_from_chip_zero(delay):
    # fill the sets before each path starts with large samples, which meet no chip at that lag
    for odd in (0, 1):
        paths = [(antenna, antenna, 2 * antenna + odd) for antenna in range(lcs.ANTENNAS)]
        sample_i, sample_q = exact_paths(paths, 2 * LENGTH, delay, garbage_seed=delay + odd)
        results = lcs.run_matrices(sample_i, sample_q, delay, PROBE_BLOCKS, [0xF, 0xF])
        for antenna, probe, lag in paths:
            first = int(results[0]["real"][antenna, probe, lag])
            second = int(results[1]["real"][antenna, probe, lag])
            assert first == 2 * (LENGTH - lag - delay), f"lag {lag}: {first}"
            assert int(results[0]["imag"][antenna, probe, lag]) == 0
            assert second == 2 * LENGTH, f"lag {lag}: {second}"
    print(f"delay {delay}: lag 31 sums {LENGTH - 31 - delay} terms in the first period")


def test_rejoining_group_counts_from_its_first_set():
    # disable group 1 in period 1 and enable it again in period 2
    delay = 9
    paths = [(antenna, (3 * antenna) % 16, (5 * antenna) % 32) for antenna in range(lcs.ANTENNAS)]
    sample_i, sample_q = exact_paths(paths, 3 * LENGTH, delay)
    results = lcs.run_matrices(sample_i, sample_q, delay, PROBE_BLOCKS, [0xF, 0xD, 0xF])
    assert not results[1]["real"][4:8].any() and not results[1]["imag"][4:8].any()
    assert not results[1]["entries"][4:8].any()
    for antenna, probe, lag in paths:
        expected = LENGTH - lag if 4 <= antenna < 8 else LENGTH
        assert int(results[2]["real"][antenna, probe, lag]) == 2 * expected


@pytest.mark.parametrize("delay", [1, 2, 255, 256])
def test_delay_line_ring(delay):
    # start from stale ring contents and compare the delayed words with chip k - D
    chips = 700
    rotation = lcs.run_rotation(np.arange(chips), LENGTH)
    words = [lcs.chip_word(rotation[:, chip]) for chip in range(chips)]
    generator = np.random.default_rng(delay)
    stale = [int(word) for word in generator.integers(0, 2 ** 32, lcs.RING_WORDS, dtype=np.uint64)]
    delayed, valid = lcs.delay_line(words, delay, stale)
    for count in range(chips):
        assert valid[count] == (count >= delay)
        if valid[count]:
            assert delayed[count] == words[count - delay], f"word {count}"


def test_register_clamps():
    # check the stored values of out-of-range writes
    assert [lcs.clamp_delay(value) for value in (0, 1, 256, 257, 511)] == [1, 1, 256, 256, 256]
    assert [lcs.clamp_probe_blocks(value) for value in (0, 3, 4, 2048, 2049, 4095)] == [4, 4, 4, 2048, 2048, 2048]
    assert [lcs.clamp_probe_blocks(value) for value in (0x1003, 0xFFFFFFFF)] == [2048, 2048]
    assert [lcs.clamp_delay(value) for value in (0x200, 0x10001)] == [256, 256]
