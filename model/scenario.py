#!/usr/bin/env python3
"""Bench vectors (APB writes, ingress beats, expected DAC words) from test cases."""

import argparse
import json
import pathlib
import sys

import numpy as np

import tullow_model as model

FULL_SCALE_24 = 8388607
STATION_KEYS = ("carrier", "level", "audio_gain", "pilot_level", "rds_level", "enable",
                "stereo", "rds_enable", "backoff_enable", "lookahead")
FIELD_WIDTHS = {"carrier": 32, "level": 16, "audio_gain": 16, "pilot_level": 12,
                "rds_level": 12, "enable": 1, "stereo": 1, "rds_enable": 1,
                "backoff_enable": 1, "lookahead": 8}


def noise(seed, count):
    """xorshift32, top 24 bits as a signed sample."""
    state = seed & 0xFFFFFFFF
    if state == 0:
        raise ValueError("noise seed must be nonzero")
    values = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        sample = state >> 8
        values.append(sample - (1 << 24) if sample & (1 << 23) else sample)
    return np.array(values, dtype=np.float64)


def audio_side(spec, count):
    amp = float(spec["amp"])
    if "noise" in spec:
        raw = noise(int(spec["noise"]), count) * amp
    elif "hz" in spec:
        i = np.arange(count, dtype=np.float64)
        raw = amp * FULL_SCALE_24 * np.sin(2.0 * np.pi * float(spec["hz"]) * i / 48000.0)
    else:
        raise ValueError(f"audio side needs 'hz' or 'noise': {spec}")
    values = np.round(raw).astype(np.int64)
    return np.clip(values, -(1 << 23), (1 << 23) - 1)


def parse_case(case):
    stations = case.get("stations")
    if not isinstance(stations, list) or len(stations) != 4:
        raise ValueError("a case needs exactly four stations")
    result = []
    for index, entry in enumerate(stations):
        values = {}
        for key in STATION_KEYS:
            if key not in entry:
                raise ValueError(f"station {index}: missing '{key}'")
            value = int(entry[key])
            if not 0 <= value < (1 << FIELD_WIDTHS[key]):
                raise ValueError(f"station {index}: '{key}' = {value} does not fit")
            values[key] = value
        audio = entry.get("audio", {"frames": 0, "left": {"hz": 0.0, "amp": 0.0},
                                    "right": {"hz": 0.0, "amp": 0.0}})
        frames = int(audio["frames"])
        left = audio_side(audio["left"], frames) if frames else np.zeros(0, dtype=np.int64)
        right = audio_side(audio["right"], frames) if frames else np.zeros(0, dtype=np.int64)
        groups = [[int(block) for block in group] for group in entry.get("rds_groups", [])]
        for group in groups:
            if len(group) != 4 or not all(0 <= block < 65536 for block in group):
                raise ValueError(f"station {index}: bad RDS group {group}")
        result.append(model.Station(model.StationConfig(**values), list(left), list(right), groups))
    return result


# Vector files

def apb_writes(stations, dac_format=0):
    writes = []
    for index, station in enumerate(stations):
        config = station.config
        base = 0x100 * (index + 1)
        control = (config.enable | (config.stereo << 1) | (config.rds_enable << 2)
                   | (config.backoff_enable << 3) | (config.lookahead << 8))
        writes.append((base + 0x0, config.carrier))
        writes.append((base + 0x4, config.level | (config.audio_gain << 16)))
        writes.append((base + 0x8, config.pilot_level | (config.rds_level << 16)))
        writes.append((base + 0xC, control))
    writes.append((0x004, dac_format << 1))
    lines = [f"{(address << 32) | data:011X}" for address, data in writes]
    lines.append("FFF00000000")
    return lines


def interleave(per_station):
    order = []
    rounds = max((len(items) for items in per_station), default=0)
    for position in range(rounds):
        for station, items in enumerate(per_station):
            if position < len(items):
                order.append((station, items[position]))
    return order


def beats(stations):
    lines = []
    groups = interleave([station.groups for station in stations])
    for station, group in groups:
        data = group[0] | (group[1] << 16) | (group[2] << 32) | (group[3] << 48)
        lines.append(f"{(1 << 2) | station:X}{data:016X}")
    frames = interleave([list(zip(station.left, station.right)) for station in stations])
    for station, (left, right) in frames:
        data = (int(left) & 0xFFFFFF) | ((int(right) & 0xFFFFFF) << 24)
        lines.append(f"{station:X}{data:016X}")
    lines.append("80000000000000000")
    return lines


