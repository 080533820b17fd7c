"""Bit-exact reference model of the Orangite-MUD detector."""

import math
from dataclasses import dataclass, field

USERS = 16
DELAYS = 256
PATHS = 4
SYMBOLS = 15
CHIPS = 256
FRAME_SAMPLES = 8192
FRAME_BEATS = 4096
SYMBOL_SAMPLES = 512
GROUP_SAMPLES = 8
SYMBOL_GROUPS = SYMBOL_SAMPLES // GROUP_SAMPLES
PATH_SAMPLES = SYMBOLS * SYMBOL_SAMPLES
PATH_GROUPS = PATH_SAMPLES // GROUP_SAMPLES
SEARCH_BLOCKS = 8
BLOCK_SAMPLES = SYMBOL_SAMPLES // SEARCH_BLOCKS
LOOKAHEAD = 7
ESTIMATE_WORDS = USERS * PATHS


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bit_count(value):
    return value.bit_length()


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def table_entry(angle_value):
    scaled = 2047 * angle_value
    # No entry lies halfway between two integers, so any rounding rule gives the same table.
    assert abs(abs(scaled - math.floor(scaled)) - 0.5) > 1e-6
    return math.floor(scaled + 0.5)


COS = [table_entry(math.cos(2 * math.pi * i / 256)) for i in range(256)]
SIN = [table_entry(math.sin(2 * math.pi * i / 256)) for i in range(256)]


def phasor_index(group, step):
    return ((group * step) & 0xFFFF) >> 8


