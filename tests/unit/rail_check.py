#!/usr/bin/env python3
# =============================================================================
# rail_check.py -- stimulus and bit-exact check of the rail path
# =============================================================================

import bisect
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from jp_model import rail  # noqa: E402

RAIL_CYCLES = 24576
FRAME = 2816
SUB_FRAME = 32
STALE_CYCLES = 1408
CIC_WORD_CYCLES = 32
CIC_COMB_CYCLES = 12
CIC_SPAN = 94
COMPUTE_CYCLES = 530

# Rail r is written at frame_cyc mod 32 = 8r - 7 and loaded into jp_recip's
# rail register at 8r - 6; its CHAIN event shows 6 cycles after the load.
RAIL_SLOT = 8
WRITE_OFFSET = 7
LOAD_OFFSET = 6
CHAIN_LOAD_CYCLES = 6

# Scenario, in rail cycles
FIRST_RESET = (0, 4)
DENSITY_END = 3200
DENSITY_SWITCH = 1600
DENSITY_FIRST = (16, 1, 31, 32)
DENSITY_SECOND = (0, 8, 24, 15)
RAIL_RESET = (6010, 6016)
STOP_CYCLE = 9010
STOP_NS = 25000
# The core reset starts 27 rail cycles after word 156 of the rail reset, when
# the filter has finished with it and its last output has passed its write
# point, and ends 31 rail cycles (682 core cycles) later, while the combs of
# word 158 are running and the toggle is 1 from word 157.
CORE_RESET_CYCLE = RAIL_RESET[1] + CIC_WORD_CYCLES * 156 + CIC_COMB_CYCLES + 27
CORE_RESET_LENGTH = 682

RAIL_CLOCK_HZ = 6.144e6
SIGNAL_HZ = (300.0, 1000.0, 3000.0, 100.0)


def density_bit(cycle, density):
    return (cycle + 1) * density // 32 - cycle * density // 32


def rail_level(r, cycle):
    """Bit density of rail r in a rail cycle after the density part."""
    seconds = cycle / RAIL_CLOCK_HZ
    if r == 3:
        # Falls from 0.5 to 0.2 of full scale, so the rail mutes near the end
        return max(0.2, 0.5 - 0.3 * (cycle - DENSITY_END) / 12000.0)
    return 0.5 + 0.15 * math.sin(2.0 * math.pi * SIGNAL_HZ[r] * seconds)


def bits():
    """Rail bits per rail cycle: density patterns, then first-order modulators."""
    stream = []
    error = [0.0] * 4
    for cycle in range(RAIL_CYCLES):
        word = 0
        for r in range(4):
            if cycle < DENSITY_SWITCH:
                bit = density_bit(cycle, DENSITY_FIRST[r])
            elif cycle < DENSITY_END:
                bit = density_bit(cycle, DENSITY_SECOND[r])
            else:
                error[r] += rail_level(r, cycle)
                bit = 1 if error[r] >= 1.0 else 0
                error[r] -= bit
            word |= bit << r
        stream.append(word)
    return stream


def rail_reset(cycle):
    return FIRST_RESET[0] <= cycle < FIRST_RESET[1] or RAIL_RESET[0] <= cycle < RAIL_RESET[1]


def generate(directory):
    out = Path(directory)
    out.mkdir(parents=True, exist_ok=True)
    (out / "bits.hex").write_text("".join(f"{word:x}\n" for word in bits()))
    (out / "rail_reset.hex").write_text("".join(f"{int(rail_reset(c)):x}\n" for c in range(RAIL_CYCLES)))
    (out / "params.txt").write_text(f"{STOP_CYCLE} {STOP_NS} {CORE_RESET_CYCLE} {CORE_RESET_LENGTH}\n")


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL", message)


def parse(log_path):
    events = {}
    for line in Path(log_path).read_text().splitlines():
        fields = line.split()
        if not fields or "x" in line.lower().split(maxsplit=1)[-1]:
            continue
        try:
            values = [int(value) for value in fields[1:]]
        except ValueError:
            continue
        events.setdefault(fields[0], []).append(values)
    return events


