#!/usr/bin/env python3
"""Stimulus and log comparison for the RDS, multiplex and limiter unit benches."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import tullow_model as model  # noqa: E402

SEED = 4242

GROUP_BITS = 104
BIT_SAMPLES = 16 * 192 / 19

RDS_RUNS = ("preload", "stream", "disabled")
LIMITER_RUNS = {"d256": 255, "d1": 0, "d8": 7, "d100": 99}

MULTIPLEX_SAMPLES = 4000
LIMITER_SAMPLES = 5000


class Mismatch(Exception):
    pass


def samples_for_bits(bits):
    return int(bits * BIT_SAMPLES) + 2


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def read_numbers(path):
    if not path.exists():
        raise Mismatch(f"missing bench log {path}")
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    return rows


# RDS stimulus

def random_groups(rng, count):
    groups = rng.integers(0, 1 << 16, size=(count, 4), dtype=np.int64)
    groups[:, 1] &= ~(1 << 11)
    groups[:, 1] |= rng.integers(0, 2, size=count) << 11
    return [[int(block) for block in group] for group in groups]


def group_word(group):
    return group[0] | (group[1] << 16) | (group[2] << 32) | (group[3] << 48)


def rds_plan(rng, run):
    """Groups with the cycles to wait after the previous hand-over (-1: in a tick cycle that starts a block read)."""
    if run == "preload":
        groups = random_groups(rng, 66)
        return groups, [0] * 66, 66, samples_for_bits(64 * GROUP_BITS + 12), 1
    if run == "disabled":
        groups = random_groups(rng, 10)
        return groups, [0] * 10, 10, 2000, 0
    groups = random_groups(rng, 24)
    delays = [3000]
    delays += [int(d) for d in rng.integers(0, 40, size=5)]
    delays += [-1]
    delays += [900000]
    delays += [-1, 0, 0, 5, -1, 2, 1, 0, 3, -1, 0, 0, 7, 0, 1, -1]
    return groups, delays, 0, samples_for_bits(27 * GROUP_BITS), 1


def rds_stimulus(out, rng):
    for run in RDS_RUNS:
        groups, delays, preload, samples, enable = rds_plan(rng, run)
        lines = [f"{len(groups)} {preload} {samples} {enable}"]
        lines += [f"{delay} {group_word(group):016x}" for delay, group in zip(delays, groups)]
        write_lines(out / f"rds_{run}_in.txt", lines)


# RDS reference
# Follows the bench's log of hand-overs. A group taken before the tick cycle
# of an edge counts for that edge's bit decision, one taken in the tick cycle
# only after it. The level seen in a tick cycle includes neither that cycle's
# hand-over nor the slot freed at its edge.

def rds_reference(samples, accepts, enable):
    n = np.arange(samples, dtype=np.int64)
    pilot = (19 * n) // 192
    bit_index = pilot // 16
    first_half = ((pilot // 8) % 2) == 0
    bit_start = np.concatenate([[True], bit_index[1:] != bit_index[:-1]])

    by_edge = {}
    for order, (edge, tick_cycle, word) in enumerate(accepts):
        by_edge.setdefault(edge, []).append((tick_cycle, order, word))

    stored = []
    dropped = []
    freed = 0
    started = 0
    sym = np.zeros(samples, dtype=np.int64)
    level = np.zeros(samples, dtype=np.int64)
    underrun = []
    bits = []
    position = GROUP_BITS
    encoded = 0
    idle = True

    def take(order, word):
        if len(stored) - freed == 64:
            dropped.append(order)
        else:
            stored.append(word)

    for k in range(samples):
        events = by_edge.get(k, [])
        for tick_cycle, order, word in events:
            if not tick_cycle:
                take(order, word)
        available = len(stored) - started
        level[k] = len(stored) - freed
        for tick_cycle, order, word in events:
            if tick_cycle:
                take(order, word)

        if bit_start[k]:
            if position < GROUP_BITS:
                data = bits[position]
                position += 1
                idle = False
            elif enable and available > 0:
                word = stored[started]
                started += 1
                bits = model.rds_group_bits([(word >> (16 * b)) & 0xFFFF for b in range(4)])
                data = bits[0]
                position = 1
                idle = False
            else:
                idle = True
                if enable:
                    underrun.append(k)
            if not idle:
                encoded ^= data
                if position == 79:
                    freed += 1
        if not idle:
            sym[k] = 1 if (encoded == 1) == bool(first_half[k]) else -1
    return {"sym": sym, "level": level, "underrun": underrun, "dropped": dropped,
            "started": started, "bit_start": bit_start}


def parse_rds_log(path):
    log = {"sym": {}, "level": {}, "accepts": [], "underrun": [], "overflow": [], "wait": None,
           "collisions": None}
    for row in read_numbers(path):
        tag = row[0]
        if tag == "S":
            edge = int(row[1])
            log["level"][edge] = int(row[3])
            if edge > 0:
                log["sym"][edge - 1] = int(row[2])
        elif tag == "A":
            log["accepts"].append((int(row[1]), int(row[2]), int(row[3], 16)))
        elif tag == "U":
            log["underrun"].append(int(row[1]))
        elif tag == "O":
            log["overflow"].append(int(row[1]))
        elif tag == "C":
            log["collisions"] = int(row[1])
        elif tag == "W":
            log["wait"] = int(row[1])
        else:
            raise Mismatch(f"{path}: unparsed line {' '.join(row)}")
    return log


def first_difference(name, got, want):
    got = np.asarray(got)
    want = np.asarray(want)
    if got.shape != want.shape:
        raise Mismatch(f"{name}: {got.shape} values, expected {want.shape}")
    wrong = np.nonzero(got != want)[0]
    if len(wrong):
        i = int(wrong[0])
        raise Mismatch(f"{name}: {len(wrong)} mismatches, first at {i}: {got[i]} instead of {want[i]}")


def rds_compare(out):
    report = []
    for run in RDS_RUNS:
        header, *plan = read_numbers(out / f"rds_{run}_in.txt")
        count, preload, samples, enable = (int(value) for value in header)
        log = parse_rds_log(out / f"rds_{run}_out.txt")
        if log["wait"] is None or log["collisions"] is None:
            raise Mismatch(f"rds {run}: the bench did not finish")

        ref = rds_reference(samples, log["accepts"], enable)
        logged = [k for k in sorted(log["sym"]) if k < samples]
        if logged != list(range(samples)):
            raise Mismatch(f"rds {run}: symbols logged for {len(logged)} of {samples} samples")
        first_difference(f"rds {run} symbol", [log["sym"][k] for k in logged], ref["sym"])
        edges = [edge for edge in sorted(log["level"]) if edge < samples]
        first_difference(f"rds {run} level", [log["level"][k] for k in edges], ref["level"][edges])
        first_difference(f"rds {run} underrun events", sorted(log["underrun"]), ref["underrun"])
        first_difference(f"rds {run} overflow events", sorted(log["overflow"]), ref["dropped"])

        # Where every group was in the buffer in time, the model must agree too
        if run in ("preload", "disabled"):
            groups = [[(word >> (16 * b)) & 0xFFFF for b in range(4)]
                      for _, _, word in log["accepts"][:64]]
            expect = model.rds_symbols(samples, groups, enable)
            first_difference(f"rds {run} symbol against the model", ref["sym"], expect["sym"])
            first_difference(f"rds {run} underrun against the model", ref["underrun"],
                             np.nonzero(expect["rds_underrun"])[0])

        versions = sum(1 for _, _, word in log["accepts"] if (word >> 27) & 1)
        report.append(f"rds {run}: {samples} samples, {len(log['accepts'])} groups taken, "
                      f"{ref['started']} sent ({versions} version B), {len(log['overflow'])} overflows, "
                      f"{len(log['underrun'])} underrun bits, {log['collisions']} block writes behind a read, "
                      f"longest ready wait {log['wait']} cycles")
    return report


# Multiplex

def multiplex_stimulus(out, rng):
    count = MULTIPLEX_SAMPLES
    lines = [f"{count}"]
    segment = 200
    configs = []
    for index in range(count // segment):
        stereo = index % 2
        gain = [0x8000, 0xFFFF, 0x0000, int(rng.integers(0, 1 << 16))][(index // 2) % 4]
        pilot = [2949, 4095, 0, int(rng.integers(0, 1 << 12))][(index // 3) % 4]
        rds = [983, 4095, int(rng.integers(0, 1 << 12)), 0][(index // 5) % 4]
        rds_enable = 0 if index % 7 == 3 else 1
        configs.append((stereo, gain, pilot, rds, rds_enable))

    n = np.arange(count)
    left = rng.integers(-32768, 32768, size=count)
    right = rng.integers(-32768, 32768, size=count)
    tone = np.round(32767 * np.sin(2 * np.pi * n * 3 / 192)).astype(np.int64)
    loud = (n // 97) % 4
    left = np.where(loud == 1, np.where(n % 2 == 0, 32767, -32768), left)
    right = np.where(loud == 1, np.where(n % 2 == 0, -32768, 32767), right)
    left = np.where(loud == 2, tone, left)
    right = np.where(loud == 2, -tone, right)
    left = np.where(loud == 3, left // 64, left)
    symbol = rng.integers(-1, 2, size=count)
    # Lone mono impulses of 4096 put the centre tap's product on a rounding tie
    quiet = (n >= 3400) & (n < 3600)
    impulse = quiet & (n % 20 == 0)
    left = np.where(quiet, np.where(impulse, 4096, 0), left)
    right = np.where(quiet, np.where(impulse, 4096, 0), right)
    delay = rng.integers(1, 40, size=count)
    delay[::5] = 1
    delay[1::5] = 90

    for k in range(count):
        stereo, gain, pilot, rds, rds_enable = configs[k // segment]
        lines.append(f"{left[k]} {right[k]} {symbol[k]} {stereo} {gain} {pilot} {rds} {rds_enable} {delay[k]}")
    write_lines(out / "multiplex_in.txt", lines)


def multiplex_compare(out):
    header, *rows = read_numbers(out / "multiplex_in.txt")
    count = int(header[0])
    stimulus = np.array([[int(v) for v in row] for row in rows], dtype=np.int64)
    left, right, symbol = stimulus[:, 0], stimulus[:, 1], stimulus[:, 2]

    audio = np.zeros(count, dtype=np.int64)
    field_value = np.zeros(count, dtype=np.int64)
    start = 0
    while start < count:
        row = stimulus[start]
        end = start
        while end < count and np.array_equal(stimulus[end, 3:8], row[3:8]):
            end += 1
        config = model.StationConfig(stereo=int(row[3]), audio_gain=int(row[4]), pilot_level=int(row[5]),
                                     rds_level=int(row[6]), rds_enable=int(row[7]))
        part_audio, part_field = model.multiplex(left[:end], right[:end], symbol[:end], config)
        audio[start:end] = part_audio[start:end]
        field_value[start:end] = part_field[start:end]
        start = end
    audio_c = model.droop(audio)
    field_c = model.droop(field_value)

    got = np.array([[int(v) for v in row] for row in read_numbers(out / "multiplex_out.txt")], dtype=np.int64)
    if got.shape[0] != count:
        raise Mismatch(f"multiplex: {got.shape[0]} samples logged, expected {count}")
    first_difference("multiplex sample order", got[:, 0], np.arange(count))
    first_difference("multiplex audio_c", got[:, 1], audio_c)
    first_difference("multiplex field_c", got[:, 2], field_c)

    stereo = stimulus[:, 3] == 1
    clipped = int(np.sum((audio_c == 32767) | (audio_c == -32768)))
    return [f"multiplex: {count} samples ({int(np.sum(stereo))} stereo, {int(np.sum(~stereo))} mono), "
            f"{int(np.sum(np.abs(audio) == 32767) + np.sum(audio == -32768))} audio and {clipped} audio_c "
            f"at full scale, field_c up to {int(np.max(np.abs(field_c)))}, "
            f"result at most {int(np.max(got[:, 3]))} cycles after the tick"]


# Limiter

def limiter_stimulus(out, rng):
    count = LIMITER_SAMPLES
    n = np.arange(count)
    phase = 2 * np.pi * n / 192
    field_value = np.round(3000 * np.sin(19 * phase) + 900 * np.sin(57 * phase)).astype(np.int64)
    audio = np.round(12000 * np.sin(0.7 * phase)).astype(np.int64)
    section = n // 500
    audio = np.where(section == 1, np.round(31000 * np.sin(1.3 * phase)), audio)
    audio = np.where(section == 2, rng.integers(-32768, 32768, size=count), audio)
    field_value = np.where(section == 3, rng.integers(-32767, 32768, size=count), field_value)
    audio = np.where(section == 3, rng.integers(-4000, 4000, size=count), audio)
    burst = (section == 4) & (n % 300 == 0)
    audio = np.where(section == 4, np.where(burst, 32767, 200), audio)
    audio = np.where((section == 5) & (n % 2 == 0), -32768, audio)
    field_value = np.where(section == 5, 14000, field_value)
    edge = section == 6
    audio = np.where(edge, 32767 - np.abs(field_value) + (n % 3) - 1, audio)
    audio = np.where((section == 7) & (n % 50 == 0), 0, audio)
    field_value = np.where((section == 7) & (n % 50 == 0), 32767, field_value)
    audio = np.where(section == 8, rng.integers(-32768, 32768, size=count), audio)
    field_value = np.where(section == 8, rng.integers(-16000, 16000, size=count), field_value)
    # Lone bursts that reach exactly -32768 at a look-ahead of 1, before the gain moves
    lone = (section == 0) & (n % 97 == 50)
    audio = np.where(lone, -29769, audio)
    field_value = np.where(lone, -3000, field_value)
    audio = np.clip(audio, -32768, 32767).astype(np.int64)
    delay = rng.integers(1, 16, size=count)

    for run, lookahead in LIMITER_RUNS.items():
        lines = [f"{count} {lookahead}"]
        lines += [f"{audio[k]} {field_value[k]} {delay[k]}" for k in range(count)]
        write_lines(out / f"limiter_{run}_in.txt", lines)


def specified_clamp(audio_c, field_c, gain, lookahead):
    """Output and clip event with the specification's symmetric clamp, from the model's gain."""
    delay = lookahead + 1
    delayed_audio = np.concatenate([np.zeros(delay, dtype=np.int64), audio_c])[:len(audio_c)]
    delayed_field = np.concatenate([np.zeros(delay, dtype=np.int64), field_c])[:len(field_c)]
    raw = ((delayed_audio * gain) >> 15) + delayed_field
    out = np.clip(raw, -32767, 32767)
    return {"c": out, "composite_clip": out != raw, "negative_full_scale": int(np.sum(raw == -32768))}


def limiter_compare(out):
    report = []
    for run, lookahead in LIMITER_RUNS.items():
        header, *rows = read_numbers(out / f"limiter_{run}_in.txt")
        count = int(header[0])
        stimulus = np.array([[int(v) for v in row] for row in rows], dtype=np.int64)
        expect = model.limiter(stimulus[:, 0], stimulus[:, 1], lookahead)
        expect.update(specified_clamp(stimulus[:, 0], stimulus[:, 1], expect["G"], lookahead))

        got = np.array([[int(v) for v in row] for row in read_numbers(out / f"limiter_{run}_out.txt")],
                       dtype=np.int64)
        if got.shape[0] != count:
            raise Mismatch(f"limiter {run}: {got.shape[0]} samples logged, expected {count}")
        first_difference(f"limiter {run} sample order", got[:, 0], np.arange(count))
        first_difference(f"limiter {run} c", got[:, 1], expect["c"])
        first_difference(f"limiter {run} gain status", got[:, 2], expect["G"] >> 7)
        first_difference(f"limiter {run} limiting event", got[:, 3], expect["limiting"].astype(np.int64))
        first_difference(f"limiter {run} clip event", got[:, 4], expect["composite_clip"].astype(np.int64))

        hold = expect["H"]
        target = expect["T"]
        rising = int(np.sum(np.diff(target) == 8))
        held = int(np.sum(hold > 0))
        clips = int(np.sum(expect["composite_clip"]))
        # A full look-ahead lets the gain settle before any loud sample leaves the delay
        if rising == 0 or held == 0 or (clips == 0 and lookahead < 255):
            raise Mismatch(f"limiter {run}: stimulus missed hold ({held}), release ({rising}) or clip ({clips})")
        report.append(f"limiter {run}: {count} samples, G down to {int(np.min(expect['G']))}, "
                      f"{held} held, {rising} release steps, {clips} clipped "
                      f"({expect['negative_full_scale']} of them at -32768), "
                      f"result at most {int(np.max(got[:, 5]))} cycles after mpx_valid")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("stimulus", "compare"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    if args.action == "stimulus":
        args.out.mkdir(parents=True, exist_ok=True)
        rng = np.random.default_rng(SEED)
        rds_stimulus(args.out, rng)
        multiplex_stimulus(args.out, rng)
        limiter_stimulus(args.out, rng)
        return 0

    try:
        report = rds_compare(args.out) + multiplex_compare(args.out) + limiter_compare(args.out)
    except Mismatch as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    for line in report:
        print(line)
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