def check_buffers(stations, name):
    """RDS beats come first, so a group that has to wait for a free slot would hold up the audio."""
    for index, station in enumerate(stations):
        if len(station.groups) > 64:
            raise ValueError(f"{name}: station {index} has more RDS groups than its buffer holds")


# Trace

def write_trace(folder, name, result, cycles):
    folder.mkdir(parents=True, exist_ok=True)
    for channel, comp in enumerate(result["composites"]):
        path = folder / f"{name}_ch{channel}_samples.txt"
        columns = ["left16", "right16", "audio", "field", "audio_c", "field_c", "sym",
                   "need", "T", "H", "G", "c"]
        with path.open("w") as handle:
            handle.write("n " + " ".join(columns) + "\n")
            for n in range(len(comp["c"])):
                handle.write(f"{n} " + " ".join(str(int(comp[column][n])) for column in columns) + "\n")

    count = min(cycles, result["dac"].shape[0])
    path = folder / f"{name}_cycles.txt"
    with path.open("w") as handle:
        header = ["t"] + [f"ch{channel}_lane{lane}" for channel in range(4) for lane in range(4)]
        header += ["B"] + [f"dac{lane}" for lane in range(4)] + ["valid"]
        handle.write(" ".join(header) + "\n")
        for t in range(count):
            row = [t] + [int(result["lanes"][channel, t, lane]) for channel in range(4) for lane in range(4)]
            row += [int(result["backoff"][t])] + [int(value) for value in result["dac"][t]]
            row += [int(result["valid"][t])]
            handle.write(" ".join(str(value) for value in row) + "\n")


def run_case(path, out, segments, trace, trace_cycles, dac_format=0, suffix=""):
    case = json.loads(path.read_text())
    name = path.stem + suffix
    stations = parse_case(case)
    check_buffers(stations, name)
    dac_samples = int(case["dac_samples"])
    if dac_samples < 1:
        raise ValueError(f"{name}: dac_samples must be positive")

    segments = int(case.get("segments", segments))
    if segments not in model.SEGMENT_CHOICES:
        raise ValueError(f"{name}: segments must be one of {model.SEGMENT_CHOICES}")
    cycles = model.FIRST_VALID + dac_samples
    result = model.run_top(stations, cycles, segments)
    words = model.dac_words(result["dac"][model.FIRST_VALID:], dac_format)
    if len(words) != dac_samples:
        raise RuntimeError(f"{name}: produced {len(words)} DAC words instead of {dac_samples}")

    out.mkdir(parents=True, exist_ok=True)
    (out / f"{name}_apb.hex").write_text("\n".join(apb_writes(stations, dac_format)) + "\n")
    (out / f"{name}_beats.hex").write_text("\n".join(beats(stations)) + "\n")
    (out / f"{name}_dac.hex").write_text("".join(f"{word:016X}\n" for word in words))
    if trace is not None:
        write_trace(trace, name, result, trace_cycles)
    peak = int(result["backoff"].max())
    print(f"{name}: {dac_samples} DAC words, peak back-off {peak}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case files (NAME.json)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="vector folder")
    parser.add_argument("--segments", type=int, default=8, choices=model.SEGMENT_CHOICES,
                        help="SEGMENTS of the channels, unless the case sets 'segments'")
    parser.add_argument("--trace", type=pathlib.Path, help="folder for per-sample and per-cycle traces")
    parser.add_argument("--trace-cycles", type=int, default=4000,
                        help="cycles written to the per-cycle trace")
    parser.add_argument("--dac-format", type=int, default=0, choices=model.DAC_FORMATS,
                        help="CTRL.DAC_FORMAT of the closing CTRL write and of the DAC words "
                             "(1 for offset binary)")
    parser.add_argument("--suffix", default="", help="text added to each case name in the vector files")
    args = parser.parse_args()
    for path in args.cases:
        run_case(path, args.out, args.segments, args.trace, args.trace_cycles, args.dac_format, args.suffix)
    (args.out / "README").write_text(
        "Generated by model/scenario.py (make vectors) from tests/cases. Do not edit.\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
