"""Frigate-LCS reference model"""

import argparse
import functools
import sys

import numpy as np

PROBES = 16
ANTENNAS = 16
GROUPS = 4
GROUP_ANTENNAS = 4
LAGS = 32
BLOCK_SETS = 128
BEATS_PER_SET = 4
GOLD_STAGES = 10
GOLD_PERIOD = 1023
GOLD_BOUND = 65
CHIP_DFE_CYCLES = 32
RING_WORDS = 256
MAX_DELAY = 256
MIN_PROBE_BLOCKS = 4
MAX_PROBE_BLOCKS = 2048
GROUP_ENTRIES = PROBES * GROUP_ANTENNAS * LAGS
BANKS = 8
BANK_WORDS = 256
DATA_BEATS = 4096
MAX_EXPONENT = 16
COUNT_MASK = 0xFFFF

G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


# Gold sequences

def shift_register(taps, start, length):
    """Output s10 of a 10-stage register with feedback into s1, from start = [s1 .. s10]."""
    stages = list(start)
    bits = np.empty(length, np.uint8)
    for step in range(length):
        bits[step] = stages[GOLD_STAGES - 1]
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:-1]
    return bits


def g2_start(copy):
    """Start value k + 1 of G2 copy k, stage s1 taking the least significant bit."""
    return [(copy + 1) >> bit & 1 for bit in range(GOLD_STAGES)]


@functools.lru_cache(maxsize=None)
def gold_table():
    """g(k, n) for the 32 sequences over one full period of 1,023 steps."""
    g1 = shift_register(G1_TAPS, [1] * GOLD_STAGES, GOLD_PERIOD)
    table = np.empty((2 * PROBES, GOLD_PERIOD), np.uint8)
    for copy in range(2 * PROBES):
        table[copy] = g1 ^ shift_register(G2_TAPS, g2_start(copy), GOLD_PERIOD)
    table.flags.writeable = False
    return table


def probe_bits(index):
    """Bits i and q of the 16 probes at chip indices within a probe period, each (16, len(index))."""
    bits = gold_table()[:, np.asarray(index, dtype=np.int64) % GOLD_PERIOD]
    return bits[0::2], bits[1::2]


# QPSK mapping

def rotation_index(i, q):
    """Rotation index r = 2q + (i xor q), so that c = sqrt(2) exp(j (45 + 90 r) degrees)."""
    return 2 * q + (i ^ q)


def chip_signs(rotation):
    """Real and imaginary parts (-1)^i and (-1)^q of the unnormalized chip c."""
    rotation = np.asarray(rotation, dtype=np.int64)
    q = rotation >> 1
    i = (rotation & 1) ^ q
    return 1 - 2 * i, 1 - 2 * q


def sign_and_swap(sample_i, sample_q, rotation):
    """Sample times exp(-j 90 r) degrees, the part of the product that a lane forms."""
    rotation = np.asarray(rotation) & 3
    real = np.select([rotation == 0, rotation == 1, rotation == 2], [sample_i, sample_q, -sample_i], -sample_q)
    imag = np.select([rotation == 0, rotation == 1, rotation == 2], [sample_q, -sample_i, -sample_q], sample_i)
    return real, imag


def common_rotation(real, imag):
    """Multiply by (1 - j), which completes the product with the conjugate chip."""
    return real + imag, imag - real


def run_rotation(chips, length):
    """Rotation indices (16, len(chips)) of run chips k >= 0 for probe periods of length chips."""
    index = np.asarray(chips, dtype=np.int64) % length
    i, q = probe_bits(index)
    return rotation_index(i.astype(np.int64), q.astype(np.int64))


# Port words

def probe_chip_word(i, q):
    """probe_chip value, {q, i} of probe t at bits 2t+1:2t."""
    word = 0
    for probe in range(PROBES):
        word |= (int(i[probe]) | int(q[probe]) << 1) << 2 * probe
    return word


def parse_probe_chip_word(word):
    """Bits i and q of the 16 probes from a probe_chip value."""
    i = np.array([word >> 2 * probe & 1 for probe in range(PROBES)], np.int64)
    q = np.array([word >> 2 * probe + 1 & 1 for probe in range(PROBES)], np.int64)
    return i, q


def chip_word(rotation):
    """Chip word of the delay line and the smp_ bus, rotation index of probe t at bits 2t+1:2t."""
    word = 0
    for probe in range(PROBES):
        word |= int(rotation[probe]) << 2 * probe
    return word


def parse_chip_word(word):
    return np.array([word >> 2 * probe & 3 for probe in range(PROBES)], np.int64)


