# Exponent, rounding and matrix port tests

import numpy as np
import pytest

from model import lcs_model as lcs

SHAPE = (lcs.ANTENNAS, lcs.PROBES, lcs.LAGS)


def matrix_with_peak(group, peak, imaginary=False, negative=False):
    real = np.zeros(SHAPE, np.int64)
    imag = np.zeros(SHAPE, np.int64)
    target = imag if imaginary else real
    target[4 * group + 1, 7, 19] = -peak if negative else peak
    return real, imag


@pytest.mark.parametrize("peak, exponent", [
    (0, 0), (1, 0), (32767, 0), (32768, 1), (65535, 1), (65536, 2),
    (2 ** 29 - 1, 14), (2 ** 29, 15), (2 ** 30 - 1, 15), (2 ** 30, 16)])
def test_group_exponent(peak, exponent):
    # check e_p = max(0, bitlength(P_p) - 15) for either component and sign
    for imaginary in (False, True):
        for negative in (False, True):
            real, imag = matrix_with_peak(2, peak, imaginary, negative)
            assert lcs.group_exponent(real, imag, 2) == (peak, exponent)
            assert lcs.shared_exponent(real, imag, 0xF) == exponent


def test_shared_exponent_over_enabled_groups():
    # take the largest exponent of the enabled groups only, and 0 with none
    real = np.zeros(SHAPE, np.int64)
    imag = np.zeros(SHAPE, np.int64)
    real[0, 0, 0] = 2 ** 20
    imag[13, 2, 31] = -(2 ** 25)
    assert lcs.shared_exponent(real, imag, 0xF) == 11
    assert lcs.shared_exponent(real, imag, 0x7) == 6
    assert lcs.shared_exponent(real, imag, 0x6) == 0
    assert lcs.shared_exponent(real, imag, 0x0) == 0


@pytest.mark.parametrize("exponent, value, stored", [
    (0, 0, 0), (0, 32767, 32767), (0, -32768, -32768), (0, -1, -1),
    (1, 1, 1), (1, -1, 0), (1, 3, 2), (1, -3, -1), (1, 65534, 32767), (1, 65535, 32767),
    (1, -65535, -32767), (1, -65536, -32768),
    (16, 2 ** 30, 16384), (16, -(2 ** 30), -16384), (16, 32767, 0), (16, 32768, 1),
    (16, -32768, 0), (16, -32769, -1), (16, 2 ** 31 - 1, 32767), (16, -(2 ** 31), -32768)])
def test_round_and_saturate(exponent, value, stored):
    # check sat16((v + 2^(E-1)) >> E) with an arithmetic shift
    assert int(lcs.round_component(value, exponent)) == stored


def test_entry_packing():
    # check I in bits 15:0 and Q in bits 31:16, two's complement
    assert int(lcs.pack_entry(-1, 0)) == 0x0000FFFF
    assert int(lcs.pack_entry(0, -32768)) == 0x80000000
    assert int(lcs.pack_entry(32767, 1)) == 0x00017FFF
    generator = np.random.default_rng(3)
    entry_i = generator.integers(-32768, 32768, 500)
    entry_q = generator.integers(-32768, 32768, 500)
    back_i, back_q = lcs.unpack_entry(lcs.pack_entry(entry_i, entry_q))
    assert np.array_equal(back_i, entry_i) and np.array_equal(back_q, entry_q)


def test_header_fields():
    # check the header layout against literal values
    assert lcs.header_beat(5, 0xA, 0x1234, [0, 5, 0, 3]) == 0x03000500_12340A05
    assert lcs.header_beat(16, 0xF, 65536 + 7, [16, 9, 8, 0]) == 0x00080910_00070F10
    assert lcs.header_beat(0, 0x0, 3, [0, 0, 0, 0]) == 0x00030000
    assert lcs.parse_header(0x10100F10_FFFF0F10) == (16, 15, 65535, [16, 15, 16, 16])
    assert lcs.parse_header(0x00000000_00070000) == (0, 0, 7, [0, 0, 0, 0])


@pytest.mark.parametrize("beat", [
    0x1F, 1 << 5, 1 << 12, 1 << 15, 1 << 37, 1 << 39, 1 << 45, 1 << 63,
    0x00000001_00000000, 0x00000100_00000101, 0x00000002_00000101, 0x00001000_00000F04])
def test_header_rejected(beat):
    # reject reserved bits, a field of a disabled group and E other than the largest field
    with pytest.raises(ValueError):
        lcs.parse_header(beat)


