#!/usr/bin/env python3
# Exponent and rounding cases from the reference model

import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lcs_model as model  # noqa: E402

OUT = ROOT / "tests" / "cases" / "exponent"
WORD_LOW = -(1 << 31)
WORD_HIGH = (1 << 31) - 1
LANE_LIMIT = 1 << 18
GROUP = 0
PARTITIONS = 4
PEAK_EXPONENT_MAX = 18
HEADER = ("# Written by tests/exponent/make_cases.py from model/lcs_model.py; "
          "run it again rather than editing this file.\n")

generator = random.Random(20260301)


def uniform(low, high):
    """Integer in [low, high], with the ends drawn more often than chance."""
    pick = generator.random()
    if pick < 0.1:
        return low
    if pick < 0.2:
        return high
    return generator.randint(low, high)


def split_peak(peak, signs):
    """Accumulator pair (A_I, A_Q) with |A_I| + |A_Q| = peak and the given signs, or None."""
    sign_i, sign_q = signs
    high_i = WORD_HIGH if sign_i > 0 else -WORD_LOW
    high_q = WORD_HIGH if sign_q > 0 else -WORD_LOW
    low = max(0, peak - high_q)
    high = min(high_i, peak)
    if low > high:
        return None
    part = uniform(low, high)
    return sign_i * part, sign_q * (peak - part)


def pair_for_component(value, component):
    """Accumulator pair whose rotated value V has the given real (0) or imaginary (1) part."""

    # V = (A_I + A_Q) + j(A_Q - A_I), so A_I = (re - im) / 2 and A_Q = (re + im) / 2
    if component == 0:
        low = max(2 * WORD_LOW - value, value - 2 * WORD_HIGH)
        high = min(2 * WORD_HIGH - value, value - 2 * WORD_LOW)
    else:
        low = max(2 * WORD_LOW - value, 2 * WORD_LOW + value)
        high = min(2 * WORD_HIGH - value, 2 * WORD_HIGH + value)
    if low > high:
        return None
    other = uniform(low, high)
    if (other - value) % 2:
        other += 1 if other < high else -1
    if (other - value) % 2 or not low <= other <= high:
        return None
    real, imag = (value, other) if component == 0 else (other, value)
    return (real - imag) // 2, (real + imag) // 2


def below_peak(peak):
    """A pair whose |A_I| + |A_Q| is at most peak, of a random bit length."""
    if peak == 0:
        return 0, 0
    bits = generator.randint(0, peak.bit_length())
    magnitude = min(peak, generator.randint(0, (1 << bits) - 1) if bits else 0)
    signs = (generator.choice((1, -1)), generator.choice((1, -1)))
    return split_peak(magnitude, signs) or (0, 0)


def lane_for(final):
    """Lane sum of the last block, so that the bank holds final - lane beforehand."""
    low = max(-LANE_LIMIT, final - WORD_HIGH)
    high = min(LANE_LIMIT, final - WORD_LOW)
    return uniform(low, high)


def free_slot(entries):
    while True:
        slot = (generator.randrange(model.BANKS), generator.randrange(model.BANK_WORDS))
        if slot not in entries:
            return slot


def evaluate(entries, sweeps):
    """Model's e_p and stored entries of one group for every sweep exponent."""
    real = np.zeros((model.ANTENNAS, model.PROBES, model.LAGS), np.int64)
    imag = np.zeros((model.ANTENNAS, model.PROBES, model.LAGS), np.int64)
    order = model.dump_order(GROUP)
    places = {}
    for (bank, address), (acc_i, acc_q) in entries.items():
        antenna, probe, lag = order[address * model.BANKS + bank]
        real[antenna, probe, lag], imag[antenna, probe, lag] = model.common_rotation(acc_i, acc_q)
        places[(bank, address)] = (antenna, probe, lag)
    peak, exponent = model.group_exponent(real, imag, GROUP)
    outputs = {}
    for sweep in sweeps:
        stored = model.matrix_entries(real, imag, sweep)
        if np.count_nonzero(stored) > len(entries):
            raise ValueError("an entry outside the list is not zero")
        outputs[sweep] = {slot: int(stored[place]) for slot, place in places.items()}
    return peak, exponent, outputs


def write_periods(periods, path):
    lines = [HEADER,
             "# period NAME PEAK_EXP SWEEPS E...\n",
             "# entry BANK ADDRESS A_I A_Q LANE_I LANE_Q (32, 32, 20 and 20 bit hex) STORED... (hex, one per sweep)\n",
             "# Entries that are not listed hold zero and store zero.\n"]
    for name, entries, sweeps in periods:
        peak, exponent, outputs = evaluate(entries, sweeps)
        lines.append(f"period {name} {exponent} {len(sweeps)} " + " ".join(str(e) for e in sweeps) + "\n")
        for (bank, address), (acc_i, acc_q) in sorted(entries.items(), key=lambda item: (item[0][1], item[0][0])):
            lane_i, lane_q = lane_for(acc_i), lane_for(acc_q)
            stored = " ".join(f"{outputs[sweep][(bank, address)]:08x}" for sweep in sweeps)
            lines.append(f"entry {bank} {address} {acc_i & 0xFFFFFFFF:08x} {acc_q & 0xFFFFFFFF:08x} "
                         f"{lane_i & 0xFFFFF:05x} {lane_q & 0xFFFFF:05x} {stored}\n")
        print(f"period {name:<24} peak {peak:>10}  e_p {exponent:2d}  {len(entries):3d} entries  sweeps {sweeps}")
    path.write_text("".join(lines))