def check_cic(check, events, stream):
    """Words against the model, segment by segment between rail resets."""
    expected = []
    segments = [(FIRST_RESET[1], RAIL_RESET[0] + 1), (RAIL_RESET[1], RAIL_CYCLES)]
    for index, (release, end) in enumerate(segments):
        if index > 0:
            # The reset clears the toggle: a 1 shows as a cleared word
            words_before = len([w for w in expected if w[0] < RAIL_RESET[0] + 1])
            if words_before % 2 == 1:
                expected.append((RAIL_RESET[0] + 1, 0, 0, 0, 0, 0))
        per_rail = []
        for r in range(4):
            per_rail.append(rail.cic([(stream[c] >> r) & 1 for c in range(release, end)]))
        for k in range(len(per_rail[0])):
            cycle = release + CIC_WORD_CYCLES * (k + 1) + CIC_COMB_CYCLES
            if cycle >= end:
                break
            fill = per_rail[0][k][1]
            expected.append((cycle, fill) + tuple(per_rail[r][k][0] for r in range(4)))

    logged = [(w[0], w[2], w[3], w[4], w[5], w[6]) for w in events.get("WORD", [])]
    logged = [w for w in logged if w[0] < RAIL_CYCLES - 1]
    check.expect(len(logged) == len(expected), f"{len(logged)} CIC words, {len(expected)} expected")
    for got, want in zip(logged, expected):
        check.expect(got == want, f"CIC word {got}, expected {want}")

    # Density m/32 gives exactly 1024 m once filled
    density_words = 0
    for cycle, fill, *words in logged:
        # Bits of the word: the last is 16 cycles before it shows
        last_bit = cycle - CIC_COMB_CYCLES - 4
        first_bit = last_bit - CIC_SPAN + 1
        if not fill or first_bit < FIRST_RESET[1] or last_bit >= DENSITY_END:
            continue
        if first_bit >= DENSITY_SWITCH:
            densities = DENSITY_SECOND
        elif last_bit < DENSITY_SWITCH:
            densities = DENSITY_FIRST
        else:
            continue
        density_words += 1
        check.expect(list(words) == [1024 * m for m in densities],
                     f"density words {words} at rail cycle {cycle}, expected {[1024 * m for m in densities]}")
    print(f"cic: {len(logged)} words; {density_words} filled words of density m/32 checked against 1024 m")




def core_segments(events):
    releases = [values[0] for values in events.get("CORE_RELEASE", [])]
    resets = [values[0] for values in events.get("CORE_RESET", [])]
    return releases, resets


def frame_cycle(cycle, releases):
    start = max((r for r in releases if r <= cycle), default=None)
    return None if start is None else (cycle - start) % FRAME


def after_core_reset(cycle, releases, resets):
    """True from the first cycle a core reset shows to its release."""
    if cycle <= releases[0]:
        return True
    return any(reset < cycle <= release for reset, release in zip(resets, releases[1:]))


def write_phase(r):
    """frame_cyc mod 32 of rail r's write point."""
    return (RAIL_SLOT * r - WRITE_OFFSET) % SUB_FRAME


def load_phase(r):
    """frame_cyc mod 32 of jp_recip's rail register load of rail r."""
    return (RAIL_SLOT * r - LOAD_OFFSET) % SUB_FRAME


def value_changes(events):
    """Per rail, (cycle, value) of every change of the decimated register."""
    changes = [[] for _ in range(4)]
    for cycle, r, value, stale in events.get("RAIL", []):
        if not changes[r] or changes[r][-1][1] != value:
            changes[r].append((cycle, value))
    return changes


def squeeze(sequence):
    out = []
    for item in sequence:
        if not out or out[-1] != item:
            out.append(item)
    return out


