#!/usr/bin/env python3
"""Writes the testbench stimulus under tests/cases/.

Each case is one period of the lane pair stream and of the transmit symbols,
which the testbench repeats. Run from anywhere; the output is deterministic.
Case names on the command line limit the run to those cases.
"""
import pathlib
import sys

import numpy as np

POINTS = np.array([28 + 28j, -28 + 28j, -28 - 28j, 28 - 28j, 104 + 28j, 76 + 76j, 28 + 104j, -28 + 104j,
                   -76 + 76j, -104 + 28j, -104 - 28j, -76 - 76j, -28 - 104j, 28 - 104j, 76 - 76j, 104 - 28j])

PAIRS = 8192
MARKER_PERIOD = 1024
SYMBOLS = PAIRS // 2
FULL_SCALE = 2047

# The base far end at the lowest operating Es/N0, as the slicer sees it. The equalizer starts from its
# centre tap, which takes one lane sample of each symbol, so Es is the symbol energy on that sample
# against complex noise of 2 noise^2 on every lane sample.
BASE_ECHO = [0.5 + 0.2j, 3.0 - 1.2j, 1.1 + 0.5j, -0.8 + 0.3j, 0.3 - 0.2j]
BASE_FAR = [4.0 + 0.0j, 4.0 + 0.0j, 0.4 - 0.2j, 0.2 + 0.1j]
LOW_ESN0_DB = 9.0
LOW_NOISE = float(np.sqrt(np.mean(np.abs(POINTS) ** 2) * np.abs(BASE_FAR[0]) ** 2
                          / (2.0 * 10.0 ** (LOW_ESN0_DB / 10.0))))
# far-end delay in lane samples against the symbol index, out past the equalizer's span and back
WALK = [(0, 0.0), (1024, 0.0), (1280, 4.5), (2560, 4.5), (2816, 0.0), (SYMBOLS, 0.0)]

# echo and far-end channels at half-symbol spacing, in lane LSB per constellation unit
CASES = {
    "base": dict(seed=11, echo_delay=100, noise=3.0,
                 echo=[0.5 + 0.2j, 3.0 - 1.2j, 1.1 + 0.5j, -0.8 + 0.3j, 0.3 - 0.2j],
                 far=[4.0 + 0.0j, 4.0 + 0.0j, 0.4 - 0.2j, 0.2 + 0.1j]),
    "alt": dict(seed=23, echo_delay=60, noise=4.0,
                echo=[-0.7 + 1.0j, -1.6 + 2.6j, 0.5 + 1.8j, 0.4 - 0.5j, 0.0 + 0.2j],
                far=[3.6 + 1.2j, 3.6 + 1.2j, -0.3 + 0.3j, 0.0 + 0.2j]),
    # an echo beyond the replica's range. The inner ring alone keeps it inside the lane full
    # scale, while the matching tap needs 512 x 66 = 33,792 against a limit of 32,767.
    "sat": dict(seed=37, echo_delay=80, noise=2.0, symbols=4, lead=2,
                echo=[66j, 66j],
                far=[1.2 + 0.0j, 1.2 + 0.0j, 0.0j, 0.0j]),
    # the same echo 12% beyond the limit (512 x 72 = 36,864) with no far end, so that the two taps
    # reach their limit within about 400 symbols and stay there
    "limit": dict(seed=41, echo_delay=80, noise=1.0, symbols=4, lead=2,
                  echo=[72j, 72j],
                  far=[0.0j, 0.0j, 0.0j, 0.0j]),
    # the base channels with the far-end symbol phase swept by 0.1 and by 0.15 lane samples either way
    "wander": dict(seed=53, echo_delay=100, noise=3.0,
                   echo=[0.5 + 0.2j, 3.0 - 1.2j, 1.1 + 0.5j, -0.8 + 0.3j, 0.3 - 0.2j],
                   far=[4.0 + 0.0j, 4.0 + 0.0j, 0.4 - 0.2j, 0.2 + 0.1j], wander=0.1),
    "wander_wide": dict(seed=53, echo_delay=100, noise=3.0,
                        echo=[0.5 + 0.2j, 3.0 - 1.2j, 1.1 + 0.5j, -0.8 + 0.3j, 0.3 - 0.2j],
                        far=[4.0 + 0.0j, 4.0 + 0.0j, 0.4 - 0.2j, 0.2 + 0.1j], wander=0.15),
    # The lowest Es/N0 with the base channels. The three share the transmit symbols, the echo and the noise,
    # and the echo is rounded on its own and written out, so that the own-carrier residual can be found.
    "lock9": dict(seed=61, echo_delay=100, noise=LOW_NOISE, echo=BASE_ECHO, far=BASE_FAR, split=True),
    "quiet9": dict(seed=61, echo_delay=100, noise=LOW_NOISE, echo=BASE_ECHO, far=[0.0j] * 4, split=True),
    "walk9": dict(seed=61, echo_delay=100, noise=LOW_NOISE, echo=BASE_ECHO, far=BASE_FAR, split=True, walk=WALK),
}


