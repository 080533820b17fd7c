"""Generates the test cases in tests/cases from a signal generator and the reference model."""

import argparse
import cmath
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mud_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FIRST_POLYNOMIAL = 0x11D
SECOND_POLYNOMIAL = 0x171
FULL_SCALE = 2047

# lane count of the build, for the pass and lane of each picked delay in the summaries
LANES = 6


# Codes

def m_sequence(polynomial):
    state = 1
    chips = []
    for _ in range(255):
        chips.append(state & 1)
        feedback = state & 1
        state >>= 1
        if feedback:
            state ^= polynomial >> 1
    assert state == 1
    return chips


def user_chips(user):
    first = m_sequence(FIRST_POLYNOMIAL)
    second = m_sequence(SECOND_POLYNOMIAL)
    shift = 16 * user + 5
    chips = [first[j] ^ second[(j + shift) % 255] for j in range(255)]
    # The appended chip 255 is a +1 for every user.
    return chips + [0]


def code_words():
    words = []
    for user in range(model.USERS):
        chips = user_chips(user)
        for word in range(16):
            words.append(sum(chips[16 * word + j] << j for j in range(16)))
    return words


# Signal

@dataclass
class SignalPath:
    delay: int
    amplitude: float
    phase: float = 0.0


@dataclass
class Transmitter:
    user: int
    paths: list
    data_gain: float = 1.0


@dataclass
class Frame:
    seed: int
    transmitters: list
    noise: float = 0.0
    silence_from: int = model.FRAME_SAMPLES


@dataclass
class Case:
    name: str
    purpose: str
    user_mask: int
    frames: list
    doppler: dict = field(default_factory=dict)

    def doppler_steps(self):
        return [self.doppler.get(user, 0) & 0xFFFF for user in range(model.USERS)]


def frame_data(frame, generator):
    data = {}
    for transmitter in frame.transmitters:
        symbols = [1] + [generator.choice((1, -1)) for _ in range(model.SYMBOLS - 1)]
        data[transmitter.user] = symbols
    return data


def symbol_scale(transmitter, frame, delay, symbol):
    if delay + model.SYMBOL_SAMPLES * (symbol + 1) > frame.silence_from:
        return 0.0
    return 1.0 if symbol == 0 else transmitter.data_gain


def frame_signal(case, frame, data, generator):
    steps = case.doppler_steps()
    signals = {}
    for transmitter in frame.transmitters:
        chips = user_chips(transmitter.user)
        step = steps[transmitter.user]
        signal = [0j] * model.FRAME_SAMPLES
        for path in transmitter.paths:
            carrier = path.amplitude * cmath.exp(1j * math.radians(path.phase))
            for offset in range(model.PATH_SAMPLES):
                group = offset // model.GROUP_SAMPLES
                symbol = offset // model.SYMBOL_SAMPLES
                scale = symbol_scale(transmitter, frame, path.delay, symbol)
                if scale == 0.0:
                    continue
                sign = 1 - 2 * chips[(offset >> 1) % model.CHIPS]
                # The Doppler phase steps once per 8-sample group of the path, as the detector assumes.
                doppler = cmath.exp(2j * math.pi * ((group * step) & 0xFFFF) / 65536)
                signal[path.delay + offset] += carrier * doppler * scale * data[transmitter.user][symbol] * sign
        signals[transmitter.user] = signal

    # noise, then 12-bit quantization with saturation
    noise = []
    samples = []
    for n in range(model.FRAME_SAMPLES):
        value = complex(generator.gauss(0.0, frame.noise), generator.gauss(0.0, frame.noise)) if frame.noise else 0j
        noise.append(value)
        total = value + sum(signal[n] for signal in signals.values())
        samples.append((quantize(total.real), quantize(total.imag)))
    return signals, noise, samples


def mean_power(values):
    return sum(abs(value) ** 2 for value in values) / len(values)


