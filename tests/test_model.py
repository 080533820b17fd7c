"""Checks of the reference model and of the committed test cases."""

import filecmp
import functools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import mud_model as model  # noqa: E402

CASES = {case.name: case for case in gen_cases.cases()}


@functools.lru_cache(maxsize=None)
def case_runs(name):
    _, runs = gen_cases.run_case(CASES[name])
    return runs


def frame_result(name, number=0):
    return case_runs(name)[number][5]


def sent_delays(name, user, number=0):
    frame = case_runs(name)[number][0]
    for transmitter in frame.transmitters:
        if transmitter.user == user:
            return [path.delay for path in transmitter.paths]
    return []


# Path picker

def energy_profiles():
    generator = random.Random(7)
    profiles = []
    for trial in range(3000):
        kind = trial % 6
        if kind == 0:
            profile = [generator.randrange(4) for _ in range(model.DELAYS)]
        elif kind == 1:
            profile = [generator.randrange(1 << 24) for _ in range(model.DELAYS)]
        elif kind == 2:
            profile = [generator.choice((0, 0, 0, 0, 9, 9, 12)) for _ in range(model.DELAYS)]
        elif kind == 3:
            profile = []
            value = 0
            while len(profile) < model.DELAYS:
                mode = generator.randrange(4)
                for _ in range(generator.randrange(1, 24)):
                    if mode == 0:
                        value += generator.randrange(1, 4)
                    elif mode == 1:
                        value = max(0, value - generator.randrange(1, 4))
                    elif mode == 2:
                        value = 0
                    profile.append(value)
            profile = profile[:model.DELAYS]
        elif kind == 4:
            profile = [0] * model.DELAYS
            for _ in range(generator.randrange(1, 6)):
                peak = generator.randrange(model.DELAYS)
                height = generator.randrange(1000, 60000)
                for distance in range(-3, 4):
                    if 0 <= peak + distance < model.DELAYS:
                        profile[peak + distance] += height >> abs(distance)
        else:
            start = generator.randrange(model.DELAYS)
            length = generator.randrange(8, 40)
            profile = [generator.randrange(50) for _ in range(model.DELAYS)]
            for step in range(length):
                if start + step < model.DELAYS:
                    profile[start + step] = 1000 + 10 * step
        profiles.append(profile)
    profiles.append([0] * model.DELAYS)
    profiles.append(list(range(model.DELAYS)))
    profiles.append(list(range(model.DELAYS, 0, -1)))
    return profiles


def test_pickers_agree_on_random_profiles():
    for profile in energy_profiles():
        assert model.pick_paths_streaming(profile) == model.pick_paths_plain(profile), profile


def test_pickers_agree_on_searched_profiles():
    for name in CASES:
        for run in case_runs(name):
            for result in run[5].users.values():
                assert model.pick_paths_plain(result.energies) == result.paths


def test_picker_keeps_paths_one_chip_apart():
    # the example energies of two in-phase paths at delays 10 and 12
    for strong, weak in ((12, 10), (10, 12)):
        profile = [0] * model.DELAYS
        profile[strong] = 51200
        profile[weak] = 40960
        profile[11] = 46080
        profile[strong + (1 if strong > weak else -1)] = 25600
        profile[weak + (1 if weak > strong else -1)] = 20480
        for picker in (model.pick_paths_plain, model.pick_paths_streaming):
            assert picker(profile)[:2] == [strong, weak]


def test_picker_drops_neighbours_of_one_path():
    profile = [0] * model.DELAYS
    profile[99] = 25000
    profile[100] = 50000
    profile[101] = 25000
    profile[140] = 9000
    assert model.pick_paths_streaming(profile)[:2] == [100, 140]


def test_picker_drops_neighbours_at_every_delay():
    for peak in range(model.DELAYS):
        profile = [100 + (delay * 37) % 50 for delay in range(model.DELAYS)]
        profile[peak] = 50000
        for neighbour in (peak - 1, peak + 1):
            if 0 <= neighbour < model.DELAYS:
                profile[neighbour] = 25000
        paths = model.pick_paths_streaming(profile)
        assert paths == model.pick_paths_plain(profile), peak
        assert paths[0] == peak
        assert peak - 1 not in paths and peak + 1 not in paths


