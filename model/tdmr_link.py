#!/usr/bin/env python3
"""Symbol-rate model of the carrier loop, lock detector, bin 0 correlator, frame sync and sync timeout, for choosing bench settings."""

import argparse
import math

import numpy as np

SAMPLES = 8
ROLL_OFF = 0.35


def rrc(t):
    """Root-raised-cosine pulse at t symbols, peak 1."""
    beta = ROLL_OFF
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    for index, x in np.ndenumerate(t):
        if abs(x) < 1e-9:
            value = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(x) - 1.0 / (4.0 * beta)) < 1e-9:
            value = (beta / math.sqrt(2.0)) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                                               + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            value = (math.sin(math.pi * x * (1.0 - beta)) + 4.0 * beta * x * math.cos(math.pi * x * (1.0 + beta))) \
                / (math.pi * x * (1.0 - (4.0 * beta * x) ** 2))
        out[index] = value
    return out / (1.0 - beta + 4.0 * beta / math.pi)


def lowpass(cutoff, taps):
    """Windowed-sinc lowpass, cutoff in cycles per sample, unit gain at DC."""
    n = np.arange(taps) - (taps - 1) / 2.0
    h = 2.0 * cutoff * np.sinc(2.0 * cutoff * n) * np.hamming(taps)
    return h / h.sum()