def chan_est_word(tap):
    # the remodulator computes (CHAN_EST b) >>> 5 against e = 2 x, so one lane LSB per point unit is 64
    value = 64 * tap
    real = int(round(value.real)) & 0xFFF
    imag = int(round(value.imag)) & 0xFFF
    return (real << 16) | imag


def lanczos(t, lobes=3):
    return np.where(np.abs(t) < lobes, np.sinc(t) * np.sinc(t / lobes), 0.0)


def make_case(name, seed, echo_delay, noise, echo, far, symbols=16, lead=4, wander=0.0, walk=None, split=False):
    rng = np.random.default_rng(seed)
    tx = rng.integers(0, symbols, SYMBOLS)
    far_symbols = rng.integers(0, 16, SYMBOLS)

    # transmit symbol j and lane pair 2j leave the testbench together, so the
    # echo of symbol j sits at pair 2 (j + echo_delay) onwards
    upsampled = np.zeros(PAIRS, complex)
    upsampled[0::2] = POINTS[tx]
    signal = np.zeros(PAIRS, complex)
    for lag, tap in enumerate(echo):
        signal += tap * np.roll(upsampled, 2 * echo_delay + lag)

    if split:
        echo_lanes = np.rint(signal.real).astype(int), np.rint(signal.imag).astype(int)
        signal = np.zeros(PAIRS, complex)

    # A wandering far end sends symbol j delayed by wander x tri(j) pairs, where tri runs from -1 to 1
    # and back once over the case. The channel is interpolated between its taps for the fraction.
    if wander or walk:
        if walk:
            delay = np.interp(np.arange(SYMBOLS), *zip(*walk))
        else:
            phase = np.arange(SYMBOLS) / SYMBOLS
            delay = wander * (1.0 - 4.0 * np.abs(phase - 0.5))
        offsets = np.arange(-4, 4 + len(far))
        for j, point in enumerate(POINTS[far_symbols]):
            centre = 2 * j + int(np.floor(delay[j]))
            fraction = delay[j] - np.floor(delay[j])
            response = sum(tap * lanczos(offsets - lag - fraction) for lag, tap in enumerate(far))
            signal[(centre + offsets) % PAIRS] += point * response
    else:
        far_upsampled = np.zeros(PAIRS, complex)
        far_upsampled[0::2] = POINTS[far_symbols]
        for lag, tap in enumerate(far):
            signal += tap * np.roll(far_upsampled, lag)

    signal += noise * (rng.standard_normal(PAIRS) + 1j * rng.standard_normal(PAIRS))
    lane_i = np.rint(signal.real).astype(int)
    lane_q = np.rint(signal.imag).astype(int)
    if split:
        lane_i += echo_lanes[0]
        lane_q += echo_lanes[1]
    peak = max(np.abs(lane_i).max(), np.abs(lane_q).max())
    if peak > FULL_SCALE:
        raise SystemExit(f"{name}: peak {peak} clips")

    # the replica spans symbols m - P + 1 .. m of the reference against y(m), which
    # holds the echo of symbols about m - echo_delay - 2 .. m - echo_delay + 1
    # once start latency is counted, so the delay is set 4 short of the echo. A lead of 2
    # puts a one-symbol echo on tap pair 1.
    ref_delay = echo_delay - lead

    # far-end taps 0 and 1 fall on the current symbol and 2 and 3 on the previous
    # one when x[0] is the second half of a symbol; the other phase loses them
    chan_est = [chan_est_word(tap) for tap in far]

    out = pathlib.Path(__file__).resolve().parent / "cases"
    out.mkdir(exist_ok=True)
    with open(out / f"{name}_pairs.hex", "w") as f:
        f.write("// generated by tests/gen_cases.py\n")
        for i, q in zip(lane_i, lane_q):
            f.write(f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}\n")
    with open(out / f"{name}_tx.hex", "w") as f:
        f.write("// generated by tests/gen_cases.py\n")
        for s in tx:
            f.write(f"{s:x}\n")
    with open(out / f"{name}_param.hex", "w") as f:
        f.write("// generated by tests/gen_cases.py\n")
        for word in [PAIRS, MARKER_PERIOD, ref_delay, *chan_est, echo_delay]:
            f.write(f"{word:08x}\n")
    if split:
        with open(out / f"{name}_echo.hex", "w") as f:
            f.write("// generated by tests/gen_cases.py\n")
            for i, q in zip(*echo_lanes):
                f.write(f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}\n")
    if wander or walk:
        with open(out / f"{name}_far.hex", "w") as f:
            f.write("// generated by tests/gen_cases.py\n")
            for s in far_symbols:
                f.write(f"{s:x}\n")
    print(f"{name}: peak {peak}, REF_DELAY {ref_delay}")


for case_name in sys.argv[1:] or CASES:
    if case_name not in CASES:
        raise SystemExit(f"no case {case_name}")
    make_case(case_name, **CASES[case_name])
