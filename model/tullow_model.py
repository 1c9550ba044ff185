"""Bit-exact reference model of the Tullow-EXC stations and the top-level summer.

We model each channel from its reset release. The composite chain runs once per
192 kHz sample (interpolation, multiplex, RDS, droop FIR, limiter), and the
frequency word, phase, sine lanes and level run per clk cycle, vectorised with
numpy. The only per-cycle loop is the top's back-off register, which is skipped
in blocks while no sum exceeds full scale.
"""

from dataclasses import dataclass, field

import numpy as np

import coefficients

PERIOD = 720
PHASE_MASK = (1 << 44) - 1
DEVIATION_STEP = 72816
RAMP_STEP = 103560
ISOLATION_OPEN = 16
FIRST_VALID = 19
BACKOFF_LOOP = 9
SEGMENT_CHOICES = coefficients.SEGMENT_CHOICES

RDS_POLY = 0x5B9
RDS_OFFSETS = {"A": 0x0FC, "B": 0x198, "C": 0x168, "C'": 0x350, "D": 0x1B4}
RDS_GROUP_BITS = 104


@dataclass
class StationConfig:
    carrier: int = 0
    level: int = 0
    audio_gain: int = 0
    pilot_level: int = 0
    rds_level: int = 0
    enable: int = 0
    stereo: int = 0
    rds_enable: int = 0
    backoff_enable: int = 0
    lookahead: int = 255


@dataclass
class Station:
    config: StationConfig
    left: list = field(default_factory=list)
    right: list = field(default_factory=list)
    groups: list = field(default_factory=list)


_TABLES = None


def tables():
    global _TABLES
    if _TABLES is None:
        _TABLES = coefficients.read_all()
    return _TABLES


def sat16(value):
    return np.clip(value, -32768, 32767)


# RDS block coding

def rds_syndrome(word, bits):
    """Remainder of a polynomial of the given length modulo the RDS generator."""
    register = word
    for position in range(bits - 1, 9, -1):
        if register & (1 << position):
            register ^= RDS_POLY << (position - 10)
    return register


def rds_checkword(info, offset):
    return rds_syndrome(info << 10, 26) ^ offset


def rds_group_bits(group):
    block_b = group[1]
    names = ["A", "B", "C'" if block_b & (1 << 11) else "C", "D"]
    bits = []
    for info, name in zip(group, names):
        block = (info << 10) | rds_checkword(info, RDS_OFFSETS[name])
        bits += [(block >> position) & 1 for position in range(25, -1, -1)]
    return bits


