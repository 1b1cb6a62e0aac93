#!/usr/bin/env python3
# =============================================================================
# correct_check.py -- stimulus and bit-exact check of jp_correct
# =============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from jp_model.correct import Correct, signed16  # noqa: E402

FRAME = 2816
SUB_FRAME = 32
CYCLES = 4 * FRAME
FIRST_RELEASE = 10
MID_RESET = (2 * FRAME + 700, 2 * FRAME + 712)
RECIP_NOMINAL = 16384
NS_LATEST = 31
SEED = 5


def frame_cycle(cycle, releases):
    """frame_cyc in a cycle, or None while in reset."""
    start = None
    for release in releases:
        if release <= cycle:
            start = release
    if start is None:
        return None
    return (cycle - start) % FRAME


def in_reset(cycle):
    return cycle < FIRST_RELEASE or MID_RESET[0] <= cycle < MID_RESET[1]


def offset_word(rng):
    """Random {rising, falling} offsets, mostly small, some at the limits."""
    def one():
        kind = rng.random()
        if kind < 0.7:
            return rng.randint(-40, 40)
        if kind < 0.9:
            return rng.randint(-600, 600)
        return rng.choice([-32768, 32767, -513, 513, -256, 255])
    return ((one() & 0xFFFF) << 16) | (one() & 0xFFFF)


def duty_value(rng):
    kind = rng.random()
    if kind < 0.6:
        return rng.randint(-256, 256)
    return rng.choice([-256, -255, -254, 254, 255, 256, 0, 1, -1, 243, -243])


def recip_value(rng):
    kind = rng.random()
    if kind < 0.6:
        return rng.randint(10923, 32768)
    if kind < 0.8:
        return rng.randint(15500, 17300)
    return rng.choice([0, 1, 10923, 16384, 32768, 65535])


def generate(directory):
    rng = random.Random(SEED)
    releases = [FIRST_RELEASE, MID_RESET[1]]

    ns = [0] * CYCLES
    recip = [0] * CYCLES
    reset = [1 if in_reset(cycle) else 0 for cycle in range(CYCLES)]

    # Noise-shaper outputs: channel c of sub-frame sf arrives 0 to 31 cycles
    # after 32 sf + 4c, one per cycle; about 3% are left out.
    for cycle in range(CYCLES):
        position = frame_cycle(cycle, releases)
        if position is None or position % 4 != 0 or in_reset(cycle):
            continue
        chan = (position % SUB_FRAME) // 4
        if rng.random() < 0.03:
            continue
        for _ in range(8):
            arrival = cycle + rng.randint(0, NS_LATEST)
            if arrival < CYCLES and not ns[arrival] and not in_reset(arrival):
                word = (1 << 23) | (chan << 20) | ((duty_value(rng) & 0x3FF) << 10)
                word |= (rng.randrange(32) << 5) | rng.randrange(32)
                ns[arrival] = word
                break

    # Reciprocal loads at frame_cyc mod 32 = 8r; about 10% muted
    for cycle in range(CYCLES):
        position = frame_cycle(cycle, releases)
        if position is None or in_reset(cycle) or position % 8 != 0 or cycle < FIRST_RELEASE + 1:
            continue
        rail = (position % SUB_FRAME) // 8
        mute = 1 if rng.random() < 0.1 else 0
        recip[cycle] = (1 << 19) | (rail << 17) | (mute << 16) | recip_value(rng)

    # Window: both tables written in full, then reads and writes at random
    requests = []
    for address in range(256):
        for table in (0, 1):
            requests.append((table, 1, rng.randint(0, 3), address, offset_word(rng), 0xFFFFFFFF))
    for _ in range(700):
        table = rng.randrange(2)
        write = 1 if rng.random() < 0.4 else 0
        mask = rng.choice([0xFFFFFFFF, 0xFFFF0000, 0x0000FFFF, 0x00FF00FF, rng.getrandbits(32)])
        requests.append((table, write, rng.randint(0, 6), rng.randrange(256), offset_word(rng), mask))

    out = Path(directory)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ns.hex").write_text("".join(f"{word:06x}\n" for word in ns))
    (out / "recip.hex").write_text("".join(f"{word:05x}\n" for word in recip))
    (out / "reset.hex").write_text("".join(f"{bit:x}\n" for bit in reset))
    lines = []
    for table, write, gap, address, data, mask in requests:
        word = (table << 82) | (write << 81) | (gap << 72) | (address << 64) | (data << 32) | mask
        lines.append(f"{word:022x}\n")
    (out / "window.hex").write_text("".join(lines))
    (out / "window.count").write_text(f"{len(requests)}\n")
    return ns, recip, requests


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


cases = {}


def note_case(model, chan, duty, recip, mute, rising, word_a, word_b):
    """Count the rule that decides each leg's position."""
    total = duty * recip + model.feedback(chan)
    scaled = 0 if mute else min(max(total >> 14, -256), 256)
    names = []
    if not -(1 << 24) <= total < 1 << 24:
        names.append("total beyond 25 bits")
    if mute:
        names.append("muted")
    elif total >> 14 != scaled:
        names.append("duty clamped")
    if abs(scaled) == 256:
        names.append("explicit code")
    else:
        for word, sign in ((word_a, 1), (word_b, -1)):
            duty_leg = 256 + sign * scaled
            if rising:
                position = duty_leg + signed16(word)
            else:
                position = 512 - duty_leg + signed16(word >> 16)
            if position < 0 or position > 512:
                names.append("clamped")
            elif 1 <= position <= 7 or 505 <= position <= 511:
                names.append("minimum pulse")
    for name in names:
        cases[name] = cases.get(name, 0) + 1