def probe_port(chip, length):
    """probe_chip word and probe_start flag of run chip k."""
    i, q = probe_bits([chip % length])
    return probe_chip_word(i[:, 0], q[:, 0]), chip % length == 0


def set_beats(sample_i, sample_q):
    """Four rx_tdata beats of one sample set from 16-bit I and Q of the 16 antennas."""
    beats = []
    for beat in range(BEATS_PER_SET):
        word = 0
        for slot in range(GROUP_ANTENNAS):
            antenna = GROUP_ANTENNAS * beat + slot
            lane = (int(sample_i[antenna]) & 0xFFFF) | (int(sample_q[antenna]) & 0xFFFF) << 16
            word |= lane << 32 * slot
        beats.append(word)
    return beats


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> bits - 1 else value


def parse_set(beats):
    """16-bit I and Q of the 16 antennas from the four beats of a set."""
    sample_i = np.zeros(ANTENNAS, np.int64)
    sample_q = np.zeros(ANTENNAS, np.int64)
    for beat, word in enumerate(beats):
        for slot in range(GROUP_ANTENNAS):
            antenna = GROUP_ANTENNAS * beat + slot
            sample_i[antenna] = to_signed(word >> 32 * slot, 16)
            sample_q[antenna] = to_signed(word >> 32 * slot + 16, 16)
    return sample_i, sample_q


def sample12(value):
    """Bits 15:4 of a 16-bit two's complement sample, as a signed 12-bit value."""
    return np.asarray(value, dtype=np.int64) >> 4


# Configuration

def clamp_probe_blocks(value):
    return min(max(value & 0xFFFFFFFF, MIN_PROBE_BLOCKS), MAX_PROBE_BLOCKS)


def clamp_delay(value):
    return min(max(value & 0xFFFFFFFF, 1), MAX_DELAY)


# Run timeline

def chip_zero_cycle(trigger_cycle, enable_phase):
    """dfe_clk cycle of chip 0, the first chip enable after the trigger cycle.

    Chip enables are the cycles in which probe_valid is high, which fall at enable_phase modulo 32.
    """
    wait = (enable_phase - trigger_cycle - 1) % CHIP_DFE_CYCLES + 1
    return trigger_cycle + wait


def set_zero(first_beat_cycles, chip_zero):
    """Index of set 0: the first set whose first beat is accepted in or after chip 0's cycle."""
    for index, cycle in enumerate(first_beat_cycles):
        if cycle >= chip_zero:
            return index
    raise ValueError("no set after chip 0")


def run_alignment(trigger_cycle, enable_phase, first_beat_cycles):
    """dfe_clk cycle of chip 0 and the index of set 0 among the sets offered on the receive stream."""
    chip_zero = chip_zero_cycle(trigger_cycle, enable_phase)
    return chip_zero, set_zero(first_beat_cycles, chip_zero)


def delay_line(words, delay, stale=None):
    """Delayed chip stream of a run from the 256-word ring, with a flag for words that hold a chip."""
    ring = list(stale) if stale is not None else [None] * RING_WORDS
    pointer = 0
    delayed = []
    valid = []

    # read D words back before writing, so that D = 256 still returns the oldest word
    for count, word in enumerate(words):
        delayed.append(ring[(pointer - delay) % RING_WORDS])
        valid.append(count >= delay)
        ring[pointer] = word
        pointer = (pointer + 1) % RING_WORDS
    return delayed, valid


def period_masks(period_starts, writes, initial=0xF, guard=0):
    """ANT_MASK taken at each period start from timed writes [(cycle, value)]."""
    masks = []
    for start in period_starts:
        mask = initial
        for cycle, value in sorted(writes):
            if abs(cycle - start) < guard:
                raise ValueError(f"mask write at {cycle} too close to the period start at {start}")
            if cycle <= start:
                mask = value & 0xF
        masks.append(mask)
    return masks


def membership_starts(masks):
    """For each period, the period at which each group's current membership began (None when disabled)."""
    joins = []
    current = [None] * GROUPS
    for period, mask in enumerate(masks):
        for group in range(GROUPS):
            if not mask >> group & 1:
                current[group] = None
            elif current[group] is None:
                current[group] = period
        joins.append(list(current))
    return joins


# Matrix values