def cancellation_error(result, user, signals, noise):
    """Power of what the residual holds beyond the signals still to be detected and the noise."""
    later = [signals[other] for other in result.order[result.users[user].rank + 1:] if other in signals]
    later += [signals[other] for other in signals if other not in result.users]
    residual_i, residual_q = result.users[user].residual_after
    error = []
    for n in range(model.FRAME_SAMPLES):
        expected = noise[n] + sum(signal[n] for signal in later)
        error.append(complex(residual_i[n], residual_q[n]) - expected)
    return mean_power(error)


def quantize(value):
    return min(max(math.floor(value + 0.5), -FULL_SCALE - 1), FULL_SCALE)


# Cases

def cases():
    table = []

    table.append(Case(
        name="workload",
        purpose="Four users 18 dB apart from strongest to weakest, 2 to 4 paths each, Doppler on users 4 and 14.",
        user_mask=(1 << 1) | (1 << 4) | (1 << 9) | (1 << 14),
        doppler={4: 0x0040, 14: -80},
        frames=[
            Frame(seed=seed, noise=3.0, transmitters=[
                Transmitter(9, [SignalPath(23, 640, 20), SignalPath(29, 350, 140), SignalPath(61, 190, -70)]),
                Transmitter(1, [SignalPath(140, 320, -35), SignalPath(143, 220, 80)]),
                Transmitter(14, [SignalPath(201, 160, 100), SignalPath(77, 100, -150), SignalPath(90, 70, 10),
                                 SignalPath(250, 50, 60)]),
                Transmitter(4, [SignalPath(5, 80, 45), SignalPath(12, 40, -100), SignalPath(200, 32, 170)]),
            ])
            for seed in (101, 102)
        ]))

    table.append(Case(
        name="single",
        purpose="One user (user 5) with three paths.",
        user_mask=1 << 5,
        doppler={5: 0x0020},
        frames=[Frame(seed=201, noise=6.0, transmitters=[
            Transmitter(5, [SignalPath(44, 300, 10), SignalPath(47, 150, 200), SignalPath(120, 90, -60)]),
        ])]))

    table.append(Case(
        name="sixteen",
        purpose="All 16 users, one or two paths each.",
        user_mask=0xFFFF,
        doppler={2: 0x0030, 7: -0x0050, 12: 0x0100},
        frames=[Frame(seed=301, noise=3.0, transmitters=[
            Transmitter(user, [SignalPath((37 * user + 11) % 256, 150 * 10 ** (-(user % 4) / 20), 23 * user)]
                        + ([SignalPath((37 * user + 131) % 256, 70, 90 - 17 * user)] if user % 3 == 0 else []))
            for user in range(16)
        ])]))

    table.append(Case(
        name="edges",
        purpose="Paths at delays 0, 10, 37 and 255. The pilot of user 12 (delay 10) covers the first rows of "
                "the stronger paths at 37 and 255, and the last symbol of user 9 (delay 255) covers the last "
                "row of the path at 37.",
        user_mask=(1 << 0) | (1 << 6) | (1 << 9) | (1 << 12),
        frames=[Frame(seed=401, noise=3.0, transmitters=[
            Transmitter(6, [SignalPath(37, 600, 30)]),
            Transmitter(9, [SignalPath(255, 420, -50)]),
            Transmitter(0, [SignalPath(0, 300, 160)]),
            Transmitter(12, [SignalPath(10, 250, -120)]),
        ])]))

    table.append(Case(
        name="neighbours",
        purpose="User 2 has one path. Users 7 and 11 have in-phase paths one chip apart at delays 10 and 12, "
                "with amplitudes 80 and 100 and then swapped, so both paths must be kept.",
        user_mask=(1 << 2) | (1 << 7) | (1 << 11),
        frames=[Frame(seed=501, noise=2.0, transmitters=[
            Transmitter(2, [SignalPath(100, 300, 90)]),
            Transmitter(7, [SignalPath(10, 80, 0), SignalPath(12, 100, 0)]),
            Transmitter(11, [SignalPath(10, 100, 0), SignalPath(12, 80, 0)]),
        ])]))

    table.append(Case(
        name="pass_edges",
        purpose="Strong paths next to search-pass boundaries at six lanes, so that the neighbour that the picker "
                "must drop is tested in the other pass. Users 1 and 8 have paths on either side of the boundary "
                "from a 65-cycle pass (r = 4, late lane 5) to a 64-cycle pass (r = 2) at 17 and 18, 113 and 114, "
                "and 233 and 234, and of a boundary from a 64-cycle to a 65-cycle pass at 149 and 150. User 13 "
                "has paths at 35 and 227 (late lane 5 at r = 6, before a 65-cycle pass) and at 96 and 168 "
                "(lane 0 after a 64-cycle pass). User 4 has a single path at 31, whose neighbour 32 must be "
                "dropped, at the one delay whose number shares all but bit 5 with delay 0.",
        user_mask=(1 << 1) | (1 << 4) | (1 << 8) | (1 << 13),
        frames=[Frame(seed=801, noise=2.0, transmitters=[
            Transmitter(1, [SignalPath(17, 400, 40), SignalPath(113, 370, -60), SignalPath(149, 340, 120),
                            SignalPath(233, 320, -150)]),
            Transmitter(4, [SignalPath(31, 700, 40)]),
            Transmitter(8, [SignalPath(18, 390, -110), SignalPath(114, 360, 20), SignalPath(150, 330, 75),
                            SignalPath(234, 310, -30)]),
            Transmitter(13, [SignalPath(35, 380, 170), SignalPath(96, 350, -90), SignalPath(168, 330, 10),
                             SignalPath(227, 380, 135)]),
        ])]))

    table.append(Case(
        name="residues",
        purpose="Search-pass residues at six lanes, with paths on either side of a pass boundary at each r: 29 and "
                "30 (r = 0 to 6), 83 and 84 (6 to 4), 137 and 138 (4 to 2), and 191 and 192 (2 to 0). The last "
                "delay of each pair belongs to user 3 and the first to user 6, and their picked delays cover "
                "every d mod 8.",
        user_mask=(1 << 3) | (1 << 6),
        frames=[Frame(seed=901, noise=3.0, transmitters=[
            Transmitter(3, [SignalPath(29, 330, 15), SignalPath(83, 310, -75), SignalPath(137, 290, 160),
                            SignalPath(191, 270, 60)]),
            Transmitter(6, [SignalPath(30, 320, -130), SignalPath(84, 300, 45), SignalPath(138, 280, -20),
                            SignalPath(192, 260, 100)]),
        ])]))

    table.append(Case(
        name="late_lanes",
        purpose="On-time and late lanes of one search pass at six lanes: 56 and 57 (lanes 2 and 3 at r = 6) and "
                "112 and 113 (lanes 4 and 5 at r = 4), one delay of each pair for users 10 and 14, with 10 (late "
                "lane 4 at r = 6), 165 (lane 3 at r = 2), 219 (lane 3 at r = 0) and 241 (lane 1 at r = 0).",
        user_mask=(1 << 10) | (1 << 14),
        frames=[Frame(seed=951, noise=3.0, transmitters=[
            Transmitter(10, [SignalPath(56, 330, 70), SignalPath(112, 310, -160), SignalPath(165, 290, 30),
                             SignalPath(219, 270, -45)]),
            Transmitter(14, [SignalPath(57, 320, -10), SignalPath(113, 300, 125), SignalPath(10, 280, -95),
                             SignalPath(241, 260, 50)]),
        ])]))

    table.append(Case(
        name="top_delays",
        purpose="Paths at delays 252 to 255, one user each, in the last search pass (base 252). Users 2 and 9 "
                "also carry a stronger echo beyond the search range, at 257 and 256, which the lanes of the last "
                "pass that test those delays would report as delays 1 and 0 if they reached the picker.",
        user_mask=(1 << 2) | (1 << 5) | (1 << 9) | (1 << 12),
        frames=[Frame(seed=1001, noise=3.0, transmitters=[
            Transmitter(2, [SignalPath(252, 330, 20), SignalPath(257, 420, -60)]),
            Transmitter(5, [SignalPath(253, 340, -30)]),
            Transmitter(9, [SignalPath(254, 320, 0), SignalPath(256, 400, 90)]),
            Transmitter(12, [SignalPath(255, 350, 110)]),
        ])]))

    table.append(Case(
        name="doppler",
        purpose="Doppler steps on paths whose delay is 7 mod 8 (135, 71 and 63).",
        user_mask=(1 << 3) | (1 << 8),
        doppler={3: 150, 8: -200},
        frames=[Frame(seed=601, noise=4.0, transmitters=[
            Transmitter(3, [SignalPath(135, 400, 30), SignalPath(71, 200, -60)]),
            Transmitter(8, [SignalPath(63, 250, 100), SignalPath(199, 120, 0)]),
        ])]))

    table.append(Case(
        name="corner",
        purpose="Full-scale users that saturate samples and sums. Every signal stops at sample 7,168, so the "
                "last symbol of user 3 (delay 0, ranked first) has a soft sum of exactly zero, and the last "
                "symbol of user 10 a small negative sum that rounds to 0 but decides -1. User 10 sends its "
                "data at 1.6 times its pilot amplitude, so its soft symbols saturate.",
        user_mask=(1 << 3) | (1 << 10) | (1 << 15),
        doppler={3: 300, 10: -260},
        frames=[Frame(seed=701, noise=0.0, silence_from=7168, transmitters=[
            Transmitter(3, [SignalPath(0, 2500, 30)]),
            Transmitter(10, [SignalPath(64, 1000, -100)], data_gain=1.6),
            Transmitter(15, [SignalPath(131, 400, -20)]),
        ])]))

    return table


