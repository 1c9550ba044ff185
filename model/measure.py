#!/usr/bin/env python3
"""Accuracy figures of the constant tables and of one station's deviation after the ramp."""

import argparse
import pathlib
import sys

import numpy as np

import coefficients
import tullow_model as model

CLOCK = 138.24e6
SAMPLE_RATE = CLOCK / model.PERIOD
HZ_PER_UNIT = 4 * CLOCK / 2.0 ** 44
FULL_DEVIATION = 75000.0

# Deviation is sampled 16 times a period, exactly on the linear ramp
STEP = model.PERIOD // 16
WINDOW_MS = 40
SETTLE_SAMPLES = 600
TONE_HZ = 1000.0


def response_db(taps, frequency):
    omega = 2.0 * np.pi * np.asarray(frequency) / SAMPLE_RATE
    value = np.exp(-1j * np.outer(omega, np.arange(len(taps)))) @ np.asarray(taps, dtype=np.float64)
    return 20.0 * np.log10(np.maximum(np.abs(value), 1e-12))


def interp_figures(table):
    taps = np.array(table["interp"]) / 2.0 ** coefficients.INTERP_FRACTION / 4.0
    frequency = np.arange(0.0, SAMPLE_RATE / 2.0, 10.0)
    gain = response_db(taps, frequency)
    passband = gain[frequency <= 15000.0]
    return {
        "passband_low": passband.min(),
        "passband_high": passband.max(),
        "at_19k": gain[frequency == 19000.0][0],
        "band_19k_24k": gain[(frequency >= 19000.0) & (frequency < 24000.0)].max(),
        "above_24k": gain[frequency >= 24000.0].max(),
    }


def droop_figures(table):
    taps = np.array(table["droop"]) / 2.0 ** coefficients.DROOP_FRACTION
    frequency = np.arange(0.0, 57000.0 + 1.0, 10.0)
    hold = 20.0 * np.log10(np.sinc(frequency / SAMPLE_RATE) ** 2)
    total = response_db(taps, frequency) + hold
    pick = {value: np.searchsorted(frequency, value) for value in (19000.0, 38000.0, 57000.0)}
    return {
        "low": total.min(),
        "high": total.max(),
        "hold": {key: hold[index] for key, index in pick.items()},
        "compensated": {key: total[index] for key, index in pick.items()},
    }


def measurement_station(samples):
    frames = samples // 4 + 8
    i = np.arange(frames)
    left = np.round(0.5 * 8388607 * np.sin(2 * np.pi * TONE_HZ * i / 48000.0)).astype(np.int64)
    groups = [[0x1234 + k, 0x0400 + k, 0xABCD, 0x5678 + k] for k in range(8)]
    config = model.StationConfig(carrier=763108770, level=40000, audio_gain=32768,
                                 pilot_level=2949, rds_level=983, enable=1, stereo=1,
                                 rds_enable=1, backoff_enable=1, lookahead=255)
    return model.Station(config, list(left), [0] * frames, groups)


def amplitude(signal, rate, frequency):
    t = np.arange(len(signal)) / rate
    return 2.0 * np.mean(signal * np.exp(-2j * np.pi * frequency * t))


def band_mean_square(signal, rate, low, high):
    spectrum = np.fft.rfft(signal)
    frequency = np.fft.rfftfreq(len(signal), 1.0 / rate)
    band = (frequency >= low) & (frequency <= high)
    return 2.0 * np.sum(np.abs(spectrum[band]) ** 2) / len(signal) ** 2