def chip_bits(code_words, user):
    bits = []
    for chip in range(CHIPS):
        word = code_words[16 * user + chip // 16]
        bits.append((word >> (chip % 16)) & 1)
    return bits


def offset_bits(chips):
    return [chips[(offset >> 1) % CHIPS] for offset in range(PATH_SAMPLES)]


# Search

def search(frame_i, frame_q, chips):
    signs = [1 - 2 * chips[(offset >> 1) % CHIPS] for offset in range(SYMBOL_SAMPLES)]
    energies = []
    for delay in range(DELAYS):
        energy = 0
        for block in range(SEARCH_BLOCKS):
            start = block * BLOCK_SAMPLES
            sum_i = 0
            sum_q = 0
            for offset in range(start, start + BLOCK_SAMPLES):
                sign = signs[offset]
                sum_i += sign * frame_i[delay + offset]
                sum_q += sign * frame_q[delay + offset]
            energy += abs(sum_i) + abs(sum_q)
        assert energy < 1 << 24
        energies.append(energy)
    return energies


# Search passes
#
# The search result above does not depend on the lane count. The pass plan below is what a build with LANES
# lanes runs: pass p has base LANES * p, and lane l correlates delay base + l from a window of the two rows that
# the pass reads in each cycle.

MIN_LANES = 6
MAX_LANES = 9
SEARCH_FILL = 32


@dataclass
class SearchPass:
    number: int
    base: int
    rotation: int
    late: list
    reported: list
    cycles: int


def search_passes(lanes):
    assert MIN_LANES <= lanes <= MAX_LANES
    passes = []
    for number, base in enumerate(range(0, DELAYS, lanes)):
        rotation = base % GROUP_SAMPLES
        late = [lane for lane in range(lanes) if rotation + lane > GROUP_SAMPLES]
        reported = [lane for lane in range(lanes) if base + lane < DELAYS]
        # A pass with a late lane reads one more row pair. That holds for the last pass as well, although
        # its late lanes may all lie beyond delay 255.
        cycles = SYMBOL_GROUPS + (1 if late else 0)
        passes.append(SearchPass(number, base, rotation, late, reported, cycles))
    return passes


def search_read_cycles(lanes):
    return sum(item.cycles for item in search_passes(lanes))


def search_cycle_limit(lanes):
    return search_read_cycles(lanes) + SEARCH_FILL


def delay_lane(delay, lanes):
    """Pass and lane that test a delay, and whether the lane is late."""
    number, lane = divmod(delay, lanes)
    item = search_passes(lanes)[number]
    return item, lane, lane in item.late


def lane_window(item, lane, cycle):
    """Group and first sample of the 8 that a lane takes in a cycle of its pass, or None when it is idle."""
    late = lane in item.late
    group = cycle - 1 if late else cycle
    if group < 0 or group >= SYMBOL_GROUPS:
        return None
    row = item.base // GROUP_SAMPLES + cycle
    position = item.rotation + lane + (GROUP_SAMPLES if late else 0)
    position %= 2 * GROUP_SAMPLES
    assert position + GROUP_SAMPLES <= 2 * GROUP_SAMPLES
    return group, GROUP_SAMPLES * row + position


def search_by_lanes(frame_i, frame_q, chips, lanes):
    """Energies as the lanes of a build form them, one 8-sample window a cycle, in delay order."""
    energies = []
    for item in search_passes(lanes):
        for lane in item.reported:
            sums = [[0, 0] for _ in range(SEARCH_BLOCKS)]
            for cycle in range(item.cycles):
                window = lane_window(item, lane, cycle)
                if window is None:
                    continue
                group, first = window
                block = group * GROUP_SAMPLES // BLOCK_SAMPLES
                for k in range(GROUP_SAMPLES):
                    offset = GROUP_SAMPLES * group + k
                    sign = 1 - 2 * chips[(offset >> 1) % CHIPS]
                    sums[block][0] += sign * frame_i[first + k]
                    sums[block][1] += sign * frame_q[first + k]
            energies.append(sum(abs(i) + abs(q) for i, q in sums))
    return energies


# Path picker

def stronger(energies, a, b):
    return energies[a] > energies[b] or (energies[a] == energies[b] and a < b)


def insert_path(paths, energies, delay):
    position = len(paths)
    while position > 0 and stronger(energies, delay, paths[position - 1]):
        position -= 1
    if position < PATHS:
        paths.insert(position, delay)
        del paths[PATHS:]


def pick_paths_plain(energies):
    order = sorted(range(len(energies)), key=lambda delay: (-energies[delay], delay))
    kept = set()
    paths = []
    for delay in order:
        if delay - 1 in kept or delay + 1 in kept:
            continue
        kept.add(delay)
        if len(paths) < PATHS:
            paths.append(delay)
    return paths


def pick_paths_streaming(energies):
    last = len(energies) - 1
    paths = []
    left_free = True
    for delay in range(len(energies)):
        left_free = delay == 0 or not stronger(energies, delay - 1, delay) or not left_free

        # run length k up to the look-ahead
        run = None
        for k in range(1, LOOKAHEAD + 1):
            if delay + k > last or not stronger(energies, delay + k, delay + k - 1):
                run = k
                break

        # a rising run longer than the look-ahead has four stronger members ahead
        if run is None:
            continue
        if left_free and (run - 1) % 2 == 0:
            insert_path(paths, energies, delay)
    return paths


def stored_energy(energy):
    return (energy >> 8) & 0xFFFF


def rank_users(path_energies):
    totals = {user: sum(stored) for user, stored in path_energies.items()}
    return sorted(totals, key=lambda user: (-totals[user], user))


# Combining

@dataclass
class Saturations:
    derotate: int = 0
    gain: int = 0
    soft: int = 0
    term: int = 0
    residual: int = 0


def combine_path(frame_i, frame_q, bits, delay, step, saturations):
    sums_i = [0] * SYMBOLS
    sums_q = [0] * SYMBOLS
    for group in range(PATH_GROUPS):
        tree_i = 0
        tree_q = 0
        base = GROUP_SAMPLES * group
        for k in range(GROUP_SAMPLES):
            sign = 1 - 2 * bits[base + k]
            tree_i += sign * frame_i[delay + base + k]
            tree_q += sign * frame_q[delay + base + k]
        index = phasor_index(group, step)
        cos_value = COS[index]
        sin_value = SIN[index]
        wide_i = round_half_up(tree_i * cos_value + tree_q * sin_value, 14)
        wide_q = round_half_up(tree_q * cos_value - tree_i * sin_value, 14)
        derotated_i = saturate(wide_i, 12)
        derotated_q = saturate(wide_q, 12)
        saturations.derotate += (derotated_i != wide_i) + (derotated_q != wide_q)
        symbol = group // SYMBOL_GROUPS
        sums_i[symbol] += derotated_i
        sums_q[symbol] += derotated_q
    for value in sums_i + sums_q:
        assert -(1 << 17) <= value < 1 << 17
    wide_gain = (round_half_up(sums_i[0], 6), round_half_up(sums_q[0], 6))
    gain = (saturate(wide_gain[0], 12), saturate(wide_gain[1], 12))
    saturations.gain += (gain[0] != wide_gain[0]) + (gain[1] != wide_gain[1])
    return gain, sums_i, sums_q


def soft_symbols(soft_sums, saturations):
    shift = max(0, bit_count(soft_sums[0]) - 7)
    values = []
    for value in soft_sums:
        wide = value if shift == 0 else round_half_up(value, shift)
        soft = saturate(wide, 8)
        saturations.soft += soft != wide
        values.append(soft)
    decisions = [1 if value < 0 else 0 for value in soft_sums]
    return shift, values, decisions


# Regeneration

def regenerate_path(frame_i, frame_q, bits, delay, gain, step, decisions, saturations):
    gain_i, gain_q = gain
    for group in range(PATH_GROUPS):
        index = phasor_index(group, step)
        cos_value = COS[index]
        sin_value = SIN[index]
        wide_i = round_half_up(gain_i * cos_value - gain_q * sin_value, 11)
        wide_q = round_half_up(gain_i * sin_value + gain_q * cos_value, 11)
        term_i = saturate(wide_i, 12)
        term_q = saturate(wide_q, 12)
        saturations.term += (term_i != wide_i) + (term_q != wide_q)
        decision = decisions[group // SYMBOL_GROUPS]
        base = GROUP_SAMPLES * group
        for k in range(GROUP_SAMPLES):
            sample = delay + base + k
            if bits[base + k] ^ decision:
                wide_i = frame_i[sample] + term_i
                wide_q = frame_q[sample] + term_q
            else:
                wide_i = frame_i[sample] - term_i
                wide_q = frame_q[sample] - term_q
            frame_i[sample] = saturate(wide_i, 12)
            frame_q[sample] = saturate(wide_q, 12)
            saturations.residual += (frame_i[sample] != wide_i) + (frame_q[sample] != wide_q)


def residual_power(frame_i, frame_q):
    return sum(i * i + q * q for i, q in zip(frame_i, frame_q)) / len(frame_i)


# Frame

@dataclass
class UserResult:
    energies: list
    paths: list
    stored: list
    rank: int = 0
    gains: list = field(default_factory=list)
    soft_sums: list = field(default_factory=list)
    shift: int = 0
    soft: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    power_before: float = 0.0
    power_after: float = 0.0
    residual_after: tuple = ()


@dataclass
class FrameResult:
    users: dict
    order: list
    symbols: list
    estimates: list
    residual_i: list
    residual_q: list
    saturations: Saturations


def estimate_word(delay, gain, step, energy):
    word = delay & 0xFF
    word |= to_unsigned(gain[0], 12) << 8
    word |= to_unsigned(gain[1], 12) << 20
    word |= (step & 0xFFFF) << 32
    word |= stored_energy(energy) << 48
    return word


def run_frame(code_words, user_mask, doppler, samples, estimates=None):
    """Detects one frame of 8,192 (I, Q) samples and returns the soft symbols and estimates."""
    assert len(samples) == FRAME_SAMPLES
    for i, q in samples:
        assert -2048 <= i < 2048 and -2048 <= q < 2048
    frame_i = [i for i, _ in samples]
    frame_q = [q for _, q in samples]
    estimates = list(estimates) if estimates is not None else [0] * ESTIMATE_WORDS
    saturations = Saturations()

    # search on the frame as loaded
    users = {}
    for user in range(USERS):
        if not (user_mask >> user) & 1:
            continue
        chips = chip_bits(code_words, user)
        energies = search(frame_i, frame_q, chips)
        paths = pick_paths_streaming(energies)
        stored = [stored_energy(energies[delay]) for delay in paths]
        users[user] = UserResult(energies=energies, paths=paths, stored=stored)
        for number, delay in enumerate(paths):
            estimates[PATHS * user + number] = estimate_word(delay, (0, 0), doppler[user], energies[delay])

    # rank
    order = rank_users({user: result.stored for user, result in users.items()})

    # detect, strongest first
    symbols = []
    for rank, user in enumerate(order):
        result = users[user]
        result.rank = rank
        step = doppler[user] & 0xFFFF
        bits = offset_bits(chip_bits(code_words, user))

        soft_sums = [0] * SYMBOLS
        for number, delay in enumerate(result.paths):
            gain, sums_i, sums_q = combine_path(frame_i, frame_q, bits, delay, step, saturations)
            result.gains.append(gain)
            for symbol in range(SYMBOLS):
                soft_sums[symbol] += gain[0] * sums_i[symbol] + gain[1] * sums_q[symbol]
            word = PATHS * user + number
            estimates[word] = estimate_word(delay, gain, step, result.energies[delay])
        for value in soft_sums:
            assert -(1 << 33) <= value < 1 << 33
        assert soft_sums[0] >= 0
        result.soft_sums = soft_sums
        result.shift, result.soft, result.decisions = soft_symbols(soft_sums, saturations)
        for index, value in enumerate(result.soft):
            symbols.append((user, index, value))

        result.power_before = residual_power(frame_i, frame_q)
        for delay, gain in zip(result.paths, result.gains):
            regenerate_path(frame_i, frame_q, bits, delay, gain, step, result.decisions, saturations)
        result.power_after = residual_power(frame_i, frame_q)
        result.residual_after = (list(frame_i), list(frame_q))

    return FrameResult(users=users, order=order, symbols=symbols, estimates=estimates,
                       residual_i=frame_i, residual_q=frame_q, saturations=saturations)


# File formats

def pack_sample(i, q):
    return (to_unsigned(i, 12) << 12) | to_unsigned(q, 12)


def unpack_sample(word):
    return to_signed(word >> 12, 12), to_signed(word, 12)


def frame_beats(samples):
    return [(pack_sample(*samples[2 * beat + 1]) << 24) | pack_sample(*samples[2 * beat])
            for beat in range(FRAME_BEATS)]


def beats_frame(beats):
    samples = []
    for beat in beats:
        samples.append(unpack_sample(beat & 0xFFFFFF))
        samples.append(unpack_sample(beat >> 24))
    return samples


def symbol_word(user, index, value):
    return (user << 12) | (index << 8) | to_unsigned(value, 8)