# Output

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def lane_text(delay):
    item, lane, late = model.delay_lane(delay, LANES)
    return f"pass {item.number} r {item.rotation} {'late ' if late else ''}lane {lane}"


def describe_user(user, frame_result, transmitter, data, signals, noise):
    result = frame_result.users[user]
    lines = [f"user {user}  rank {result.rank}  shift k {result.shift}"]
    if transmitter is None:
        lines.append("  sent           nothing")
    else:
        sent = ", ".join(f"{path.delay} (amplitude {path.amplitude:g}, {path.phase:g} deg)"
                         for path in transmitter.paths)
        lines.append(f"  sent paths     {sent}")
        lines.append("  energy there   " + " ".join(str(result.energies[path.delay]) if path.delay < model.DELAYS
                                                   else "(beyond the search)" for path in transmitter.paths))
    lines.append("  picked delays  " + " ".join(str(delay) for delay in result.paths))
    lines.append("  search lanes   " + ", ".join(lane_text(delay) for delay in result.paths))
    lines.append("  energies       " + " ".join(str(result.energies[delay]) for delay in result.paths))
    lines.append("  stored         " + " ".join(str(value) for value in result.stored)
                 + f"  (sum {sum(result.stored)})")
    lines.append("  gains          " + " ".join(f"({i}, {q})" for i, q in result.gains))
    lines.append("  soft sums      " + " ".join(str(value) for value in result.soft_sums))
    data_values = result.soft[1:]
    lines.append("  soft symbols   " + " ".join(str(value) for value in result.soft)
                 + f"  (pilot {result.soft[0]}, data {min(data_values)} to {max(data_values)})")
    if transmitter is not None:
        errors = sum(1 for symbol in range(1, model.SYMBOLS)
                     if (1 if data[symbol] < 0 else 0) != result.decisions[symbol])
        lines.append(f"  decisions      {errors} of 14 data symbols differ from the data sent")
    lines.append(f"  residual power {result.power_before:.1f} before, {result.power_after:.1f} after cancellation")
    own = mean_power(signals[user]) if user in signals else 0.0
    error = cancellation_error(frame_result, user, signals, noise)
    lines.append(f"  own power      {own:.1f}, cancellation error left after this user {error:.1f}")
    return lines