def deviation_figures():
    window = int(WINDOW_MS * SAMPLE_RATE / 1000)
    samples = SETTLE_SAMPLES + window + 8
    station = measurement_station(samples)
    comp = model.composite(station, samples)
    if comp["G"].min() < 32768:
        raise RuntimeError("the limiter acted during the measurement, so the chain is not linear")

    # Deviation in Hz on the ramp, at 16 points a period
    start = SETTLE_SAMPLES * model.PERIOD
    cycles = start + np.arange(0, window * model.PERIOD, STEP)
    f, _, _ = model.frequency_at(comp["c"], station.config.carrier, cycles)
    offset = (f - (station.config.carrier << 12)) & model.PHASE_MASK
    offset = np.where(offset >= 1 << 43, offset - (1 << 44), offset)
    deviation = offset * HZ_PER_UNIT
    rate = SAMPLE_RATE * model.PERIOD / STEP

    # Pilot, then stereo decoding locked to it
    pilot = amplitude(deviation, rate, 19000.0)
    t = np.arange(len(deviation)) / rate
    pilot_phase = 2 * np.pi * 19000.0 * t + np.angle(pilot) + np.pi / 2
    mono = amplitude(deviation, rate, TONE_HZ)
    side = amplitude(2.0 * deviation * np.sin(2 * pilot_phase), rate, TONE_HZ)
    left = abs(mono + side)
    right = abs(mono - side)

    # RDS band against the same band of the ideal field, aligned by the chain delay
    composite_unit = model.DEVIATION_STEP * HZ_PER_UNIT
    delay = 3 + station.config.lookahead + 1 + 3
    tone = np.array(model.tables()["tone"], dtype=np.int64)
    n = np.arange(SETTLE_SAMPLES - delay, SETTLE_SAMPLES - delay + window)
    ideal = (station.config.rds_level * (comp["sym"][n] * tone[(3 * ((19 * n) % 192)) % 192])) >> 15
    measured = band_mean_square(deviation, rate, 50000.0, 64000.0)
    reference = band_mean_square(ideal * composite_unit, SAMPLE_RATE, 50000.0, 64000.0)
    rds_gain = 10.0 * np.log10(measured / reference)
    return {
        "pilot_hz": abs(pilot),
        "pilot_nominal_hz": station.config.pilot_level * composite_unit,
        "rds_nominal_hz": station.config.rds_level * composite_unit,
        "rds_gain_db": rds_gain,
        "left_hz": left,
        "separation_db": 20.0 * np.log10(left / right),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="figures file")
    args = parser.parse_args()

    table = model.tables()
    lines = ["Sine lanes, over all 65,536 values of v", "",
             "S    max error (LSB)   RMS error (LSB)"]
    for segments in model.SEGMENT_CHOICES:
        worst, rms = coefficients.sine_error(table["sine"][segments], segments)
        lines.append(f"{segments:<4d} {worst:<17.3f} {rms:.3f}")

    interp = interp_figures(table)
    lines += ["", "Interpolation lowpass (gain 4 removed)", "",
              f"passband to 15 kHz       {interp['passband_low']:+.3f} to {interp['passband_high']:+.3f} dB",
              f"at 19 kHz                {interp['at_19k']:.1f} dB",
              f"19 to 24 kHz, worst      {interp['band_19k_24k']:.1f} dB",
              f"from 24 kHz, worst       {interp['above_24k']:.1f} dB"]

    droop = droop_figures(table)
    lines += ["", "Droop FIR with the first-order hold", "",
              "frequency   hold alone   compensated"]
    for key in sorted(droop["hold"]):
        lines.append(f"{key / 1000:.0f} kHz      {droop['hold'][key]:+.3f} dB    "
                     f"{droop['compensated'][key]:+.4f} dB")
    lines.append(f"0 to 57 kHz: {droop['low']:+.4f} to {droop['high']:+.4f} dB")

    dev = deviation_figures()
    lines += ["", f"One station after the ramp, {WINDOW_MS} ms, left 1 kHz at half scale, right silent", "",
              f"pilot                    {dev['pilot_hz'] / 1000:.3f} kHz ({100 * dev['pilot_hz'] / FULL_DEVIATION:.2f}%), "
              f"nominal {dev['pilot_nominal_hz'] / 1000:.3f} kHz",
              f"RDS band gain            {dev['rds_gain_db']:+.3f} dB on nominal "
              f"{dev['rds_nominal_hz'] / 1000:.3f} kHz ({100 * dev['rds_nominal_hz'] / FULL_DEVIATION:.2f}%)",
              f"left output              {dev['left_hz'] / 1000:.3f} kHz",
              f"stereo separation        {dev['separation_db']:.1f} dB"]

    text = "\n".join(lines) + "\n"
    print(text, end="")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