def check(directory, log_path):
    ns, recip, requests = generate(directory)
    releases = [FIRST_RELEASE, MID_RESET[1]]

    edges = []
    dones = []
    # An unknown value (x from a four-state run) reads as -1
    def number(text):
        return int(text) if text.isdigit() else -1

    for line in Path(log_path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "EDGE":
            edges.append(tuple(number(value) for value in fields[1:5]))
        elif fields and fields[0] == "DONE":
            dones.append(tuple(number(value) for value in fields[1:4]))

    passed = 0
    failed = 0
    skipped = 0

    def fail(message):
        nonlocal failed
        failed += 1
        if failed <= 20:
            print("FAIL", message)

    # Window accesses in order, each performed two cycles before its done
    tables = [[None] * 256, [None] * 256]
    writes = []
    if len(dones) != len(requests):
        fail(f"{len(dones)} window accesses done, {len(requests)} requested")
    for (done_cycle, table, rdata), request in zip(dones, requests):
        r_table, write, _, address, data, mask = request
        performed = done_cycle - 2
        position = frame_cycle(performed, releases)
        if table != r_table:
            fail(f"cycle {done_cycle}: done on table {table}, expected {r_table}")
        if position is None or position % 4 == 1:
            fail(f"cycle {performed}: window access in a data-path read cycle")
        if write:
            old = tables[table][address] or 0
            new = (old & ~mask) | (data & mask)
            if tables[table][address] is None and mask != 0xFFFFFFFF:
                new = None
            writes.append((performed, table, address, new))
            tables[table][address] = new
            passed += 1
        else:
            expected = tables[table][address]
            if expected is None:
                skipped += 1
            elif rdata == expected:
                passed += 1
            else:
                fail(f"cycle {done_cycle}: table {table} [{address}] read {rdata:08x}, expected {expected:08x}")

    def table_at(cycle):
        """Table contents seen by a read in this cycle."""
        contents = [[None] * 256, [None] * 256]
        for performed, table, address, value in writes:
            if performed < cycle:
                contents[table][address] = value
        return contents

    # Edges, in order, through the model
    model = Correct()
    last_release = None
    writes_sorted = sorted(writes)
    for cycle, chan, pos_a, pos_b in edges:
        position = frame_cycle(cycle, releases)
        release = max(r for r in releases if r <= cycle)
        if release != last_release:
            model = Correct()
            last_release = release
        if position % 4 != 0 or chan != ((position - 4) % SUB_FRAME) // 4:
            fail(f"cycle {cycle}: edge of channel {chan} at frame_cyc {position}")
            continue

        operand_cycle = cycle - 4
        duty, index_a, index_b = 0, 0, 0
        for moment in range(release, operand_cycle):
            word = ns[moment]
            if word and ((word >> 20) & 7) == chan:
                duty = signed((word >> 10) & 0x3FF, 10)
                index_a = (word >> 5) & 31
                index_b = word & 31
        value, mute = RECIP_NOMINAL, 0
        for moment in range(release, operand_cycle + 1):
            word = recip[moment]
            if word:
                value, mute = word & 0xFFFF, (word >> 16) & 1

        rising = frame_cycle(cycle - 1, releases) >> 5 & 1
        contents = table_at(cycle - 3)
        word_a = contents[0][(chan << 5) | index_a]
        word_b = contents[1][(chan << 5) | index_b]
        table_a = [word_a or 0] * 256
        table_b = [word_b or 0] * 256
        if word_a is not None and word_b is not None:
            note_case(model, chan, duty, value, mute, rising, word_a, word_b)
        expected = model.step(chan, duty, value, mute, index_a, index_b, rising, table_a, table_b)
        if word_a is None or word_b is None:
            skipped += 1
        elif (pos_a, pos_b) == expected:
            passed += 1
        else:
            fail(f"cycle {cycle}: channel {chan} duty {duty} recip {value} mute {mute} "
                 f"rising {rising} positions {pos_a} {pos_b}, expected {expected[0]} {expected[1]}")

    # Every slot gives one edge, except while the registers show reset
    expected_edges = 0
    for cycle in range(CYCLES):
        position = frame_cycle(cycle, releases)
        running = FIRST_RELEASE + 4 <= cycle <= MID_RESET[0] or cycle >= MID_RESET[1] + 4
        if running and position % 4 == 0:
            expected_edges += 1
    if len(edges) != expected_edges:
        fail(f"{len(edges)} edges logged, {expected_edges} expected")

    print(f"correct: {len(edges)} edges, {len(dones)} window accesses, {skipped} skipped before the tables were written")
    print("cases: " + ", ".join(f"{name} {count}" for name, count in sorted(cases.items())))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "generate":
        generate(sys.argv[2])
        sys.exit(0)
    if len(sys.argv) >= 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    print("usage: correct_check.py generate DIR | check DIR LOG")
    sys.exit(2)