def check_fir(check, events):
    """Rail values and stale flags against the model, rail by rail."""
    releases, resets = core_segments(events)
    words = events.get("WORD", [])

    # Captures: every word outside core reset; a word held across a reset
    # is not taken again. An output may wait up to 31 cycles for its write
    # point, so a word must be that much further from a core reset.
    timeline = []
    for release in releases:
        timeline.append((release, "reset", None))
    reset_windows = [(a, b) for a, b in zip(resets, releases[1:])]
    for w in words:
        if any(a - COMPUTE_CYCLES - SUB_FRAME <= w[1] <= a for a, b in reset_windows):
            check.expect(False, f"scenario: word at core cycle {w[1]} too close to a core reset")
        if any(a <= w[1] <= b for a, b in reset_windows) or w[1] < releases[0]:
            continue
        timeline.append((w[1] + 3, "word", w))
    timeline.sort(key=lambda item: item[0])

    model = rail.RailFir()
    expected = [[] for _ in range(4)]
    last_capture = None
    timeouts = []
    for moment, kind, word in timeline:
        if kind == "reset":
            model.reset()
            last_capture = moment
        else:
            if last_capture is not None and moment - last_capture > STALE_CYCLES + 4:
                model.timeout()
                timeouts.append(last_capture)
                for r in range(4):
                    expected[r].append((model.value[r], model.stale[r]))
            model.word(word[3:7], word[2])
            last_capture = moment
        for r in range(4):
            expected[r].append((model.value[r], model.stale[r]))

    logged = [[] for _ in range(4)]
    stale_rises = []
    for cycle, r, value, stale in events.get("RAIL", []):
        if logged[r] and logged[r][-1][1] == 0 and stale == 1 and r == 0:
            stale_rises.append(cycle)
        logged[r].append((value, stale))

    # Values and stale flags change in different cycles, so each is
    # compared as its own sequence
    for r in range(4):
        for index, name in ((0, "value"), (1, "stale")):
            got = squeeze([state[index] for state in logged[r]])
            want = squeeze([state[index] for state in expected[r]])
            check.expect(len(got) == len(want), f"rail {r}: {len(got)} {name} changes, {len(want)} expected")
            for position, (a, b) in enumerate(zip(got, want)):
                check.expect(a == b, f"rail {r} {name} {position}: {a}, expected {b}")
            if index == 0:
                values = len(got)
            else:
                flags = len(got)
        print(f"fir: rail {r}: {values} values, {flags} stale flag states")

    # Stale 1408 cycles after the last word (plus synchronizer and capture)
    for start in timeouts:
        rises = [c for c in stale_rises if c > start]
        delay = rises[0] - (start - 3) if rises else None
        check.expect(delay is not None and STALE_CYCLES <= delay <= STALE_CYCLES + 8,
                     f"stale {delay} cycles after the last word")
        print(f"fir: rail clock stopped, stale {delay} core cycles after the last toggle")


def check_write_points(check, events):
    """Rail register writes at the write points, one cycle before each load."""
    releases, resets = core_segments(events)
    changes = value_changes(events)
    change_cycles = [[cycle for cycle, _ in rail_changes] for rail_changes in changes]

    def value_at(r, cycle):
        index = bisect.bisect_right(change_cycles[r], cycle) - 1
        return changes[r][index][1] if index >= 0 else None

    # The bench's frame_cyc against the frame count from its resets
    outputs = events.get("FIR", [])
    for cycle, frame, r, value in outputs:
        check.expect(frame == frame_cycle(cycle, releases),
                     f"FIR output at cycle {cycle}: frame_cyc {frame}, expected {frame_cycle(cycle, releases)}")

    # Changes first seen at the load phase; a core reset gives nominal
    failed_before = check.failed
    for r in range(4):
        for cycle, value in changes[r]:
            if after_core_reset(cycle, releases, resets):
                check.expect(value == rail.RAIL_NOMINAL,
                             f"rail {r} value {value} at cycle {cycle} in core reset, expected {rail.RAIL_NOMINAL}")
                continue
            phase = frame_cycle(cycle, releases) % SUB_FRAME
            check.expect(phase == load_phase(r),
                         f"rail {r} value {value} first seen at cycle {cycle}, frame_cyc mod 32 = {phase}, "
                         f"expected {load_phase(r)}")

    failed_phase = check.failed - failed_before

    # Each output first seen at the first load phase after it
    failed_before = check.failed
    phases = [set() for _ in range(4)]
    waits = [set() for _ in range(4)]
    exempt = 0
    for cycle, frame, r, value in outputs:
        phase = frame % SUB_FRAME
        wait = (write_phase(r) - phase) % SUB_FRAME
        shown = cycle + 1 + wait
        later = [c for c, _, rail_index, _ in outputs if rail_index == r and cycle < c < shown]
        reset_first = [c for c in resets if cycle <= c < shown]
        if later or reset_first:
            exempt += 1
            continue
        early = [c for c in change_cycles[r] if cycle + 1 <= c < shown]
        on_time = shown in change_cycles[r] or value_at(r, cycle) == value
        check.expect(value_at(r, shown) == value and not early and on_time,
                     f"rail {r} output {value} at cycle {cycle}, frame_cyc {frame}: expected first seen at cycle "
                     f"{shown} after {wait} cycles; register {value_at(r, shown)} there, changes at "
                     f"{early + ([shown] if shown in change_cycles[r] else [])}")
        phases[r].add(phase)
        waits[r].add(wait)

    failed_output = check.failed - failed_before

    # Each change taken by the rail register load in its first cycle, one
    # cycle after the write point
    failed_before = check.failed
    loads = {}
    for cycle, r, value, mute, status in events.get("CHAIN", []):
        loads[(cycle - CHAIN_LOAD_CYCLES, r)] = (value, mute)
    loaded = 0
    for r in range(4):
        for cycle, value in changes[r]:
            if after_core_reset(cycle, releases, resets):
                continue
            load = loads.get((cycle, r))
            frame = frame_cycle(cycle, releases)
            check.expect(load == rail.recip(value),
                         f"rail {r} value {value} first seen at cycle {cycle}, frame_cyc {frame}: rail register "
                         f"load {load} in that cycle, expected {rail.recip(value)}")
            loaded += load == rail.recip(value)
    failed_load = check.failed - failed_before
    if failed_phase or failed_output or failed_load:
        print(f"fir: {failed_phase} changes off the load phase, {failed_output} outputs not first seen at "
              f"their write point, {failed_load} changes not taken by a load in their first cycle")

    # Phases of the outputs; the waits of all rails together must cover
    # every phase, as each rail has its own write point
    covered = set().union(*waits)
    for r in range(4):
        missing = sorted(set(range(SUB_FRAME)) - phases[r])
        span = f"wait {min(waits[r])} to {max(waits[r])} cycles" if waits[r] else "no outputs"
        print(f"fir: rail {r}: outputs at {len(phases[r])} of {SUB_FRAME} phases, {span}"
              + (f", phases {missing} not covered" if missing else ""))
    check.expect(len(covered) == SUB_FRAME,
                 f"FIR output phases covered {len(covered)} of {SUB_FRAME}, waits "
                 f"{sorted(set(range(SUB_FRAME)) - covered)} not seen")
    span = f"wait {min(covered)} to {max(covered)} cycles" if covered else "no outputs"
    print(f"fir: decimated rail register to rail register load 1 cycle for {loaded} values; "
          f"FIR output phases covered {len(covered)} of {SUB_FRAME}; {span}; "
          f"{len(outputs)} outputs, {exempt} cut by a core reset or a later output")


