#!/usr/bin/env python3
"""Writes one long 9 dB lane stream for the lock monitor measurement.

The channels, noise and scaling follow the lock9 case of tests/gen_cases.py. The stream is not
periodic, so the noise of a long run is independent throughout.
"""
import argparse
import pathlib

import numpy as np

POINTS = np.array([28 + 28j, -28 + 28j, -28 - 28j, 28 - 28j, 104 + 28j, 76 + 76j, 28 + 104j, -28 + 104j,
                   -76 + 76j, -104 + 28j, -104 - 28j, -76 - 76j, -28 - 104j, 28 - 104j, 76 - 76j, 104 - 28j])
ECHO = [0.5 + 0.2j, 3.0 - 1.2j, 1.1 + 0.5j, -0.8 + 0.3j, 0.3 - 0.2j]
FAR = [4.0 + 0.0j, 4.0 + 0.0j, 0.4 - 0.2j, 0.2 + 0.1j]
ECHO_DELAY = 100
FULL_SCALE = 2047


def noise_for(esn0_db):
    return float(np.sqrt(np.mean(np.abs(POINTS) ** 2) * np.abs(FAR[0]) ** 2 / (2.0 * 10.0 ** (esn0_db / 10.0))))


def lanczos(t, lobes=3):
    return np.where(np.abs(t) < lobes, np.sinc(t) * np.sinc(t / lobes), 0.0)


def far_delay(symbols, wander, wander_period, walk_to, walk_from, walk_ramp):
    index = np.arange(symbols)
    phase = (index % wander_period) / wander_period
    delay = wander * (1.0 - 4.0 * np.abs(phase - 0.5))
    if walk_to:
        delay = delay + np.interp(index, [walk_from, walk_from + walk_ramp], [0.0, walk_to])
    return delay


def far_signal(far_symbols, delay, pairs):
    signal = np.zeros(pairs, complex)
    offsets = np.arange(-4, 4 + len(FAR))
    whole = np.floor(delay).astype(int)
    fraction = delay - whole

    # one response per distinct fraction, since the wander moves it slowly
    cache = {}
    for j, point in enumerate(POINTS[far_symbols]):
        key = round(float(fraction[j]), 6)
        if key not in cache:
            cache[key] = sum(tap * lanczos(offsets - lag - key) for lag, tap in enumerate(FAR))
        signal[(2 * j + whole[j] + offsets) % pairs] += point * cache[key]
    return signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--symbols", type=int, default=1 << 17)
    parser.add_argument("--esn0", type=float, default=9.0)
    parser.add_argument("--wander", type=float, default=0.0, help="peak symbol phase offset, lane samples")
    parser.add_argument("--wander-period", type=int, default=4096)
    parser.add_argument("--walk-to", type=float, default=0.0, help="held far-end delay, lane samples")
    parser.add_argument("--walk-from", type=int, default=4096)
    parser.add_argument("--walk-ramp", type=int, default=256)
    parser.add_argument("--carrier-off-from", type=int, default=-1)
    args = parser.parse_args()

    symbols = args.symbols
    pairs = 2 * symbols
    rng = np.random.default_rng(args.seed)
    tx = rng.integers(0, 16, symbols)
    far_symbols = rng.integers(0, 16, symbols)

    upsampled = np.zeros(pairs, complex)
    upsampled[0::2] = POINTS[tx]
    echo = np.zeros(pairs, complex)
    for lag, tap in enumerate(ECHO):
        echo += tap * np.roll(upsampled, 2 * ECHO_DELAY + lag)
    echo_i = np.rint(echo.real).astype(int)
    echo_q = np.rint(echo.imag).astype(int)

    delay = far_delay(symbols, args.wander, args.wander_period, args.walk_to, args.walk_from, args.walk_ramp)
    if args.wander or args.walk_to:
        signal = far_signal(far_symbols, delay, pairs)
    else:
        far_upsampled = np.zeros(pairs, complex)
        far_upsampled[0::2] = POINTS[far_symbols]
        signal = sum(tap * np.roll(far_upsampled, lag) for lag, tap in enumerate(FAR))
    if args.carrier_off_from >= 0:
        signal[2 * args.carrier_off_from:] = 0.0

    noise = noise_for(args.esn0)
    signal = signal + noise * (rng.standard_normal(pairs) + 1j * rng.standard_normal(pairs))
    lane_i = np.rint(signal.real).astype(int) + echo_i
    lane_q = np.rint(signal.imag).astype(int) + echo_q
    peak = max(np.abs(lane_i).max(), np.abs(lane_q).max())
    if peak > FULL_SCALE:
        raise SystemExit(f"peak {peak} clips")

    args.out.mkdir(parents=True, exist_ok=True)
    np.savetxt(args.out / "pairs.hex", (lane_i & 0xFFF) << 12 | (lane_q & 0xFFF), fmt="%06x")
    np.savetxt(args.out / "echo.hex", (echo_i & 0xFFF) << 12 | (echo_q & 0xFFF), fmt="%06x")
    np.savetxt(args.out / "tx.hex", tx, fmt="%x")
    np.savetxt(args.out / "far.hex", far_symbols, fmt="%x")
    chan = [(int(round(64 * t.real)) & 0xFFF) << 16 | (int(round(64 * t.imag)) & 0xFFF) for t in FAR]
    np.savetxt(args.out / "chan.hex", chan, fmt="%08x")
    print(f"{args.out}: {symbols} symbols, noise {noise:.1f}, peak {peak}")


if __name__ == "__main__":
    main()