def period_matrix(sample_i, sample_q, delay, length, period, joins):
    """Real and imaginary parts of V(m, t, l) for one probe period, int64 arrays (16, 16, 32).

    sample_i and sample_q are the 12-bit samples (16, sets) of run sets 0 onwards, and joins gives
    for each group the period at which its membership began, or None when it is disabled.
    """
    first = period * length
    sets = np.arange(first, first + length)
    if sample_i.shape[1] < first + length:
        raise ValueError("samples end before the period does")
    x_i = sample_i[:, first:first + length].astype(np.float64)
    x_q = sample_q[:, first:first + length].astype(np.float64)
    real = np.zeros((ANTENNAS, PROBES, LAGS), np.int64)
    imag = np.zeros((ANTENNAS, PROBES, LAGS), np.int64)

    for lag in range(LAGS):
        chips = sets - lag - delay
        sign_i, sign_q = chip_signs(run_rotation(np.maximum(chips, 0), length))

        # apply the zero rules for each group, then sum x * conj(c) exactly in float64
        for group, join in enumerate(joins):
            if join is None:
                continue
            used = (chips >= 0) & (sets - lag >= join * length)
            part_i = (sign_i * used).astype(np.float64).T
            part_q = (sign_q * used).astype(np.float64).T
            rows = slice(GROUP_ANTENNAS * group, GROUP_ANTENNAS * (group + 1))
            real[rows, :, lag] = np.rint(x_i[rows] @ part_i + x_q[rows] @ part_q)
            imag[rows, :, lag] = np.rint(x_q[rows] @ part_i - x_i[rows] @ part_q)
    return real, imag


def group_exponent(real, imag, group):
    """Peak P_p of a group's 2,048 entries and its exponent e_p = max(0, bitlength(P_p) - 15)."""
    rows = slice(GROUP_ANTENNAS * group, GROUP_ANTENNAS * (group + 1))
    peak = int(max(np.abs(real[rows]).max(), np.abs(imag[rows]).max()))
    return peak, max(0, peak.bit_length() - 15)


def group_exponents(real, imag, mask):
    """e_p of each of the four groups, 0 for a group outside the mask."""
    return [group_exponent(real, imag, group)[1] if mask >> group & 1 else 0 for group in range(GROUPS)]


def shared_exponent(real, imag, mask):
    return max(group_exponents(real, imag, mask))


def round_component(value, exponent):
    """sat16((v + h) >> E), h = 2^(E-1) for E > 0."""
    value = np.asarray(value, dtype=np.int64)
    half = 1 << exponent - 1 if exponent > 0 else 0
    return np.clip((value + half) >> exponent, -32768, 32767)


def pack_entry(entry_i, entry_q):
    """Matrix entry, I in bits 15:0 and Q in bits 31:16."""
    entry_i = np.asarray(entry_i, dtype=np.int64)
    entry_q = np.asarray(entry_q, dtype=np.int64)
    return ((entry_q & 0xFFFF) << 16 | entry_i & 0xFFFF).astype(np.uint32)


def unpack_entry(entry):
    entry = np.asarray(entry, dtype=np.int64)
    entry_i = (entry & 0xFFFF) - ((entry & 0x8000) << 1)
    entry_q = (entry >> 16 & 0xFFFF) - ((entry >> 16 & 0x8000) << 1)
    return entry_i, entry_q


def matrix_entries(real, imag, exponent):
    return pack_entry(round_component(real, exponent), round_component(imag, exponent))


# Matrix port

GROUP_FIELD = 32
GROUP_FIELD_BITS = 8
HEADER_FIELDS = 0x1F | 0xF << 8 | 0xFFFF << 16 | sum(0x1F << GROUP_FIELD + GROUP_FIELD_BITS * group
                                                     for group in range(GROUPS))


def header_beat(exponent, mask, frame, groups):
    """Header beat: E in 4:0, mask in 11:8, frame in 31:16 and e_p in 32+8p+4 : 32+8p."""
    beat = (exponent & 0x1F) | (mask & 0xF) << 8 | (frame & 0xFFFF) << 16
    for group, value in enumerate(groups):
        beat |= (value & 0x1F) << GROUP_FIELD + GROUP_FIELD_BITS * group
    return beat


def parse_header(beat):
    """Exponent, mask, frame and the four group exponents of a header beat, checked against each other."""
    reserved = beat & ~HEADER_FIELDS
    if reserved:
        raise ValueError(f"header has reserved bits set: {reserved:#x}")
    exponent, mask, frame = beat & 0x1F, beat >> 8 & 0xF, beat >> 16 & 0xFFFF
    groups = [beat >> GROUP_FIELD + GROUP_FIELD_BITS * group & 0x1F for group in range(GROUPS)]
    for group, value in enumerate(groups):
        if value and not mask >> group & 1:
            raise ValueError(f"header gives e_p {value} to group {group}, which mask {mask:#x} disables")
    if exponent != max(groups):
        raise ValueError(f"header exponent {exponent} is not the largest of the group exponents {groups}")
    return exponent, mask, frame, groups