# Peak periods, one peak value each, at and just below every power of two that moves e_p

def peak_periods():
    periods = []
    targets = [("zero", 0), ("one", 1), ("2^14", 1 << 14)]
    for length in range(15, 33):
        targets.append((f"2^{length}-1", (1 << length) - 1))
        targets.append((f"2^{length}", 1 << length))
    targets.append(("zero_after_2^32", 0))
    sign_cases = [(1, 1), (1, -1), (-1, 1), (-1, -1)]
    for index, (name, peak) in enumerate(targets):
        entries = {}

        # place the peak, also on the first and last address written
        slot = [(0, 0), (7, 255), free_slot(entries)][index % 3]
        pair = None
        for attempt in range(4):
            pair = split_peak(peak, sign_cases[(index + attempt) % 4])
            if pair is not None:
                break
        entries[slot] = pair

        # add a second entry at the same peak with other signs, and smaller ones
        twin = split_peak(peak, sign_cases[(index + 2) % 4])
        if twin is not None and index % 2:
            entries[free_slot(entries)] = twin
        for _ in range(14):
            entries[free_slot(entries)] = below_peak(peak)
        entries = {slot: pair for slot, pair in entries.items() if pair != (0, 0) or slot == (0, 0)}
        exponent = max(0, peak.bit_length() - 15)
        sweeps = sorted({0, min(exponent, 16), 16})
        periods.append((name, entries, sweeps))
    return periods


# Rounding periods, one for each exponent, with ties, powers of two and saturation

def rounding_values(exponent):
    step = 1 << exponent
    half = step >> 1
    values = []
    for multiple in (0, 1, 2, 5, 1000, 32766, 32767, -1, -2, -3, -1001, -32767, -32768, -32769):
        base = multiple * step + half
        values += [base - 1, base, base + 1]
    for length in sorted({max(exponent - 1, 0), exponent, exponent + 14, exponent + 15, exponent + 16}):
        power = 1 << length
        values += [power - 1, power, -power, -power - 1]
    values += [(1 << (15 + exponent)) - half - 1, (1 << (15 + exponent)) - half,
               -(1 << (15 + exponent)) - half, -(1 << (15 + exponent)) - half - 1,
               (1 << 32) - 2, -(1 << 32), (1 << 32) - 1, -(1 << 32) + 1]
    values += [generator.randint(-(1 << 32), (1 << 32) - 2) for _ in range(6)]
    return values


def rounding_periods():
    periods = []
    for exponent in range(17):
        entries = {}
        for index, value in enumerate(rounding_values(exponent)):
            pair = pair_for_component(value, index % 2) or pair_for_component(value, 1 - index % 2)
            # skip the few values that no pair of 32-bit words can rotate into
            if pair is not None:
                entries[free_slot(entries)] = pair
        sweeps = sorted({max(exponent - 1, 0), exponent, min(exponent + 1, 16)})
        periods.append((f"round_e{exponent}", entries, sweeps))
    return periods


# Peak combine at the top, over the partitions of each mask

def header_exponents(mask, exponents):
    """Model's E and header group fields from one matrix whose group p peaks at the smallest value with e_p as given."""
    real = np.zeros((model.ANTENNAS, model.PROBES, model.LAGS), np.int64)
    imag = np.zeros((model.ANTENNAS, model.PROBES, model.LAGS), np.int64)
    for group, exponent in enumerate(exponents):
        peak = 0 if exponent == 0 else 1 << (14 + exponent)
        real[model.GROUP_ANTENNAS * group, 0, 0] = peak
        if model.group_exponent(real, imag, group)[1] != exponent:
            raise ValueError("peak does not give its exponent")
    return model.shared_exponent(real, imag, mask), model.group_exponents(real, imag, mask)


def combine_cases():
    cases = []
    for mask in range(16):
        for exponent in range(PEAK_EXPONENT_MAX + 1):
            for place in range(PARTITIONS):
                exponents = [generator.randint(0, exponent) for _ in range(PARTITIONS)]
                exponents[place] = exponent
                delays = [generator.choice((0, 0, 1, 2, 3, 7, generator.randint(0, 400))) for _ in range(PARTITIONS)]
                cases.append((mask, exponents, delays))
    for _ in range(200):
        mask = generator.randrange(16)
        exponents = [generator.randint(0, PEAK_EXPONENT_MAX) for _ in range(PARTITIONS)]
        delays = [generator.randint(0, 20) for _ in range(PARTITIONS)]
        cases.append((mask, exponents, delays))
    lines = [HEADER,
             "# combine MASK E_P0 E_P1 E_P2 E_P3 DELAY0 DELAY1 DELAY2 DELAY3 E FIELD0 FIELD1 FIELD2 FIELD3\n",
             "# Partition p reports e_p DELAYp cycles after the period closes. Reports of partitions outside MASK\n",
             "# must be ignored, and FIELDp is the header's group exponent of partition p.\n"]
    for mask, exponents, delays in cases:
        expected, fields = header_exponents(mask, exponents)
        lines.append(f"combine {mask} " + " ".join(map(str, exponents)) + " " + " ".join(map(str, delays))
                     + f" {expected} " + " ".join(map(str, fields)) + "\n")
    (OUT / "combine.txt").write_text("".join(lines))
    print(f"combine: {len(cases)} cases")


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    write_periods(peak_periods() + rounding_periods(), OUT / "partition.txt")
    combine_cases()
    return 0


if __name__ == "__main__":
    sys.exit(main())
