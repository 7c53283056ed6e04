# Probe sequence tests

import numpy as np

from model import lcs_model as lcs

LAG_RANGE = range(-31, 32)


def real_sequences():
    """(-1)^i and (-1)^q of every probe over one full Gold period, from the rotation index."""
    i, q = lcs.probe_bits(np.arange(lcs.GOLD_PERIOD))
    rotation = lcs.rotation_index(i.astype(np.int64), q.astype(np.int64))
    return lcs.chip_signs(rotation)


def periodic_correlation(first, second, lag):
    return int(np.dot(first, np.roll(second, -lag)))


def test_registers_are_maximal():
    # check that both generators repeat after exactly 1,023 steps and are balanced
    g1 = lcs.shift_register(lcs.G1_TAPS, [1] * 10, 2 * lcs.GOLD_PERIOD)
    g2 = lcs.shift_register(lcs.G2_TAPS, lcs.g2_start(0), 2 * lcs.GOLD_PERIOD)
    for bits in (g1, g2):
        assert np.array_equal(bits[:lcs.GOLD_PERIOD], bits[lcs.GOLD_PERIOD:])
        assert int(bits[:lcs.GOLD_PERIOD].sum()) == 512
        for divisor in (3, 11, 31, 33, 93, 341):
            assert not np.array_equal(bits[:lcs.GOLD_PERIOD], np.roll(bits[:lcs.GOLD_PERIOD], divisor))


def test_g2_start_values():
    # check the load value k + 1 with s1 as its least significant bit
    assert lcs.g2_start(0) == [1, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert lcs.g2_start(31) == [0, 0, 0, 0, 0, 1, 0, 0, 0, 0]
    assert lcs.g2_start(5) == [0, 1, 1, 0, 0, 0, 0, 0, 0, 0]


def test_first_chips_of_probe_zero():
    # check the first outputs against a step-by-step evaluation of the two registers
    g1 = [1] * 10
    g2 = lcs.g2_start(0)
    expected = []
    for _ in range(20):
        expected.append(g1[9] ^ g2[9])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    assert list(lcs.gold_table()[0, :20]) == expected


def test_cross_correlation_within_gold_bound():
    # check every pair of probes and every probe's I against its Q, at lags -31 to 31
    sign_i, sign_q = real_sequences()
    components = [("I", sign_i), ("Q", sign_q)]
    worst = 0
    for first in range(lcs.PROBES):
        for second in range(lcs.PROBES):
            for first_name, first_signs in components:
                for second_name, second_signs in components:
                    same = first == second and first_name == second_name
                    for lag in LAG_RANGE:
                        if same and lag == 0:
                            continue
                        value = periodic_correlation(first_signs[first], second_signs[second], lag)
                        worst = max(worst, abs(value))
                        assert abs(value) <= lcs.GOLD_BOUND, (
                            f"probe {first} {first_name} against probe {second} {second_name} "
                            f"at lag {lag}: {value}")
    print(f"largest periodic correlation {worst}, bound t(10) = {lcs.GOLD_BOUND}")


def test_complex_cross_correlation_within_twice_bound():
    # check each component of the complex correlation, the sum of two real ones
    sign_i, sign_q = real_sequences()
    chips = sign_i + 1j * sign_q
    for first in range(lcs.PROBES):
        for second in range(lcs.PROBES):
            for lag in LAG_RANGE:
                if first == second and lag == 0:
                    continue
                value = np.dot(chips[first], np.conj(np.roll(chips[second], -lag)))
                assert abs(value.real) <= 2 * lcs.GOLD_BOUND
                assert abs(value.imag) <= 2 * lcs.GOLD_BOUND


def test_registers_reload_every_period():
    # check that chip n of every probe period is chip n of the first
    for length in (512, 1024, 1152):
        chips = np.arange(3 * length)
        rotation = lcs.run_rotation(chips, length)
        assert np.array_equal(rotation[:, :length], rotation[:, length:2 * length])
        assert np.array_equal(rotation[:, :length], rotation[:, 2 * length:])
    rotation = lcs.run_rotation(np.arange(1100), 1024)
    assert not np.array_equal(rotation[:, 1023:1100], rotation[:, 0:77])


def test_truncated_period_cross_correlation():
    # measure the worst coupling over lags -31 to 31 inside a period that follows a full one
    worst = {}
    for length in (512, 4096):
        sign_i, sign_q = lcs.chip_signs(lcs.run_rotation(np.arange(2 * length + 32), length))
        chips = sign_i + 1j * sign_q
        sets = np.arange(length, 2 * length)
        largest = 0
        for first in range(lcs.PROBES):
            for second in range(lcs.PROBES):
                for lag in LAG_RANGE:
                    if first == second and lag == 0:
                        continue
                    value = np.dot(chips[first, sets], np.conj(chips[second, sets - lag]))
                    largest = max(largest, abs(value.real), abs(value.imag))
        worst[length] = int(largest)
        print(f"{length} chips: worst coupling {int(largest)} against {2 * length} for a matched path")
    assert worst == {512: 144, 4096: 536}