def run_case(case):
    words = code_words()
    steps = case.doppler_steps()
    outputs = {
        "codes.hex": hex_lines(words, 4),
        "setup.hex": hex_lines([case.user_mask] + steps, 4),
    }
    summary = [
        f"Case {case.name}, generated by model/gen_cases.py from the reference model model/mud_model.py.",
        case.purpose,
        "",
        f"user mask 0x{case.user_mask:04x}",
        "Doppler steps " + (", ".join(f"user {user} 0x{steps[user]:04x}" for user in range(model.USERS) if steps[user])
                            or "all zero"),
    ]
    runs = []
    estimates = None
    for number, frame in enumerate(case.frames):
        generator = random.Random(frame.seed)
        data = frame_data(frame, generator)
        signals, noise, samples = frame_signal(case, frame, data, generator)
        result = model.run_frame(words, case.user_mask, steps, samples, estimates)
        estimates = result.estimates
        runs.append((frame, data, signals, noise, samples, result))

        outputs[f"frame{number}.hex"] = hex_lines(model.frame_beats(samples), 12)
        symbol_words = [model.symbol_word(*symbol) for symbol in result.symbols]
        outputs[f"symbols{number}.hex"] = hex_lines([len(symbol_words)] + symbol_words, 4)
        outputs[f"estimates{number}.hex"] = hex_lines(result.estimates, 16)

        full_scale = sum((i in (-2048, 2047)) + (q in (-2048, 2047)) for i, q in samples)
        saturations = result.saturations
        summary += [
            "",
            f"Frame {number} (seed {frame.seed}, noise {frame.noise:g} per component)",
            f"  rank order {' '.join(str(user) for user in result.order)}",
            f"  full-scale sample parts {full_scale}",
            f"  saturated derotated values {saturations.derotate}, gains {saturations.gain}, regeneration terms "
            f"{saturations.term}, residual updates {saturations.residual}, soft symbols {saturations.soft}",
        ]
        senders = {transmitter.user: transmitter for transmitter in frame.transmitters}
        for user in result.order:
            lines = describe_user(user, result, senders.get(user), data.get(user), signals, noise)
            summary += ["  " + line for line in lines]
    outputs["summary.txt"] = "\n".join(summary) + "\n"
    return outputs, runs