# Review cases

def test_neighbours_keep_both_paths():
    result = frame_result("neighbours")
    for user in (7, 11):
        assert {10, 12} <= set(result.users[user].paths)
    assert result.order[0] == 2


def test_pass_edges_drop_the_neighbour_in_the_other_pass():
    result = frame_result("pass_edges")
    for user in (1, 8, 13):
        paths = result.users[user].paths
        assert sorted(paths) == sorted(sent_delays("pass_edges", user))
        for delay in paths:
            assert delay - 1 not in paths and delay + 1 not in paths
            item = model.delay_lane(delay, gen_cases.LANES)[0]
            neighbours = [model.delay_lane(other, gen_cases.LANES)[0] for other in (delay - 1, delay + 1)]
            assert any(other.number != item.number for other in neighbours)

    # both sides of the boundary from a 65-cycle to a 64-cycle pass
    for delay in (17, 113, 233):
        before = model.delay_lane(delay, gen_cases.LANES)
        after = model.delay_lane(delay + 1, gen_cases.LANES)
        assert before[0].cycles == 65 and before[2]
        assert after[0].cycles == 64 and after[1] == 0
        assert delay in result.users[1].paths and delay + 1 in result.users[8].paths


# Search passes and lanes

def test_search_passes_at_six_lanes():
    passes = model.search_passes(6)
    assert len(passes) == 43
    assert [item.rotation for item in passes[:5]] == [0, 6, 4, 2, 0]
    assert sum(item.cycles == 65 for item in passes) == 22
    assert sum(item.cycles == 64 for item in passes) == 21
    assert model.search_read_cycles(6) == 2774
    assert model.search_cycle_limit(6) == 2806
    late = {item.rotation: item.late for item in passes}
    assert late == {0: [], 6: [3, 4, 5], 4: [5], 2: []}
    last = passes[-1]
    assert last.base == 252 and last.reported == [0, 1, 2, 3] and last.late == [5]


def test_search_passes_at_every_lane_count():
    assert model.search_cycle_limit(8) == 2080
    assert all(item.cycles == 64 for item in model.search_passes(8))
    for lanes in range(model.MIN_LANES, model.MAX_LANES + 1):
        delays = [item.base + lane for item in model.search_passes(lanes) for lane in item.reported]
        assert delays == list(range(model.DELAYS))
        for item in model.search_passes(lanes):
            assert item.cycles in (64, 65)
            assert (item.cycles == 65) == bool(item.late)
    for lanes in (model.MIN_LANES - 1, model.MAX_LANES + 1):
        with pytest.raises(AssertionError):
            model.search_passes(lanes)


def test_lane_windows_hold_each_group():
    for lanes in range(model.MIN_LANES, model.MAX_LANES + 1):
        for item in model.search_passes(lanes):
            for lane in range(lanes):
                groups = []
                for cycle in range(item.cycles):
                    window = model.lane_window(item, lane, cycle)
                    if window is None:
                        assert cycle == (0 if lane in item.late else 64)
                        continue
                    group, first = window
                    # a late lane works on the previous cycle's group, so it takes that cycle's chips
                    assert group == cycle - (1 if lane in item.late else 0)
                    assert first == item.base + lane + 8 * group
                    groups.append(group)
                assert groups == list(range(model.SYMBOL_GROUPS))


def test_search_by_lanes_matches_search():
    _, _, _, _, samples, _ = case_runs("residues")[0]
    frame_i = [i for i, _ in samples]
    frame_q = [q for _, q in samples]
    chips = model.chip_bits(gen_cases.code_words(), 3)
    energies = model.search(frame_i, frame_q, chips)
    for lanes in range(model.MIN_LANES, model.MAX_LANES + 1):
        assert model.search_by_lanes(frame_i, frame_q, chips, lanes) == energies


