# QPSK mapping and rotation tests

import cmath
import math

import numpy as np

from model import lcs_model as lcs

DELAY = 7
PROBE_BLOCKS = 4
LENGTH = lcs.BLOCK_SETS * PROBE_BLOCKS


def test_rotation_index_angles():
    # check c = sqrt(2) exp(j (45 + 90 r)) for the four chips
    for i in (0, 1):
        for q in (0, 1):
            rotation = lcs.rotation_index(i, q)
            sign_i, sign_q = lcs.chip_signs(rotation)
            assert (sign_i, sign_q) == ((-1) ** i, (-1) ** q)
            expected = math.sqrt(2) * cmath.exp(1j * math.radians(45 + 90 * rotation))
            assert abs(complex(sign_i, sign_q) - expected) < 1e-12


def test_sign_and_swap_then_common_rotation_is_conjugate_product():
    # check the lane's sign and swap followed by (1 - j) against x * conj(c)
    generator = np.random.default_rng(1)
    sample_i = generator.integers(-2048, 2048, 1000)
    sample_q = generator.integers(-2048, 2048, 1000)
    rotation = generator.integers(0, 4, 1000)
    swapped = lcs.sign_and_swap(sample_i, sample_q, rotation)
    real, imag = lcs.common_rotation(*swapped)
    sign_i, sign_q = lcs.chip_signs(rotation)
    product = (sample_i + 1j * sample_q) * (sign_i - 1j * sign_q)
    assert np.array_equal(real, product.real.astype(np.int64))
    assert np.array_equal(imag, product.imag.astype(np.int64))
    assert np.abs(swapped).max() <= 2048


def unit_path_run(amplitude_i, amplitude_q, lag):
    """Matrices of a run whose antenna 9 sees probe 6 at the lag, scaled from c / sqrt(2)."""
    sets = 2 * LENGTH
    chips = np.arange(sets) - lag - DELAY
    sign_i, sign_q = lcs.chip_signs(lcs.run_rotation(np.maximum(chips, 0), LENGTH)[6])
    present = chips >= 0
    sample_i = np.zeros((lcs.ANTENNAS, sets), np.int64)
    sample_q = np.zeros((lcs.ANTENNAS, sets), np.int64)
    sample_i[9] = np.where(sign_i > 0, amplitude_i[0], amplitude_i[1]) * present
    sample_q[9] = np.where(sign_q > 0, amplitude_q[0], amplitude_q[1]) * present
    return lcs.run_matrices(sample_i, sample_q, DELAY, PROBE_BLOCKS, [0xF, 0xF])


def entry_phase(result, lag):
    entry_i, entry_q = lcs.unpack_entry(result["entries"][9, 6, lag])
    return math.degrees(math.atan2(int(entry_q), int(entry_i))), int(entry_i), int(entry_q)


def test_unit_path_has_zero_phase():
    # drive 16 LSBs per component (12-bit value 1), so every term is exactly 2
    for result in unit_path_run((16, -16), (16, -16), lag=12):
        phase, entry_i, entry_q = entry_phase(result, 12)
        print(f"frame {result['frame']}: entry ({entry_i}, {entry_q}), phase {phase:.3f} degrees")
        assert entry_q == 0 and entry_i > 0
        assert int(result["imag"][9, 6, 12]) == 0
    assert int(result["real"][9, 6, 12]) == 2 * LENGTH


def test_scaled_unit_path_phase_near_zero():
    # scale c / sqrt(2) to full scale, which truncates -23170 to -1449 and +23170 to 1448
    amplitude = round(32767 / math.sqrt(2))
    for result in unit_path_run((amplitude, -amplitude), (amplitude, -amplitude), lag=3):
        phase, entry_i, entry_q = entry_phase(result, 3)
        print(f"frame {result['frame']}: entry ({entry_i}, {entry_q}), phase {phase:.3f} degrees")
        assert abs(phase) < 0.1
        assert entry_i > 0


def test_probe_chip_word_round_trip():
    # check the probe_chip layout {q, i} at bits 2t+1:2t and the partition's chip word
    i, q = lcs.probe_bits(np.arange(300))
    for chip in (0, 1, 77, 299):
        word = lcs.probe_chip_word(i[:, chip], q[:, chip])
        assert word >> 2 * 5 & 1 == i[5, chip] and word >> 2 * 5 + 1 & 1 == q[5, chip]
        back_i, back_q = lcs.parse_probe_chip_word(word)
        assert np.array_equal(back_i, i[:, chip]) and np.array_equal(back_q, q[:, chip])
        rotation = lcs.rotation_index(back_i, back_q)
        assert np.array_equal(lcs.parse_chip_word(lcs.chip_word(rotation)), rotation)
    word, start = lcs.probe_port(2 * LENGTH, LENGTH)
    assert start and word == lcs.probe_port(0, LENGTH)[0]


def test_set_beats_round_trip():
    # check antenna 4b + a in bits 32a + 31:32a of beat b, I low and Q high
    generator = np.random.default_rng(2)
    sample_i = generator.integers(-32768, 32768, lcs.ANTENNAS)
    sample_q = generator.integers(-32768, 32768, lcs.ANTENNAS)
    beats = lcs.set_beats(sample_i, sample_q)
    assert len(beats) == 4
    assert beats[2] >> 32 & 0xFFFF == sample_i[9] & 0xFFFF
    assert beats[2] >> 48 & 0xFFFF == sample_q[9] & 0xFFFF
    back_i, back_q = lcs.parse_set(beats)
    assert np.array_equal(back_i, sample_i) and np.array_equal(back_q, sample_q)
    assert list(lcs.sample12([-32768, -17, -16, -1, 15, 16, 32767])) == [-2048, -2, -1, -1, 0, 1, 2047]