def channel(bits, es_n0_db, offset, phase, amplitude, rail, rng):
    """Received on-time symbols after an ideal matched filter, scaled to rail LSB per symbol rail."""
    symbols = (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
    count = len(symbols)
    upsampled = np.zeros(count * SAMPLES, dtype=complex)
    upsampled[::SAMPLES] = symbols
    transmit = rrc(np.arange(-4 * SAMPLES, 4 * SAMPLES + 1) / SAMPLES)
    wave = amplitude * np.convolve(upsampled, transmit)
    k = np.arange(len(wave))
    turn = offset * k / SAMPLES + phase / 360.0
    wave = wave * np.exp(2j * math.pi * turn)
    energy = np.sum(transmit ** 2)
    sigma = amplitude * math.sqrt(energy / 10 ** (es_n0_db / 10.0))
    shaping = lowpass(0.09375, 33)
    white = rng.standard_normal(len(wave) + 32) + 1j * rng.standard_normal(len(wave) + 32)
    noise = sigma * np.convolve(white, shaping, mode="valid")[: len(wave)]
    adc = wave + noise
    adc = np.clip(np.round(adc.real), -512, 511) + 1j * np.clip(np.round(adc.imag), -512, 511)
    receive = rrc(np.arange(-24, 24) / SAMPLES)
    filtered = np.convolve(adc, receive)
    delay = 4 * SAMPLES + 24
    samples = filtered[delay: delay + count * SAMPLES: SAMPLES][:count]
    gain = rail / (amplitude * np.sum(receive * receive))
    out = samples * gain
    return np.clip(np.round(out.real), -512, 511).astype(int), np.clip(np.round(out.imag), -512, 511).astype(int), clip_share(adc)


def clip_share(adc):
    return float(np.mean((np.abs(adc.real) >= 511) | (np.abs(adc.imag) >= 511)))


def sine_table():
    index = np.arange(1024)
    return np.round(511 * np.cos(2 * math.pi * index / 1024)).astype(int), np.round(511 * np.sin(2 * math.pi * index / 1024)).astype(int)


COS, SIN = sine_table()


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def carrier(rail_i, rail_q, seed_frequency, gains, lock_window, lock_on, lock_off):
    """The specification's loop: derotate, detect, filter, advance, with the acquisition gains
    until lock and the tracking gains while locked. Returns outputs, window shares and lock flags."""
    kp, ki, track_kp, track_ki = gains
    integral = seed_frequency << 4
    frequency = seed_frequency
    phase = 0
    size = 1 << lock_window
    locked = False
    hits = 0
    out_i = np.zeros(len(rail_i), dtype=int)
    out_q = np.zeros(len(rail_i), dtype=int)
    within = np.zeros(len(rail_i), dtype=bool)
    flags = np.zeros(len(rail_i), dtype=bool)
    for n in range(len(rail_i)):
        index = (phase >> 10) & 1023
        c, s = COS[index], SIN[index]
        i_value = (int(rail_i[n]) * c + int(rail_q[n]) * s) >> 9
        q_value = (int(rail_q[n]) * c - int(rail_i[n]) * s) >> 9
        error = (q_value if i_value >= 0 else -q_value) - (i_value if q_value >= 0 else -i_value)
        within[n] = abs(error) < ((abs(i_value) + abs(q_value)) >> 2)
        flags[n] = locked
        gain_p, gain_i = (track_kp, track_ki) if locked else (kp, ki)
        integral = wrap(integral + (error << gain_i), 24)
        frequency = wrap((integral >> 4) + (error << gain_p), 20)
        phase = (phase + frequency) & 0xFFFFF
        out_i[n], out_q[n] = i_value, q_value
        hits += int(within[n])
        if n % size == size - 1:
            if not locked and hits >= lock_on * size // 64:
                locked = True
            elif locked and hits < lock_off * size // 64:
                locked = False
            hits = 0
    windows = len(rail_i) // size
    share = within[: windows * size].reshape(windows, size).mean(axis=1)
    return out_i, out_q, share, flags


def metric(out_i, out_q, preamble):
    """Bin 0 metric M at every symbol, from 4-bit rails."""
    quant_i = np.clip(out_i >> 5, -8, 7)
    quant_q = np.clip(out_q >> 5, -8, 7)
    p_i = 1 - 2 * preamble[:, 0]
    p_q = 1 - 2 * preamble[:, 1]
    length = len(preamble)
    real = np.correlate(quant_i, p_i, mode="valid") + np.correlate(quant_q, p_q, mode="valid")
    imag = np.correlate(quant_q, p_i, mode="valid") - np.correlate(quant_i, p_q, mode="valid")
    full = np.zeros(len(out_i), dtype=int)
    full[length - 1:] = np.abs(real) + np.abs(imag)
    return full, real, imag


def quadrant(c):
    if abs(c.real) >= abs(c.imag):
        return 0 if c.real >= 0 else 2
    return 1 if c.imag >= 0 else 3


def frame_sync(full, real, imag, locked, args, frame):
    """Frame sync and the sync timeout as the specification states them.

    Returns the symbol of each confirmation, the quadrant taken for each frame that starts in
    sync, and the symbols at which the search would restart for want of sync."""
    window = min(args.sync_window, 2032, frame - 1)
    miss_bound = max(args.miss_limit, 1)
    state = "hunt"
    confirmations = []
    quadrants = {}
    restarts = []
    unsynced = 0
    best = 0
    count = 0
    position = 0
    misses = 0
    candidate_quadrant = 0
    for n in range(len(full)):
        c = complex(real[n - args.preamble + 1], imag[n - args.preamble + 1]) if n >= args.preamble - 1 else 0j
        if not locked[n]:
            state = "hunt"
        elif state == "hunt" and full[n] >= args.sync_threshold or state == "candidate" and full[n] > best:
            state = "candidate"
            best = full[n]
            candidate_quadrant = quadrant(c)
            count = 0
            position = 0
        elif state == "candidate":
            count += 1
            position += 1
            if count >= window:
                state = "synced"
                confirmations.append(n)
                quadrants[n - position] = candidate_quadrant
        elif state == "synced":
            position = 0 if position == frame - 1 else position + 1
            if position == 0:
                if full[n] >= args.sync_threshold:
                    quadrants[n] = quadrant(c)
                    misses = 0
                else:
                    misses += 1
                    if misses >= miss_bound:
                        state = "hunt"
                        misses = 0
        unsynced = 0 if state == "synced" else unsynced + 1
        if args.sync_timeout and unsynced >= args.sync_timeout:
            restarts.append(n)
            unsynced = 0
    return confirmations, quadrants, restarts


def study(args):
    if args.rail is None:
        args.rail = 0.625 * args.amplitude
    rng = np.random.default_rng(args.seed)
    # A PREAMBLE_LENGTH above 96 acts as 96
    args.preamble = min(args.preamble, 96)
    preamble = rng.integers(0, 2, size=(args.preamble, 2))
    frame = args.preamble + 96 * args.slot
    frames = args.frames
    bits = rng.integers(0, 2, size=(frames * frame, 2))
    for f in range(frames):
        bits[f * frame: f * frame + args.preamble] = preamble
    rail_i, rail_q, clipped = channel(bits, args.es_n0, args.offset, args.phase, args.amplitude, args.rail, rng)
    step = args.bin_step / 2 ** 20
    best = int(round(args.offset / step)) if step else 0
    seed = int(round((args.offset if args.exact else best * step) * 2 ** 20))
    gains = (args.kp, args.ki, args.track_kp, args.track_ki)
    out_i, out_q, share, locked = carrier(rail_i, rail_q, seed, gains, args.lock_window, args.lock_on, args.lock_off)
    full, real, imag = metric(out_i, out_q, preamble)
    settle = 4 * frame // 2
    decided = np.stack([out_i < 0, out_q < 0], axis=1).astype(int)
    # Resolve the rotation from the correlation phase at the peaks
    peaks = np.arange(args.preamble - 1, len(full), frame)
    peaks = peaks[peaks >= settle]
    quadrants = []
    errors = 0
    counted = 0
    for peak in peaks:
        c = complex(real[peak - args.preamble + 1], imag[peak - args.preamble + 1])
        q = 0 if abs(c.real) >= abs(c.imag) and c.real >= 0 else 1 if abs(c.imag) > abs(c.real) and c.imag >= 0 else 2 if abs(c.real) >= abs(c.imag) else 3
        quadrants.append(q)
        span = slice(peak + 1, min(peak + 1 + 96 * args.slot, len(full)))
        z = (out_i[span] + 1j * out_q[span]) * (1j ** (-q))
        hard = np.stack([z.real < 0, z.imag < 0], axis=1).astype(int)
        errors += int(np.sum(hard != bits[span]))
        counted += hard.size
    data = np.ones(len(full), dtype=bool)
    for peak in np.arange(args.preamble - 1, len(full), frame):
        data[max(0, peak - 2 * args.preamble): peak + 1] = False
    data[:settle] = False
    rails = np.abs(out_i[settle:]).mean(), np.abs(out_q[settle:]).mean()
    print(f"frame {frame} symbols, ADC clipped {clipped:.4f}, mean |rail| {rails[0]:.1f} {rails[1]:.1f}")
    print(f"lock share: first windows {np.round(share[:4], 3)}, settled mean {share[len(share) // 2:].mean():.3f} min {share[len(share) // 2:].min():.3f}")
    print(f"peak M at the preambles: {[int(full[p]) for p in peaks[:8]]}")
    print(f"largest M away from the preambles: {int(full[data].max())}, 99.99% {np.percentile(full[data], 99.99):.0f}")
    confirmations, frame_quadrants, restarts = frame_sync(full, real, imag, locked, args, frame)
    print(f"sync confirmed at symbols {confirmations[:4]}, quadrants by preamble {list(frame_quadrants.items())[:6]}")
    print(f"search restarts for want of sync at symbols {restarts[:4]}")
    changes = sum(1 for a, b in zip(quadrants, quadrants[1:]) if a != b)
    print(f"quadrants {quadrants[:8]}, {changes} changes between preambles, "
          f"hard-decision errors {errors}/{counted} = {errors / max(counted, 1):.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--es-n0", type=float, default=30.0)
    parser.add_argument("--offset", type=float, default=0.0, help="carrier offset in turns per symbol")
    parser.add_argument("--phase", type=float, default=20.0)
    parser.add_argument("--amplitude", type=float, default=200.0)
    parser.add_argument("--rail", type=float, default=None, help="on-time rail, 0.625 of the amplitude by default")
    parser.add_argument("--preamble", type=int, default=16)
    parser.add_argument("--slot", type=int, default=5)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--bin-step", type=lambda text: int(text, 0), default=0x4000)
    parser.add_argument("--exact", action="store_true", help="seed the loop with the true offset")
    parser.add_argument("--kp", type=int, default=6)
    parser.add_argument("--ki", type=int, default=2)
    parser.add_argument("--track-kp", type=int, default=4)
    parser.add_argument("--track-ki", type=int, default=0)
    parser.add_argument("--lock-window", type=int, default=10)
    parser.add_argument("--lock-on", type=int, default=24)
    parser.add_argument("--lock-off", type=int, default=21)
    parser.add_argument("--sync-threshold", type=int, default=448)
    parser.add_argument("--sync-window", type=int, default=256)
    parser.add_argument("--miss-limit", type=int, default=3)
    parser.add_argument("--sync-timeout", type=int, default=524288, help="symbols out of sync before a restart, 0 = never")
    parser.add_argument("--seed", type=int, default=1)
    study(parser.parse_args())


if __name__ == "__main__":
    main()