def rds_symbols(samples, groups, enable):
    """Biphase symbol per sample, with the bit clock taken from the pilot phase."""
    if samples < 1:
        raise ValueError("the RDS encoder needs at least one sample")
    n = np.arange(samples, dtype=np.int64)
    pilot_cycles = (19 * n) // 192
    bit_index = pilot_cycles // 16
    first_half = ((pilot_cycles // 8) % 2) == 0
    bit_count = int(bit_index[-1]) + 1

    # Per bit: sent or idle, and the differential state after it
    sent = np.zeros(bit_count, dtype=bool)
    state = np.zeros(bit_count, dtype=np.int64)
    underrun = np.zeros(bit_count, dtype=bool)
    encoded = 0
    group_bits = []
    position = RDS_GROUP_BITS
    next_group = 0
    for bit in range(bit_count):
        if position < RDS_GROUP_BITS:
            data = group_bits[position]
            position += 1
        elif enable and next_group < len(groups):
            group_bits = rds_group_bits(groups[next_group])
            next_group += 1
            data = group_bits[0]
            position = 1
        else:
            state[bit] = encoded
            underrun[bit] = bool(enable)
            continue
        encoded ^= data
        sent[bit] = True
        state[bit] = encoded

    polarity = np.where(state[bit_index] == 1, 1, -1)
    sym = np.where(first_half, polarity, -polarity)
    sym = np.where(sent[bit_index], sym, 0)
    if not enable:
        sym[:] = 0
    bit_start = np.concatenate([[True], bit_index[1:] != bit_index[:-1]])
    return {"sym": sym.astype(np.int64), "bit_start": bit_start,
            "rds_underrun": bit_start & underrun[bit_index], "groups_sent": next_group}


# Audio interpolation

def interpolate(left, right, samples):
    """Polyphase 48 to 192 kHz interpolation of both sides, with the buffer's history rule."""
    taps = np.array(tables()["interp"], dtype=np.int64)
    frames = len(left)
    n = np.arange(samples, dtype=np.int64)
    newest = n // 4
    phase = n % 4
    playing = newest < frames

    padded = np.zeros((frames + 17, 2), dtype=np.int64)
    if frames:
        padded[16:16 + frames, 0] = left
        padded[16:16 + frames, 1] = right
    history = np.arange(16, dtype=np.int64)
    index = np.where(playing, newest, 0)[:, None] + 16 - history[None, :]
    weight = taps[4 * history[None, :] + phase[:, None]]
    weight = np.where(playing[:, None], weight, 0)

    result = []
    for side in (0, 1):
        acc = np.sum(weight * padded[index, side], axis=1)
        result.append(sat16((acc + (1 << 24)) >> 25))
    underrun = (phase == 0) & ~playing
    return result[0], result[1], underrun


# Multiplex and droop

def multiplex(left16, right16, sym, config):
    tone = np.array(tables()["tone"], dtype=np.int64)
    n = np.arange(len(left16), dtype=np.int64)
    pilot_phase = (19 * n) % 192

    mono = (left16 + right16) >> 1
    side = (left16 - right16) >> 1 if config.stereo else np.zeros_like(left16)
    mpx = mono + ((side * tone[(2 * pilot_phase) % 192]) >> 15)
    audio = sat16((mpx * config.audio_gain) >> 15)

    pilot = (config.pilot_level * tone[pilot_phase]) >> 15
    rds_sym = sym if config.rds_enable else np.zeros_like(sym)
    rds = (config.rds_level * (rds_sym * tone[(3 * pilot_phase) % 192])) >> 15
    return audio, pilot + rds


def droop(values):
    taps = np.array(tables()["droop"], dtype=np.int64)
    padded = np.concatenate([np.zeros(6, dtype=np.int64), values])
    acc = np.zeros(len(values), dtype=np.int64)
    for tap in range(7):
        acc += taps[tap] * padded[6 - tap:6 - tap + len(values)]
    return sat16((acc + (1 << 13)) >> 14)


# Deviation limiter

def limiter(audio_c, field_c, lookahead):
    delay = lookahead + 1
    samples = len(audio_c)
    need = np.zeros(samples, dtype=np.int64)
    target = np.zeros(samples, dtype=np.int64)
    hold = np.zeros(samples, dtype=np.int64)
    gain = np.zeros(samples, dtype=np.int64)
    out = np.zeros(samples, dtype=np.int64)
    clip = np.zeros(samples, dtype=bool)

    t_reg = 32768
    h_reg = 0
    g_reg = 32768
    for n in range(samples):
        a = abs(int(audio_c[n]))
        f = abs(int(field_c[n]))
        if a + f <= 32767:
            wanted = 32768
        else:
            wanted = ((32767 - f) * 32768) // a

        if wanted <= t_reg:
            t_reg = wanted
            h_reg = delay
        elif h_reg > 0:
            h_reg -= 1
        else:
            t_reg = min(t_reg + 8, wanted)
        g_reg = g_reg + ((t_reg - g_reg) >> 4)

        if n >= delay:
            delayed_audio = int(audio_c[n - delay])
            delayed_field = int(field_c[n - delay])
        else:
            delayed_audio = 0
            delayed_field = 0
        raw = ((delayed_audio * g_reg) >> 15) + delayed_field
        # symmetric, so the deviation stays within 74,995.9 Hz either way
        out[n] = min(max(raw, -32767), 32767)
        clip[n] = out[n] != raw
        need[n] = wanted
        target[n] = t_reg
        hold[n] = h_reg
        gain[n] = g_reg
    return {"c": out, "need": need, "T": target, "H": hold, "G": gain,
            "limiting": gain < 32768, "composite_clip": clip}


def composite(station, samples):
    """Every per-sample internal of one channel for samples 0 .. samples - 1."""
    config = station.config
    left = station.left if config.enable else []
    right = station.right if config.enable else []
    groups = station.groups if config.enable else []

    left16, right16, audio_underrun = interpolate(left, right, samples)
    rds = rds_symbols(samples, groups, config.rds_enable)
    audio, field_value = multiplex(left16, right16, rds["sym"], config)
    audio_c = droop(audio)
    field_c = droop(field_value)
    limit = limiter(audio_c, field_c, config.lookahead)
    result = {"left16": left16, "right16": right16, "audio": audio, "field": field_value,
              "audio_c": audio_c, "field_c": field_c, "audio_underrun": audio_underrun}
    result.update(rds)
    result.update(limit)
    return result


# Frequency word, ramp and phase per cycle

def period_registers(c, carrier, periods):
    """Frequency word, ramp step and phase at the start of each period 0 .. periods - 1."""
    def sample(j):
        if j < 0:
            return 0
        if j >= len(c):
            raise ValueError(f"composite sample {j} was not computed")
        return int(c[j])

    start_f = np.zeros(periods, dtype=np.int64)
    start_s = np.zeros(periods, dtype=np.int64)
    start_p = np.zeros(periods, dtype=np.int64)
    phase = 0
    for m in range(1, periods):
        older = sample(m - 3)
        newer = sample(m - 2)
        f = ((carrier << 12) + older * DEVIATION_STEP) & PHASE_MASK
        s = ((newer - older) * RAMP_STEP) >> 12
        start_f[m] = f
        start_s[m] = s
        start_p[m] = phase
        phase = (phase + 4 * f * PERIOD + 8 * s * PERIOD * (PERIOD - 1) + 6 * s * PERIOD) & PHASE_MASK
    return start_f, start_s, start_p


def frequency_at(c, carrier, cycles):
    """f, s and p at the given channel times (numpy array of t)."""
    cycles = np.asarray(cycles, dtype=np.int64)
    periods = int(cycles.max()) // PERIOD + 1 if len(cycles) else 1
    start_f, start_s, start_p = period_registers(c, carrier, periods)
    m = cycles // PERIOD
    k = cycles % PERIOD
    s = start_s[m]
    f = (start_f[m] + 4 * s * k) & PHASE_MASK
    p = (start_p[m] + ((4 * start_f[m] * k) & PHASE_MASK) + 8 * s * k * (k - 1) + 6 * s * k) & PHASE_MASK
    return f, s, p


def lane_phases(f, s, p):
    lanes = np.empty((len(p), 4), dtype=np.int64)
    for lane in range(4):
        lanes[:, lane] = (p + lane * f + s * (lane * (lane - 1) // 2)) & PHASE_MASK
    return lanes


def sine(phase, segments):
    table = tables()["sine"][segments]
    level = segments.bit_length() - 1
    width = 16 - level
    a = np.array([entry[0] for entry in table], dtype=np.int64)
    b = np.array([entry[1] for entry in table], dtype=np.int64)
    c = np.array([entry[2] for entry in table], dtype=np.int64)

    quadrant = phase >> 42
    u = (phase >> 26) & 0xFFFF
    v = np.where(quadrant & 1, u ^ 0xFFFF, u)
    segment = v >> width
    x = v & ((1 << width) - 1)
    inner = (a[segment] * x) >> width
    slope = b[segment] + inner
    y2 = (slope * x) >> 14
    magnitude = np.clip((y2 + c[segment] + 2) >> 2, 0, 32767)
    return np.where(quadrant & 2, -magnitude, magnitude)


def samples_needed(cycles):
    return cycles // PERIOD + 3


def station_sines(station, cycles, segments, comp=None):
    """sine_k(t) for t = 0 .. cycles - 1, and the composite internals used."""
    if comp is None:
        comp = composite(station, samples_needed(cycles))
    t = np.arange(cycles, dtype=np.int64)
    f, s, p = frequency_at(comp["c"], station.config.carrier, t)
    lanes = sine(lane_phases(f, s, p), segments)
    delayed = np.zeros_like(lanes)
    delayed[5:] = lanes[:-5]
    return delayed, comp


# Level, lanes and the top

def effective_level(config, backoff):
    backoff = np.asarray(backoff, dtype=np.int64)
    if not config.enable:
        return np.zeros_like(backoff)
    if not config.backoff_enable:
        return np.full_like(backoff, config.level)
    return np.maximum(config.level - backoff, 0)


def backoff_step(b, excess):
    if excess > 0:
        return min(b + (excess >> 2) + 1, 65535)
    if b > 0:
        return b - 1
    return 0


def lane_outputs(sines, configs, backoff):
    """lane_k(t) of every channel for a given back-off sequence B(t)."""
    cycles = sines.shape[1]
    delayed_b = np.zeros(cycles, dtype=np.int64)
    delayed_b[5:] = backoff[:cycles - 5]
    lanes = np.zeros_like(sines)
    for channel, config in enumerate(configs):
        level = effective_level(config, delayed_b)

        # level(0) is the reset value
        level[3] = 0
        product = sines[channel, :-3] * level[3:, None]
        lanes[channel, 3:] = (product + 32768) >> 16
    return lanes


def excess_of(total):
    return np.where(total > 32767, total - 32767, np.where(total < -32768, -32768 - total, 0))


def top_sums(lanes):
    """sum(t - 1) as used by the clip register at t, that is the lanes at t - 3, after the clamp."""
    cycles = lanes.shape[1]
    total = np.zeros((cycles, 4), dtype=np.int64)
    live = np.arange(cycles) - 3 >= ISOLATION_OPEN
    total[3:] = lanes[:, :-3].sum(axis=0)
    total[~live] = 0
    return total


def backoff_loop(sines, configs):
    """B(t) for t = 0 .. cycles, iterating only where a sum can clip."""
    cycles = sines.shape[1]
    backoff = np.zeros(cycles + 1, dtype=np.int64)
    free_lanes = lane_outputs(sines, configs, backoff[:cycles])
    free_peak = excess_of(top_sums(free_lanes)).max(axis=1)
    t = 0
    while t < cycles:
        window = backoff[max(t - 8, 0):t + 1]
        if not window.any():
            ahead = np.nonzero(free_peak[t:])[0]
            if len(ahead) == 0:
                break
            t += int(ahead[0])
            if t >= cycles:
                break

        # M(t) to M(t + 8) depend on B(t - 8) to B(t), all known here
        stop = min(t + BACKOFF_LOOP, cycles)
        span = np.arange(t, stop)
        total = np.zeros((len(span), 4), dtype=np.int64)
        live = span - 3 >= ISOLATION_OPEN
        for channel, config in enumerate(configs):
            source = span - 6
            valid = source >= 0
            b_index = np.maximum(span - 8, 0)
            level = effective_level(config, np.where(span - 8 >= 0, backoff[b_index], 0))
            level = np.where(span - 6 >= 1, level, 0)
            product = np.where(valid[:, None], sines[channel, np.maximum(source, 0)], 0) * level[:, None]
            total += (product + 32768) >> 16
        total[~live] = 0
        peak = excess_of(total).max(axis=1)
        for offset, cycle in enumerate(span):
            backoff[cycle + 1] = backoff_step(int(backoff[cycle]), int(peak[offset]))
        t = stop
    return backoff


def run_top(stations, cycles, segments, composites=None):
    """Per-cycle lanes, B and DAC words for t = 0 .. cycles - 1."""
    sines = np.zeros((4, cycles, 4), dtype=np.int64)
    given = composites
    composites = []
    for channel, station in enumerate(stations):
        comp = None if given is None else given[channel]
        sines[channel], comp = station_sines(station, cycles, segments, comp)
        composites.append(comp)
    configs = [station.config for station in stations]
    backoff = backoff_loop(sines, configs)
    lanes = lane_outputs(sines, configs, backoff[:cycles])
    total = top_sums(lanes)
    dac = sat16(total)
    excess = excess_of(total)
    valid = np.arange(cycles) >= FIRST_VALID
    return {"sines": sines, "lanes": lanes, "backoff": backoff[:cycles], "dac": dac,
            "excess": excess, "valid": valid, "composites": composites}


DAC_FORMATS = (0, 1)


def dac_words(dac, dac_format=0):
    """64-bit DAC words, lane 0 in bits 15:0, in two's complement (CTRL.DAC_FORMAT 0)
    or offset binary (1)."""
    if dac_format not in DAC_FORMATS:
        raise ValueError(f"DAC format must be one of {DAC_FORMATS}")
    words = []
    unsigned = (dac + (dac_format << 15)) & 0xFFFF
    for row in unsigned:
        words.append(int(row[0]) | (int(row[1]) << 16) | (int(row[2]) << 32) | (int(row[3]) << 48))
    return words