def lag_of_address(address):
    """Lag held at bank address A (pass p = A div 4 runs lag group 7 - p div 8)."""
    return 4 * (7 - address // 32) + address % 4


def pair_of_address(address):
    return (address // 4) % 8


def data_beat_fields(index):
    """Group, antenna, lag and probe pair q of data beat i (probes 2q and 2q + 1)."""
    group = index // 1024
    address = (index // 4) % BANK_WORDS
    antenna = GROUP_ANTENNAS * group + index % 4
    return group, antenna, lag_of_address(address), pair_of_address(address)


def dump_order(group):
    """(antenna, probe, lag) of the 2,048 dump_data entries of a group, in stored order."""
    order = []
    for address in range(BANK_WORDS):
        for bank in range(BANKS):
            antenna = GROUP_ANTENNAS * group + bank // 2
            probe = 2 * pair_of_address(address) + bank % 2
            order.append((antenna, probe, lag_of_address(address)))
    return order


def matrix_beats(entries, exponent, mask, frame, groups):
    """Header beat and the 4,096 data beats of a stored matrix, as integers."""
    beats = [header_beat(exponent, mask, frame, groups)]
    for index in range(DATA_BEATS):
        _, antenna, lag, pair = data_beat_fields(index)
        low = int(entries[antenna, 2 * pair, lag])
        high = int(entries[antenna, 2 * pair + 1, lag])
        beats.append(high << 32 | low)
    return beats


def parse_beats(beats):
    """Exponent, mask, frame, group exponents and the (16, 16, 32) entries of a matrix read from the port."""
    if len(beats) != DATA_BEATS + 1:
        raise ValueError(f"{len(beats)} beats, expected {DATA_BEATS + 1}")
    exponent, mask, frame, groups = parse_header(beats[0])
    entries = np.zeros((ANTENNAS, PROBES, LAGS), np.uint32)
    for index, beat in enumerate(beats[1:]):
        _, antenna, lag, pair = data_beat_fields(index)
        entries[antenna, 2 * pair, lag] = beat & 0xFFFFFFFF
        entries[antenna, 2 * pair + 1, lag] = beat >> 32
    return exponent, mask, frame, groups, entries


# Run control

def run_control(cycles, arm=(), stop=(), trigger=()):
    """State of the DFE run control in each dfe_clk cycle from 0 to cycles - 1, starting disarmed.

    arm and stop are the cycles in which the DFE logic takes those commands, trigger the cycles in which
    slot_trigger is high. A command changes the state from the next cycle on. A trigger of cycle t is decided
    in cycle t + 1: it starts a run if the sounder was armed in cycle t - 1 and still is in cycle t + 1, and
    no stop is taken in cycle t + 1. States are 'idle', 'armed', 'running' and 'stopping' (a run that ends
    after its current probe period). Returns the states and the cycles of refused arms.
    """
    states = ["idle"]
    refused = []
    for cycle in range(cycles - 1):
        state = states[cycle]
        following = state

        # take a stop before an arm, as within one write
        if cycle in stop:
            if following == "armed":
                following = "idle"
            elif following == "running":
                following = "stopping"
        if cycle in arm:
            if following == "idle":
                following = "armed"
            else:
                refused.append(cycle)

        # decide on the trigger of the cycle before
        armed_before = cycle >= 2 and states[cycle - 2] == "armed"
        if cycle - 1 in trigger and armed_before and state == "armed" and following == "armed":
            following = "running"
        states.append(following)
    return states, refused


# Overrun

def store_matrices(exponent_cycles, read_done):
    """Outcome of each period: 'stored', 'overrun' or 'none' (no matrix), with OVERRUN_COUNT and FRAME_COUNT.

    exponent_cycles[N] is the core_clk cycle in which period N's exponent is known, or None for a period
    that gave no matrix. read_done(N, cycle) is the cycle in which the mat_last beat of matrix N moves
    when it was stored at cycle. A read counts as complete only if that beat moved in an earlier cycle.
    """
    outcomes = []
    overruns = 0
    frames = 0
    unread_until = None
    for period, cycle in enumerate(exponent_cycles):
        if cycle is None:
            outcomes.append("none")
            continue
        if unread_until is not None and unread_until >= cycle:
            outcomes.append("overrun")
            overruns = min(overruns + 1, COUNT_MASK)
            continue
        outcomes.append("stored")
        frames = (frames + 1) & COUNT_MASK
        unread_until = read_done(period, cycle)
    return outcomes, overruns, frames


# Stimulus and run

def path_samples(paths, sets, delay, length):
    """16-bit I and Q (16, sets) of run sets 0 onwards for direct paths.

    Each path (antenna, probe, lag, amplitude) adds amplitude times the unnormalized chip that the
    correlator pairs with lag l, and nothing before chip 0. Sums are limited to 16 bits.
    """
    sample_i = np.zeros((ANTENNAS, sets), np.int64)
    sample_q = np.zeros((ANTENNAS, sets), np.int64)
    set_index = np.arange(sets)
    for antenna, probe, lag, amplitude in paths:
        chips = set_index - lag - delay
        sign_i, sign_q = chip_signs(run_rotation(np.maximum(chips, 0), length)[probe])
        present = chips >= 0
        sample_i[antenna] += np.rint(amplitude * sign_i * present).astype(np.int64)
        sample_q[antenna] += np.rint(amplitude * sign_q * present).astype(np.int64)
    return np.clip(sample_i, -32768, 32767), np.clip(sample_q, -32768, 32767)


def run_matrices(sample_i16, sample_q16, delay, probe_blocks, masks):
    """Expected matrix of every period of a run, from the 16-bit samples of sets 0 onwards."""
    length = BLOCK_SETS * clamp_probe_blocks(probe_blocks)
    delay = clamp_delay(delay)
    sample_i = sample12(sample_i16)
    sample_q = sample12(sample_q16)
    results = []
    for period, joins in enumerate(membership_starts(masks)):
        real, imag = period_matrix(sample_i, sample_q, delay, length, period, joins)
        groups = group_exponents(real, imag, masks[period])
        exponent = max(groups)
        results.append({
            "frame": period & COUNT_MASK,
            "mask": masks[period],
            "exponent": exponent,
            "groups": groups,
            "real": real,
            "imag": imag,
            "entries": matrix_entries(real, imag, exponent),
        })
    return results


# Command line

def parse_path(text):
    antenna, probe, lag, amplitude = text.split(",")
    return int(antenna, 0), int(probe, 0), int(lag, 0), float(amplitude)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the expected matrices of a run with direct leakage paths.")
    parser.add_argument("--delay", type=int, default=1, help="DELAY in chips (1 to 256)")
    parser.add_argument("--blocks", type=int, default=4, help="PROBE_BLOCKS (4 to 2,048)")
    parser.add_argument("--periods", type=int, default=1, help="probe periods to compute")
    parser.add_argument("--mask", type=lambda text: int(text, 0), action="append",
                        help="ANT_MASK taken at each period, repeated, the last one holding for later periods")
    parser.add_argument("--path", type=parse_path, action="append", default=[],
                        help="ANTENNA,PROBE,LAG,AMPLITUDE with the amplitude in 16-bit LSBs per component")
    parser.add_argument("--top", type=int, default=8, help="largest entries to list per period")
    parser.add_argument("--beats", help="write the port beats of every period, as hex, to this file")
    args = parser.parse_args(argv)

    # build the stimulus
    length = BLOCK_SETS * clamp_probe_blocks(args.blocks)
    masks = list(args.mask or [0xF])
    masks += [masks[-1]] * (args.periods - len(masks))
    masks = masks[:args.periods]
    sample_i, sample_q = path_samples(args.path, args.periods * length, clamp_delay(args.delay), length)

    # compute and print each period
    results = run_matrices(sample_i, sample_q, args.delay, args.blocks, masks)
    beat_lines = []
    for result in results:
        groups = " ".join(str(value) for value in result["groups"])
        print(f"frame {result['frame']}  mask {result['mask']:#x}  exponent {result['exponent']}  groups {groups}")
        entry_i, entry_q = unpack_entry(result["entries"])
        magnitude = np.maximum(np.abs(entry_i), np.abs(entry_q))
        for flat in np.argsort(magnitude, axis=None)[::-1][:args.top]:
            antenna, probe, lag = np.unravel_index(flat, magnitude.shape)
            print(f"  antenna {antenna:2d}  probe {probe:2d}  lag {lag:2d}  "
                  f"I {entry_i[antenna, probe, lag]:6d}  Q {entry_q[antenna, probe, lag]:6d}")
        beats = matrix_beats(result["entries"], result["exponent"], result["mask"], result["frame"], result["groups"])
        beat_lines += [f"{beat:016x}" for beat in beats]

    if args.beats:
        with open(args.beats, "w") as handle:
            handle.write("\n".join(beat_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
