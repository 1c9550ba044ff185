#!/usr/bin/env python3
"""Self-checks of the reference model against plain register-level rewrites."""

import random
import sys

import numpy as np

import scenario
import tullow_model as model

# Parity-check matrix and offset syndromes of the RDS standard (IEC 62106, Annex B)
RDS_CHECK_MATRIX = [int(row, 2) for row in """
1000000000 0100000000 0010000000 0001000000 0000100000 0000010000 0000001000
0000000100 0000000010 0000000001 1011011100 0101101110 0010110111 1010000111
1110011111 1100010011 1101010101 1101110110 0110111011 1000000001 1111011100
0111101110 0011110111 1010100111 1110001111 1100011011""".split()]
RDS_SYNDROMES = {"A": 0x3D8, "B": 0x3D4, "C": 0x25C, "C'": 0x3CC, "D": 0x258}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def block_syndrome(block):
    syndrome = 0
    for position in range(26):
        if (block >> (25 - position)) & 1:
            syndrome ^= RDS_CHECK_MATRIX[position]
    return syndrome


def test_rds_checkwords():
    generator = random.Random(1)
    for name, offset in model.RDS_OFFSETS.items():
        seen = set()
        for _ in range(500):
            info = generator.randrange(65536)
            seen.add(block_syndrome((info << 10) | model.rds_checkword(info, offset)))
        check(seen == {RDS_SYNDROMES[name]}, f"RDS offset {name}: every block has syndrome "
              f"{RDS_SYNDROMES[name]:#05x}")


def test_rds_stream():
    groups = [[0x1234, 0x0800, 0xABCD, 0x5678], [1, 2, 3, 4]]
    samples = 40000
    rds = model.rds_symbols(samples, groups, 1)
    sym = rds["sym"]
    starts = np.nonzero(rds["bit_start"])[0]

    # Undo the biphase and differential coding bit by bit
    previous = 0
    bits = []
    for start in starts:
        if sym[start] == 0:
            break
        encoded = 1 if sym[start] > 0 else 0
        bits.append(encoded ^ previous)
        previous = encoded
    expected = model.rds_group_bits(groups[0]) + model.rds_group_bits(groups[1])
    check(bits == expected, f"RDS stream decodes to both groups ({len(bits)} bits)")

    lengths = np.diff(starts)
    check(abs(np.mean(lengths) - 192 * 16 / 19) < 0.05 and set(lengths) <= {161, 162},
          f"RDS bit length {np.mean(lengths):.3f} samples, from 161 and 162")
    idle = sym[starts[len(expected)]:]
    check(not idle.any() and rds["rds_underrun"][starts[len(expected):]].all(),
          "RDS is idle with underrun events after the last group")


def fifo_interpolation(left, right, samples):
    """Audio buffer as the specification gives it: addresses, level and history."""
    taps = model.tables()["interp"]
    memory = {}
    for index, frame in enumerate(zip(left, right)):
        memory[index % 256] = frame
    rd = 0
    level = len(left)
    history = 0
    result = []
    for n in range(samples):
        if n % 4 == 0:
            if level > 0:
                rd = (rd + 1) % 256
                level -= 1
                history = min(history + 1, 16)
            else:
                history = 0
        out = []
        for side in (0, 1):
            acc = 0
            for i in range(history):
                acc += taps[4 * i + n % 4] * memory[(rd - 1 - i) % 256][side]
            out.append(min(max((acc + (1 << 24)) >> 25, -32768), 32767))
        result.append(out)
    return np.array(result)


def test_interpolation():
    left = list(scenario.noise(3, 40) * 1.0)
    right = list(scenario.noise(9, 40) * 0.3)
    left = [int(round(value)) for value in left]
    right = [int(round(value)) for value in right]
    samples = 200
    left16, right16, underrun = model.interpolate(left, right, samples)
    reference = fifo_interpolation(left, right, samples)
    check(np.array_equal(left16, reference[:, 0]) and np.array_equal(right16, reference[:, 1]),
          "interpolator matches a plain FIFO rewrite, underrun included")
    check(int(np.nonzero(underrun)[0][0]) == 160, "first audio underrun at sample 4 * frames")


