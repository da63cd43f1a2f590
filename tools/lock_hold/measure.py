#!/usr/bin/env python3
"""Runs the reference model on long 9 dB streams and writes the lock monitor's measured inputs.

The output is read by lock_hold.py. Every run uses the model alone, with the gains at reset and
LOCK_EN clear for the hold runs, so the monitor does not act on the canceller.
"""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import tempfile

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
SPAN = 256
HOLD_FROM = 1024
HOLD_DECISIONS = 32768
WALK_FROM = 4096
WALK_RAMP = 256
WALK_SYMBOLS = 8192
OFF_FROM = 4096
HALVES = (1001, 1000)
HOLD_WANDER = (0.0, 0.1, 0.15)
HOLD_SEEDS = {0.0: range(101, 109), 0.1: range(101, 117), 0.15: range(101, 109)}
WALK_DELAYS = (4.3, 4.35, 4.4, 4.45, 4.5, 4.55, 4.6, 4.65, 4.7, 5.3, 5.35, 5.4, 5.45, 5.5, 5.55, 5.6, 5.65, 5.7,
               6.45, 6.5, 6.55, 7.45, 7.5, 7.55)
WALK_SEEDS = range(201, 209)
OFF_SEEDS = range(301, 305)
START_SEEDS = range(401, 405)
START_DELAYS = (0.5, 4.5)


def make_stream(directory, seed, symbols, **options):
    command = [sys.executable, str(HERE / "make_stream.py"), str(directory), "--seed", str(seed),
               "--symbols", str(symbols)]
    for key, value in options.items():
        command += ["--" + key.replace("_", "-"), str(value)]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def run_model(bench, directory, symbols, p0, made, lock_en=0):
    result = subprocess.run([bench, f"+stream={directory}", f"+pairs={2 * symbols}", f"+p0={p0}",
                             f"+made={made}", f"+lock_en={lock_en}"],
                            check=True, capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines() if line and line[0].isdigit()]
    table = np.array(rows, dtype=np.int64)
    if table.shape != (made, 5):
        raise SystemExit(f"{directory} p0 {p0}: {table.shape[0]} decisions of {made}")
    return table


def transitions(locked, start, to):
    for n in range(max(start, 1), len(locked)):
        if locked[n - 1] != to and locked[n] == to:
            return n
    return -1


def hold_job(bench, scratch, seed, wander):
    symbols = HOLD_FROM + HOLD_DECISIONS + 1024
    directory = scratch / f"hold_{seed}_{wander}"
    make_stream(directory, seed, symbols, wander=wander)
    lines = []
    for p0 in HALVES:
        table = run_model(bench, directory, symbols, p0, HOLD_FROM + HOLD_DECISIONS)
        held = table[HOLD_FROM:]
        outer = (held[:, 0] >= 4).astype(int)
        counts = outer.reshape(-1, SPAN).sum(1)
        metric = np.bincount(np.minimum(held[:, 1] >> 4, 255), minlength=256)

        # spread of 64-decision sums of the error metric against independent decisions
        sums = held[:, 1].reshape(-1, 64).sum(1)
        metric_ratio = sums.var() / (64 * held[:, 1].var())
        lines.append(f"hold seed {seed} wander {wander} p0 {p0} decisions {len(held)} "
                     f"first_lock {transitions(table[:, 4], 0, 1)} "
                     f"unlocks {int(np.sum(np.diff(held[:, 4]) < 0))} "
                     f"ae_max {held[:, 2].max()} ar_min {held[:, 3].min()} ar_max {held[:, 3].max()} "
                     f"corr_metric_outer {np.corrcoef(held[:, 1], outer)[0, 1]:.4f} "
                     f"corr_ae_ar {np.corrcoef(held[:, 2], held[:, 3])[0, 1]:.4f} "
                     f"metric_ratio {metric_ratio:.4f}")
        lines.append("counts " + " ".join(map(str, counts)))
        lines.append("metric " + " ".join(map(str, metric)))
    return lines