def energy_at(samples, chips, delay):
    energy = 0
    for block in range(model.SEARCH_BLOCKS):
        sum_i = 0
        sum_q = 0
        for offset in range(block * model.BLOCK_SAMPLES, (block + 1) * model.BLOCK_SAMPLES):
            sign = 1 - 2 * chips[(offset >> 1) % model.CHIPS]
            sum_i += sign * samples[delay + offset][0]
            sum_q += sign * samples[delay + offset][1]
        energy += abs(sum_i) + abs(sum_q)
    return energy


def test_residues_cover_every_boundary_and_residue():
    result = frame_result("residues")
    picked = {user: result.users[user].paths for user in (3, 6)}
    for user in (3, 6):
        assert sorted(picked[user]) == sorted(sent_delays("residues", user))
    assert sorted(delay % 8 for user in (3, 6) for delay in picked[user]) == list(range(8))
    boundaries = set()
    for delay in picked[3]:
        before = model.delay_lane(delay, gen_cases.LANES)
        after = model.delay_lane(delay + 1, gen_cases.LANES)
        assert delay + 1 in picked[6]
        assert before[1] == gen_cases.LANES - 1 and after[1] == 0
        boundaries.add((before[0].rotation, after[0].rotation))
    assert boundaries == {(0, 6), (6, 4), (4, 2), (2, 0)}


def test_late_lanes_picked():
    result = frame_result("late_lanes")
    lanes = {}
    for user in (10, 14):
        assert sorted(result.users[user].paths) == sorted(sent_delays("late_lanes", user))
        for delay in result.users[user].paths:
            item, lane, late = model.delay_lane(delay, gen_cases.LANES)
            lanes[delay] = (item.rotation, lane, late)
    assert lanes[56] == (6, 2, False) and lanes[57] == (6, 3, True)
    assert lanes[112] == (4, 4, False) and lanes[113] == (4, 5, True)
    assert lanes[10] == (6, 4, True)


def test_top_delays_stay_in_range():
    _, _, _, _, samples, result = case_runs("top_delays")[0]
    words = gen_cases.code_words()
    for user, delay in ((2, 252), (5, 253), (9, 254), (12, 255)):
        assert result.users[user].paths[0] == delay
        assert 0 not in result.users[user].paths and 1 not in result.users[user].paths
    # the echoes beyond the search would be the strongest delays of their users
    for user, echo in ((2, 257), (9, 256)):
        energy = energy_at(samples, model.chip_bits(words, user), echo)
        assert energy > max(result.users[user].energies)
        item, lane, _ = model.delay_lane(echo, gen_cases.LANES)
        assert item.base == 252 and lane not in item.reported


def test_one_path_user_is_cancelled():
    name = "neighbours"
    frame, _, signals, noise, _, result = case_runs(name)[0]
    user = result.users[2]
    assert user.power_after < 0.35 * user.power_before
    own = gen_cases.mean_power(signals[2])
    assert gen_cases.cancellation_error(result, 2, signals, noise) < 0.05 * own

    single = frame_result("single").users[5]
    assert single.power_after < 0.01 * single.power_before


def test_pilot_soft_value_in_range():
    for name in CASES:
        for run in case_runs(name):
            for result in run[5].users.values():
                if result.soft_sums[0] >= 64:
                    assert 64 <= result.soft[0] <= 127


def test_soft_scale_follows_each_user():
    result = frame_result("workload")
    shifts = [result.users[user].shift for user in result.order]
    assert shifts == sorted(shifts, reverse=True)
    assert shifts[0] - shifts[-1] >= 5


def test_zero_decides_plus_one():
    saturations = model.Saturations()
    _, soft, decisions = model.soft_symbols([1 << 20, 0, -1, 1, -(1 << 14)] + [0] * 10, saturations)
    assert soft[:5] == [64, 0, 0, 0, -1]
    assert decisions[:5] == [0, 0, 1, 0, 1]

    result = frame_result("corner")
    zero = [(user, index) for user, item in result.users.items()
            for index, value in enumerate(item.soft_sums) if value == 0]
    assert (3, 14) in zero
    for user, index in zero:
        assert result.users[user].decisions[index] == 0
        assert result.users[user].soft[index] == 0
    rounded = [(user, index) for user, item in result.users.items()
               for index, value in enumerate(item.soft_sums) if value < 0 and item.soft[index] == 0]
    assert rounded
    for user, index in rounded:
        assert result.users[user].decisions[index] == 1