@pytest.mark.parametrize("group", range(lcs.GROUPS))
def test_group_field_values(group):
    # carry every e_p from 0 to 16 in each field alone, with the other groups at other values
    for value in range(lcs.MAX_EXPONENT + 1):
        groups = [(value + 5 * (other - group)) % (lcs.MAX_EXPONENT + 1) for other in range(lcs.GROUPS)]
        beat = lcs.header_beat(max(groups), 0xF, value, groups)
        assert beat >> 32 + 8 * group & 0xFF == value
        assert lcs.parse_header(beat) == (max(groups), 0xF, value, groups)

    # set every bit of the field, each on its own
    for bit in range(5):
        groups = [0] * lcs.GROUPS
        groups[group] = 1 << bit
        beat = lcs.header_beat(1 << bit, 1 << group, 0, groups)
        assert beat == 1 << bit | 1 << 8 + group | 1 << 32 + 8 * group + bit


def test_data_beat_order_from_formula():
    # check selected beats against i = 1024 p + 4 A + k, lag 4(7 - A div 32) + A mod 4
    assert lcs.data_beat_fields(0) == (0, 0, 28, 0)
    assert lcs.data_beat_fields(3) == (0, 3, 28, 0)
    assert lcs.data_beat_fields(4) == (0, 0, 29, 0)
    assert lcs.data_beat_fields(16) == (0, 0, 28, 1)
    assert lcs.data_beat_fields(4 * 32) == (0, 0, 24, 0)
    assert lcs.data_beat_fields(1023) == (0, 3, 3, 7)
    assert lcs.data_beat_fields(1024 + 4 * 255 + 2) == (1, 6, 3, 7)
    assert lcs.data_beat_fields(4095) == (3, 15, 3, 7)


def test_every_entry_sent_once():
    # check that the 4,096 beats carry each of the 8,192 entries exactly once
    seen = set()
    for index in range(lcs.DATA_BEATS):
        group, antenna, lag, pair = lcs.data_beat_fields(index)
        assert antenna // 4 == group
        for probe in (2 * pair, 2 * pair + 1):
            seen.add((antenna, probe, lag))
    assert len(seen) == lcs.ANTENNAS * lcs.PROBES * lcs.LAGS


def test_beats_round_trip():
    # pack random entries into beats and read them back
    generator = np.random.default_rng(4)
    entries = generator.integers(0, 2 ** 32, SHAPE, dtype=np.uint64).astype(np.uint32)
    beats = lcs.matrix_beats(entries, 13, 0x5, 70000, [13, 0, 2, 0])
    assert len(beats) == 4097
    assert beats[0] == 0x0002000D_1170050D
    assert beats[1] == int(entries[0, 1, 28]) << 32 | int(entries[0, 0, 28])
    assert beats[4096] == int(entries[15, 15, 3]) << 32 | int(entries[15, 14, 3])
    exponent, mask, frame, groups, back = lcs.parse_beats(beats)
    assert (exponent, mask, frame, groups) == (13, 0x5, 70000 % 65536, [13, 0, 2, 0])
    assert np.array_equal(back, entries)


def test_dump_order_matches_port_order():
    # check that the partition's entries, eight to a word, give the port's beat order
    for group in range(lcs.GROUPS):
        order = lcs.dump_order(group)
        assert len(order) == lcs.GROUP_ENTRIES == 2048
        for index in range(1024 * group, 1024 * (group + 1), 37):
            _, antenna, lag, pair = lcs.data_beat_fields(index)
            local = index - 1024 * group
            assert order[2 * local] == (antenna, 2 * pair, lag)
            assert order[2 * local + 1] == (antenna, 2 * pair + 1, lag)


def test_full_scale_run():
    # drive every antenna at full scale against its own probe, so each term is 2,047 or 2,048 per component
    length = 512
    delay = 4
    chips = np.arange(length) - delay
    present = chips >= 0
    rotation = lcs.run_rotation(np.maximum(chips, 0), length)
    sample_i = np.zeros((lcs.ANTENNAS, length), np.int64)
    sample_q = np.zeros((lcs.ANTENNAS, length), np.int64)
    for antenna in range(lcs.ANTENNAS):
        sign_i, sign_q = lcs.chip_signs(rotation[antenna])
        sample_i[antenna] = np.where(sign_i < 0, -32768, 32767) * present
        sample_q[antenna] = np.where(sign_q < 0, -32768, 32767) * present
    result = lcs.run_matrices(sample_i, sample_q, delay, 4, [0xF])[0]

    # compare antenna 0 at lag 0 with the sum worked out term by term
    sign_i, sign_q = lcs.chip_signs(rotation[0])
    expected = int((present * (4094 + (sign_i < 0) + (sign_q < 0))).sum())
    assert int(result["real"][0, 0, 0]) == expected
    assert int(result["imag"][0, 0, 0]) == int((present * ((sign_i < 0) * sign_q - (sign_q < 0) * sign_i)).sum())
    exponent = result["exponent"]
    assert exponent == max(0, expected.bit_length() - 15) == 6
    entry_i, _ = lcs.unpack_entry(result["entries"][0, 0, 0])
    assert int(entry_i) == min(32767, (expected + (1 << exponent - 1)) >> exponent)
    print(f"full scale: V = {expected}, exponent {exponent}, entry {int(entry_i)}")