def walk_job(bench, scratch, seed, delay):
    directory = scratch / f"walk_{seed}_{delay}"
    make_stream(directory, seed, WALK_SYMBOLS, walk_to=delay, walk_from=WALK_FROM, walk_ramp=WALK_RAMP)
    lines = []
    for p0 in HALVES:
        made = WALK_SYMBOLS - p0 // 2 - 64
        table = run_model(bench, directory, WALK_SYMBOLS, p0, made, lock_en=1)
        out_at = WALK_FROM - (p0 + 1) // 2
        held_at = out_at + WALK_RAMP
        outer = (table[:, 0] >= 4).astype(int)
        unlock = transitions(table[:, 4], out_at, 0)
        lines.append(f"walk seed {seed} delay {delay} p0 {p0} "
                     f"share_before {outer[out_at - 2048:out_at].mean():.4f} "
                     f"share_2048 {outer[held_at:held_at + 2048].mean():.4f} "
                     f"share_held {outer[held_at:].mean():.4f} "
                     f"locked_at_walk {table[out_at, 4]} ar_at_held {table[held_at - 1, 3]} unlock_after_held {unlock - held_at if unlock >= 0 else 'none'}")
    return lines


def off_job(bench, scratch, seed):
    directory = scratch / f"off_{seed}"
    make_stream(directory, seed, WALK_SYMBOLS, carrier_off_from=OFF_FROM)
    lines = []
    for p0 in HALVES:
        made = WALK_SYMBOLS - p0 // 2 - 64
        table = run_model(bench, directory, WALK_SYMBOLS, p0, made, lock_en=1)
        off_at = OFF_FROM - (p0 + 1) // 2
        outer = (table[:, 0] >= 4).astype(int)
        unlock = transitions(table[:, 4], off_at, 0)
        lines.append(f"off seed {seed} p0 {p0} share_off {outer[off_at + 512:].mean():.4f} "
                     f"locked_at_off {table[off_at, 4]} unlock_after_off {unlock - off_at if unlock >= 0 else 'none'}")
    return lines


def start_job(bench, scratch, seed, case):
    directory = scratch / f"start_{seed}_{case}"
    if case == "off":
        make_stream(directory, seed, WALK_SYMBOLS, carrier_off_from=0)
    else:
        make_stream(directory, seed, WALK_SYMBOLS, walk_to=case, walk_from=0, walk_ramp=1)
    lines = []
    for p0 in HALVES:
        made = WALK_SYMBOLS - p0 // 2 - 64
        table = run_model(bench, directory, WALK_SYMBOLS, p0, made, lock_en=1)
        outer = (table[:, 0] >= 4).astype(int)
        ae_below = np.flatnonzero(table[:, 2] < 384)
        lines.append(f"start seed {seed} case {case} p0 {p0} share {outer[1024:].mean():.4f} "
                     f"ae_below_lock_from {ae_below[0] if len(ae_below) else 'none'} "
                     f"first_lock {transitions(table[:, 4], 0, 1) if table[0, 4] == 0 else 0}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", type=pathlib.Path, default=HERE / "measured.txt")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--label", default="")
    parser.add_argument("--scratch", type=pathlib.Path, help="folder for the streams, removed after use")
    args = parser.parse_args()

    if args.scratch:
        args.scratch.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.scratch) as scratch_name, \
            concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        scratch = pathlib.Path(scratch_name)
        jobs = [pool.submit(hold_job, args.bench, scratch, s, w) for w in HOLD_WANDER for s in HOLD_SEEDS[w]]
        jobs += [pool.submit(walk_job, args.bench, scratch, s, d) for d in WALK_DELAYS for s in WALK_SEEDS]
        jobs += [pool.submit(off_job, args.bench, scratch, s) for s in OFF_SEEDS]
        jobs += [pool.submit(start_job, args.bench, scratch, s, c) for c in ("off", *START_DELAYS)
                 for s in START_SEEDS]
        lines = [line for job in jobs for line in job.result()]

    with open(args.out, "w") as out:
        out.write(f"source {args.label or 'measure.py'}\n")
        out.write(f"span {SPAN} hold_from {HOLD_FROM} hold_decisions {HOLD_DECISIONS} walk_ramp {WALK_RAMP}\n")
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(lines)} lines")


if __name__ == "__main__":
    main()