def check_recip(check, events, kind):
    releases, resets = core_segments(events)
    loads = events.get(kind, [])

    if kind == "RECIP":
        sweeps = events.get("SWEEP", [])
        sweep_cycles = [step[0] for step in sweeps]

        def value_at(cycle, r):
            index = bisect.bisect_right(sweep_cycles, cycle) - 1
            return 4 * sweeps[index][1] + r if index >= 0 else 0
    else:
        history = [[] for _ in range(4)]
        for cycle, r, value, stale in events.get("RAIL", []):
            history[r].append((cycle, value))
        history_cycles = [[moment for moment, _ in changes] for changes in history]

        def value_at(cycle, r):
            index = bisect.bisect_right(history_cycles[r], cycle) - 1
            return history[r][index][1]

    seen = set()
    for cycle, r, value, mute, status in loads:
        position = frame_cycle(cycle, releases)
        check.expect(position % 8 == 0 and (position % SUB_FRAME) // 8 == r,
                     f"{kind} load of rail {r} at frame_cyc {position}")
        # The load took the register's value 6 cycles before its event
        word = value_at(cycle - CHAIN_LOAD_CYCLES, r)
        want = rail.recip(word)
        seen.add(word)
        check.expect((value, mute) == want and status == mute,
                     f"{kind} cycle {cycle} rail {r} word {word}: {value} {mute} {status}, expected {want}")

    # One load every 8 cycles outside core reset
    expected_loads = 0
    last_cycle = loads[-1][0] if loads else 0
    bounds = list(zip(releases, resets + [last_cycle]))
    for release, end in bounds:
        for cycle in range(release + 8, min(end, last_cycle) + 1, 8):
            expected_loads += 1
    check.expect(len(loads) == expected_loads, f"{kind}: {len(loads)} loads, {expected_loads} expected")
    return seen


def check(directory, log_path):
    stream = bits()
    events = parse(log_path)
    result = Checker()
    if "END" not in events:
        print("FAIL simulation did not end")
        result.failed += 1

    check_cic(result, events, stream)
    check_fir(result, events)
    check_write_points(result, events)
    chained = check_recip(result, events, "CHAIN")
    swept = check_recip(result, events, "RECIP")
    print(f"recip: {len(swept)} distinct rail words swept, {len(chained)} from the filter")

    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "generate":
        generate(sys.argv[2])
        sys.exit(0)
    if len(sys.argv) >= 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    print("usage: rail_check.py generate DIR | check DIR LOG")
    sys.exit(2)