def test_corner_saturates():
    _, _, _, _, samples, result = case_runs("corner")[0]
    assert any(i in (-2048, 2047) or q in (-2048, 2047) for i, q in samples)
    saturations = result.saturations
    assert saturations.derotate > 0
    assert saturations.term > 0
    assert saturations.residual > 0
    assert saturations.soft > 0


def test_regeneration_leaves_partial_rows_outside_the_path():
    frame_i = [100] * model.FRAME_SAMPLES
    frame_q = [-100] * model.FRAME_SAMPLES
    bits = [0] * model.PATH_SAMPLES
    decisions = [0] * model.SYMBOLS
    model.regenerate_path(frame_i, frame_q, bits, 37, (50, 0), 0, decisions, model.Saturations())
    assert frame_i[32:37] == [100] * 5
    assert frame_i[37:40] == [50] * 3
    assert frame_i[7712:7717] == [50] * 5
    assert frame_i[7717:7720] == [100] * 3


def test_edges_order_and_delays():
    result = frame_result("edges")
    assert result.order[:3] == [6, 9, 12]
    for user in (0, 6, 9, 12):
        assert set(sent_delays("edges", user)) <= set(result.users[user].paths)


def test_doppler_paths_detected():
    run = case_runs("doppler")[0]
    frame, data, _, _, _, result = run
    for user in (3, 8):
        assert set(sent_delays("doppler", user)) <= set(result.users[user].paths)
        sent = [1 if value < 0 else 0 for value in data[user]]
        assert result.users[user].decisions == sent
        assert CASES["doppler"].doppler_steps()[user] != 0
        assert any(delay % 8 == 7 for delay in sent_delays("doppler", user))


def test_phasor_groups_follow_the_path():
    assert model.phasor_index(0, 0x1234) == 0
    assert model.phasor_index(1, 0x0100) == 1
    assert model.phasor_index(256, 0x0100) == 0
    assert model.phasor_index(1, 0xFF38) == 0xFF


# File formats

def test_sample_packing_round_trip():
    generator = random.Random(3)
    samples = [(generator.randrange(-2048, 2048), generator.randrange(-2048, 2048))
               for _ in range(model.FRAME_SAMPLES)]
    beats = model.frame_beats(samples)
    assert all(beat < 1 << 48 for beat in beats)
    assert model.beats_frame(beats) == samples
    assert model.frame_beats([(-1, 2), (3, -2048)] * model.FRAME_BEATS)[0] == 0x003800fff002


def test_symbol_word():
    assert model.symbol_word(5, 14, -2) == 0x5EFE


def test_committed_cases_match_generator(tmp_path):
    committed = ROOT / "tests" / "cases"
    gen_cases.write_cases(tmp_path)
    for generated in sorted(tmp_path.rglob("*")):
        if generated.is_file():
            relative = generated.relative_to(tmp_path)
            assert (committed / relative).is_file(), relative
            assert filecmp.cmp(generated, committed / relative, shallow=False), relative
    for existing in committed.rglob("*"):
        if existing.is_file():
            assert (tmp_path / existing.relative_to(committed)).is_file(), existing


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_files_shape(name):
    folder = ROOT / "tests" / "cases" / name
    assert len((folder / "codes.hex").read_text().split()) == 256
    assert len((folder / "setup.hex").read_text().split()) == 17
    for number in range(len(CASES[name].frames)):
        frame_lines = (folder / f"frame{number}.hex").read_text().split()
        assert len(frame_lines) == model.FRAME_BEATS and all(len(line) == 12 for line in frame_lines)
        symbol_lines = (folder / f"symbols{number}.hex").read_text().split()
        assert int(symbol_lines[0], 16) == len(symbol_lines) - 1 == 15 * bin(CASES[name].user_mask).count("1")
        estimate_lines = (folder / f"estimates{number}.hex").read_text().split()
        assert len(estimate_lines) == model.ESTIMATE_WORDS and all(len(line) == 16 for line in estimate_lines)