def test_limiter():
    loud = model.sat16(np.round(scenario.noise(5, 6000) / 128.0 * 1.2).astype(np.int64))
    field = model.droop(np.round(4095 * np.sin(2 * np.pi * 19 / 192 * np.arange(6000))).astype(np.int64))
    for lookahead in (255, 63):
        result = model.limiter(loud, field, lookahead)
        delay = lookahead + 1
        exact = ((loud[:-delay] * result["G"][delay:]) >> 15) + field[:-delay]
        check(result["c"].max() <= 32767 and result["c"].min() >= -32767,
              f"limiter D={delay} on noise: output {result['c'].min()} to {result['c'].max()}, "
              f"minimum gain {result['G'].min()}")

        # A sample whose need lies just above T does not renew the hold, so T can
        # rise before that sample leaves the delay. The final saturation takes it.
        print(f"      before saturation {exact.min()} to {exact.max()}, "
              f"{int(result['composite_clip'].sum())} clip events")

    tone = model.sat16(np.round(40000 * np.sin(2 * np.pi * 1000 / 192000 * np.arange(6000))
                                * np.minimum(np.arange(6000) / 3000.0, 1.0)).astype(np.int64))
    result = model.limiter(tone, field, 255)
    check(not result["composite_clip"].any() and np.abs(result["c"]).max() <= 32767,
          f"limiter D=256 on a rising tone: peak {np.abs(result['c']).max()}, no clip event")
    result = model.limiter(loud, field, 0)
    clips = int(result["composite_clip"].sum())
    check(np.abs(result["c"]).max() <= 32768, f"limiter D=1: final saturation acts {clips} times")


def test_ramp():
    generator = np.random.default_rng(11)
    c = generator.integers(-32768, 32768, 40)
    carrier = 763108770
    periods = 38
    start_f, start_s, _ = model.period_registers(c, carrier, periods)
    worst = 0
    for m in range(1, periods - 1):
        older = int(c[m - 3]) if m >= 3 else 0
        newer = int(c[m - 2]) if m >= 2 else 0
        end = (int(start_f[m]) + 4 * int(start_s[m]) * model.PERIOD) & model.PHASE_MASK
        error = ((end - int(start_f[m + 1]) + (1 << 43)) & model.PHASE_MASK) - (1 << 43)
        worst = max(worst, abs(error) - (0.375 * abs(newer - older) + 2880))
    check(worst <= 0, "ramp ends within 0.375 LSB per composite step plus one step of s")


def naive_sine(phase, segments):
    table = model.tables()["sine"][segments]
    level = segments.bit_length() - 1
    width = 16 - level
    quadrant = phase >> 42
    u = (phase >> 26) & 0xFFFF
    v = (~u & 0xFFFF) if quadrant & 1 else u
    a, b, c = table[v >> width]
    x = v & ((1 << width) - 1)
    y2 = ((b + ((a * x) >> width)) * x) >> 14
    magnitude = min(max((y2 + c + 2) >> 2, 0), 32767)
    return -magnitude if quadrant & 2 else magnitude