def readme():
    return """The files in each folder here are generated by model/gen_cases.py, which runs the reference
model model/mud_model.py on frames from its own signal generator. Do not edit them: change the
generator and run it again (python3 model/gen_cases.py).

Each case runs its frames back to back on one configuration, and F counts the frames from 0.

codes.hex         256 lines of 4 hex digits, CODE[w]
setup.hex         17 lines of 4 hex digits, USER_MASK and then DOPPLER[0] to DOPPLER[15]
frame<F>.hex      4,096 lines of 12 hex digits, beat i = {sample 2i+1, sample 2i}, sample = {I[11:0], Q[11:0]}
symbols<F>.hex    the count N (4 hex digits), then N lines of 4 hex digits {user[3:0], index[3:0], data[7:0]}
                  in emission order
estimates<F>.hex  64 lines of 16 hex digits, the channel-estimate words after frame F
summary.txt       picked delays, energies, rank, shift, soft sums and residual power of every user

The model writes 0 into the estimate words of users outside the user mask, because the
detector never writes them. A testbench must load them or leave them out of its comparison.
"""


def write_cases(folder, names=None):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "README.txt").write_text(readme())
    for case in cases():
        if names and case.name not in names:
            continue
        outputs, _ = run_case(case)
        case_folder = folder / case.name
        case_folder.mkdir(exist_ok=True)
        for name, text in outputs.items():
            (case_folder / name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder that receives the cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    write_cases(arguments.out, arguments.names)


if __name__ == "__main__":
    main()