def naive_top(stations, composites, cycles, segments):
    """Every register of four channels and the top, one edge at a time."""
    def lane_phase(p, f, s, lane):
        return (p + lane * f + s * lane * (lane - 1) // 2) & model.PHASE_MASK

    channels = []
    for station in stations:
        channels.append({"cnt": 0, "f": 0, "s": 0, "p": 0, "phases": [[0] * 4] * 5,
                         "backoff_in": 0, "level": 0, "mult1": [0] * 4, "mult2": [0] * 4,
                         "lane": [0] * 4, "m": 0})
    inputs = [[0] * 4 for _ in range(4)]
    total = [0] * 4
    dac = [0] * 4
    excess = [0] * 4
    backoff = 0
    dac_trace = []
    lane_trace = []
    backoff_trace = []
    for t in range(cycles):
        dac_trace.append(list(dac))
        lane_trace.append([list(channel["lane"]) for channel in channels])
        backoff_trace.append(backoff)
        isolated = t < model.ISOLATION_OPEN

        # Top registers
        new_inputs = [[0] * 4 if isolated else list(channel["lane"]) for channel in channels]
        new_total = [sum(inputs[channel][lane] for channel in range(4)) for lane in range(4)]
        new_dac = [min(max(value, -32768), 32767) for value in total]
        new_excess = [value - 32767 if value > 32767 else (-32768 - value if value < -32768 else 0)
                      for value in total]
        new_backoff = 0 if isolated else model.backoff_step(backoff, max(excess))

        # Channel registers
        for channel, station, comp in zip(channels, stations, composites):
            config = station.config
            c = comp["c"]
            level_value = int(model.effective_level(config, [channel["backoff_in"]])[0])
            if t >= 5:
                sines = [naive_sine(phase, segments) for phase in channel["phases"][-1]]
            else:
                sines = [0] * 4
            channel["lane"] = [(value + 32768) >> 16 for value in channel["mult2"]]
            channel["mult2"] = channel["mult1"]
            channel["mult1"] = [value * channel["level"] for value in sines]
            channel["level"] = level_value
            channel["backoff_in"] = backoff

            phases = [lane_phase(channel["p"], channel["f"], channel["s"], lane) for lane in range(4)]
            channel["phases"] = [phases] + channel["phases"][:-1]
            new_p = (channel["p"] + 4 * channel["f"] + 6 * channel["s"]) & model.PHASE_MASK
            if channel["cnt"] == model.PERIOD - 1:
                channel["m"] += 1
                m = channel["m"]
                older = int(c[m - 3]) if m >= 3 else 0
                newer = int(c[m - 2]) if m >= 2 else 0
                channel["f"] = ((config.carrier << 12) + older * model.DEVIATION_STEP) & model.PHASE_MASK
                channel["s"] = ((newer - older) * model.RAMP_STEP) >> 12
                channel["cnt"] = 0
            else:
                channel["f"] = (channel["f"] + 4 * channel["s"]) & model.PHASE_MASK
                channel["cnt"] += 1
            channel["p"] = new_p

        inputs = new_inputs
        total = new_total
        dac = new_dac
        excess = new_excess
        backoff = new_backoff
    return np.array(dac_trace), np.array(lane_trace), np.array(backoff_trace)


def test_cycle_model():
    generator = np.random.default_rng(4)
    cycles = 4500
    stations = []
    composites = []
    levels = (65535, 50000, 30000, 65535)
    for index in range(4):
        config = model.StationConfig(carrier=int(generator.integers(0, 1 << 32)), level=levels[index],
                                     enable=1 if index != 2 else 0, backoff_enable=int(index != 1))
        stations.append(model.Station(config))
        composites.append({"c": generator.integers(-32768, 32768, model.samples_needed(cycles))})
    result = model.run_top(stations, cycles, 8, composites)
    dac, lanes, backoff = naive_top(stations, composites, cycles, 8)
    check(np.array_equal(result["lanes"].transpose(1, 0, 2), lanes),
          f"lanes match a register-level rewrite over {cycles} cycles")
    check(np.array_equal(result["backoff"], backoff),
          f"back-off B matches, peak {int(backoff.max())}")
    check(np.array_equal(result["dac"][model.FIRST_VALID:], dac[model.FIRST_VALID:]),
          "DAC words match from the first valid cycle")
    check(not result["dac"][:model.FIRST_VALID].any(), "DAC register is zero before t = 19")


def test_sine():
    for segments in model.SEGMENT_CHOICES:
        phase = np.arange(0, 1 << 18, dtype=np.int64) << 26
        values = model.sine(phase, segments)
        quarter = 1 << 16
        mirror = np.array_equal(values[:quarter], values[2 * quarter - 1:quarter - 1:-1])
        odd = np.array_equal(values[:2 * quarter], -values[2 * quarter:])
        sample = [naive_sine(int(value), segments) for value in phase[::997]]
        check(mirror and odd and np.array_equal(values[::997], sample),
              f"sine S={segments}: quadrant symmetry and scalar rewrite agree")


def test_dac_format():
    ends = np.array([[-32768, -1, 0, 32767]])
    check(model.dac_words(ends) == [0x7FFF_0000_FFFF_8000] and
          model.dac_words(ends, 1) == [0xFFFF_8000_7FFF_0000],
          "DAC words at full scale, -1 and 0 in both formats")
    samples = np.random.default_rng(7).integers(-32768, 32768, (500, 4))
    flipped = [word ^ 0x8000_8000_8000_8000 for word in model.dac_words(samples)]
    check(model.dac_words(samples, 1) == flipped, "offset binary is two's complement with bit 15 inverted")
    stations = [model.Station(model.StationConfig()) for _ in range(4)]
    check(scenario.apb_writes(stations, 1)[-2] == "00400000002",
          "the closing CTRL write carries DAC_FORMAT and clears STANDBY")


def main():
    test_rds_checkwords()
    test_dac_format()
    test_rds_stream()
    test_interpolation()
    test_limiter()
    test_ramp()
    test_sine()
    test_cycle_model()
    if failures:
        print(f"{len(failures)} self-check(s) failed", file=sys.stderr)
        return 1
    print("all self-checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
