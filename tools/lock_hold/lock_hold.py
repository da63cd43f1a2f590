#!/usr/bin/env python3
"""Hold and loss figures of the far-end lock monitor from the measured ring shares and error metrics.

The ring average is followed exactly as a Markov chain over the states of AR, with independent
decisions at a given ring share. Exits with 1 when a checked figure misses its limit and with 2 when
the input cannot be read.
"""
import argparse
import functools
import sys
from dataclasses import dataclass

import numpy as np

DECISIONS_PER_HOUR = 25e6 * 3600
HOLD_LIMIT_PER_HOUR = 1.0
LOSS_LIMIT = 2048
LOSS_QUANTILE = 0.999
START_LOCK_LIMIT = 1e-3
SETTLED_WINDOWS = 76

# halves named by where x[0] falls in a far-end symbol, p0 odd being the first half
HALF = {1001: "first", 1000: "second"}
HOLD_CHECKED = (0.0, 0.1)
LOSS_RANGE = {(4.45, 1001), (4.5, 1001), (4.55, 1001), (5.45, 1000), (5.5, 1000), (5.55, 1000),
              (6.45, 1001), (6.5, 1001), (6.55, 1001), (7.45, 1000), (7.5, 1000), (7.55, 1000)}


@dataclass(frozen=True)
class Monitor:
    name: str
    shift: int
    width: int
    start: int
    lock_low: int
    lock_high: int
    unlock_low: int
    unlock_high: int


RELEASE_1_2 = Monitor("1.2", 8, 15, 40 << 8, 40, 56, 28, 60)
RELEASE_1_1 = Monitor("1.1", 6, 13, 0, 40, 56, 28, 60)
ERROR_SHIFT = 6
UNLOCK_LEVEL = 448


class InputError(Exception):
    pass


@functools.lru_cache(maxsize=None)
def successors(monitor):
    state = np.arange(1 << monitor.width)
    decay = state >> monitor.shift
    inner = state - decay
    outer = np.minimum(state + 64 - decay, (1 << monitor.width) - 1)
    return inner, outer, state >> monitor.shift


def step(monitor, share, density):
    inner, outer, _ = successors(monitor)
    size = len(density)
    return (np.bincount(inner, weights=density * (1 - share), minlength=size)
            + np.bincount(outer, weights=density * share, minlength=size))


@functools.lru_cache(maxsize=None)
def stationary(monitor, share):
    density = np.zeros(1 << monitor.width)
    density[int(round(64 * share)) << monitor.shift] = 1.0
    for _ in range(32 << monitor.shift):
        density = step(monitor, share, density)
    return density


def moments(monitor, share):
    average = successors(monitor)[2]
    density = stationary(monitor, share)
    mean = float(np.sum(density * average))
    return mean, float(np.sqrt(np.sum(density * average ** 2) - mean ** 2))


def crossing_rate(monitor, share, low=None, high=None):
    """stationary probability per decision of an update that leaves the band from inside it"""
    inner, outer, average = successors(monitor)
    inside = np.ones(len(average), bool)
    if low is not None:
        inside &= average >= low
    if high is not None:
        inside &= average <= high
    density = stationary(monitor, share)
    leave = (1 - share) * ~inside[inner] + share * ~inside[outer]
    return float(np.sum(density * inside * leave))


def passage(monitor, share, density, low=None, high=None, steps=LOSS_LIMIT):
    """probability of having left the band after each update, from the given density"""
    average = successors(monitor)[2]
    inside = np.ones(len(average), bool)
    if low is not None:
        inside &= average >= low
    if high is not None:
        inside &= average <= high
    density = density * inside
    left = [1.0 - density.sum()]
    for _ in range(steps):
        density = step(monitor, share, density) * inside
        left.append(1.0 - density.sum())
    return np.array(left)


def error_tail(histogram, level):
    """Chernoff bound on the error average exceeding level, from a histogram of the metric in bins of 16"""
    probability = histogram / histogram.sum()
    values = 16.0 * np.arange(len(histogram)) + 15.0
    weights = (1 - 2.0 ** -ERROR_SHIFT) ** np.arange(8 << ERROR_SHIFT)
    used = probability > 0

    # the truncating decay keeps AE at most 64 above the exact first-order sum
    threshold = level * 64.0
    best = 0.0
    for s in np.geomspace(1e-6, 1e-1, 400):
        exponents = s * np.outer(weights, values[used]) + np.log(probability[used])
        peak = exponents.max(axis=1, keepdims=True)
        log_mgf = np.sum(peak[:, 0] + np.log(np.exp(exponents - peak).sum(axis=1)))
        best = min(best, log_mgf - s * threshold)
    return float(np.exp(best))


def parse(path):
    data = {"hold": [], "walk": [], "off": [], "start": []}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("source "):
        raise InputError(f"{path}: no source line")
    data["source"] = lines[0][len("source "):]
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if words[0] == "span":
                data["span"] = int(words[1])
            elif words[0] in ("hold", "walk", "off", "start"):
                fields = dict(zip(words[1::2], words[2::2]))
                if 2 * len(fields) != len(words) - 1:
                    raise ValueError("odd field count")
                data[words[0]].append(fields)
            elif words[0] in ("counts", "metric"):
                if not data["hold"]:
                    raise ValueError(f"{words[0]} before any hold line")
                data["hold"][-1][words[0]] = np.array(words[1:], dtype=float)
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}:{number}: unparsed line ({error})")
    for kind in ("hold", "walk", "off", "start"):
        if not data[kind]:
            raise InputError(f"{path}: no {kind} records")
    if data.get("span") != 256:
        raise InputError(f"{path}: span {data.get('span')} is not 256")
    for run in data["hold"]:
        if "counts" not in run or "metric" not in run:
            raise InputError(f"{path}: hold run {run.get('seed')} without counts or metric")
    return data


def ensemble_low(runs, windows):
    low = (2.0, None, None)
    for half in sorted({run["p0"] for run in runs}):
        counts = np.array([run["counts"][:windows] for run in runs if run["p0"] == half]) / 256.0
        mean = counts.mean(axis=0)
        if mean.min() < low[0]:
            low = (float(mean.min()), half, int(np.argmin(mean)))
    return low


class Report:
    def __init__(self):
        self.lines = []
        self.misses = []

    def add(self, text):
        self.lines.append(text)

    def row(self, status, text):
        self.lines.append(f"{status:4s}  {text}")
        if status == "MISS":
            self.misses.append(text)


def hold_section(data, report):
    report.add("Hold: stationary crossings of a bound per decision, times 9e10 decisions an hour at 25 MBd")
    report.add("      case                                       share  mean   std   bound  distance   per hour"
               "    release 1.1 per hour")
    runs_by_wander = {}
    for run in data["hold"]:
        runs_by_wander.setdefault(float(run["wander"]), []).append(run)
    if not set(HOLD_CHECKED) <= set(runs_by_wander):
        raise InputError("hold runs lack a checked wander")
    settled_decisions = SETTLED_WINDOWS * 256
    for wander, runs in sorted(runs_by_wander.items()):
        for windows, label in ((SETTLED_WINDOWS, f"decisions 1,024 to {1024 + settled_decisions - 1:,}"),
                               (None, "whole run, equalizer drift")):
            share, half, window = ensemble_low(runs, windows)
            mean, std = moments(RELEASE_1_2, share)
            rate = crossing_rate(RELEASE_1_2, share, low=RELEASE_1_2.unlock_low) * DECISIONS_PER_HOUR
            old = crossing_rate(RELEASE_1_1, share, low=RELEASE_1_1.unlock_low) * DECISIONS_PER_HOUR
            checked = wander in HOLD_CHECKED and windows is not None
            status = ("MISS" if rate >= HOLD_LIMIT_PER_HOUR else "ok") if checked else "info"
            report.row(status, f"hold lower, wander {wander:.2f}, {HALF[int(half)]} half, {label:40s}"
                               f"{share:6.3f} {mean:6.2f} {std:5.2f}  < {RELEASE_1_2.unlock_low}  "
                               f"{(mean - RELEASE_1_2.unlock_low) / std:6.2f}   {rate:10.3g}   {old:10.3g}")

    highest = max(float(np.max(np.mean([run["counts"] for run in runs if run["p0"] == half], axis=0))) / 256.0
                  for runs in runs_by_wander.values() for half in {run["p0"] for run in runs})
    good_half = max(float(run["share_2048"]) for run in data["walk"] if float(run["share_2048"]) >= 0.5)
    for share, label in ((0.75, "share 12/16, error-free decisions"),
                         (max(highest, good_half), "highest locked share measured")):
        mean, std = moments(RELEASE_1_2, share)
        rate = crossing_rate(RELEASE_1_2, share, high=RELEASE_1_2.unlock_high) * DECISIONS_PER_HOUR
        old = crossing_rate(RELEASE_1_1, share, high=RELEASE_1_1.unlock_high) * DECISIONS_PER_HOUR
        status = "MISS" if rate >= HOLD_LIMIT_PER_HOUR else "ok"
        report.row(status, f"hold upper, {label:70s}{share:6.3f} {mean:6.2f} {std:5.2f}  > "
                           f"{RELEASE_1_2.unlock_high}  {(RELEASE_1_2.unlock_high - mean) / std:6.2f}   "
                           f"{rate:10.3g}   {old:10.3g}")

    histogram = np.sum([run["metric"] for run in data["hold"]], axis=0)
    tail = error_tail(histogram, UNLOCK_LEVEL)
    probability = histogram / histogram.sum()
    mean_metric = float(np.sum(probability * (16.0 * np.arange(len(histogram)) + 8.0)))
    status = "MISS" if tail * DECISIONS_PER_HOUR >= HOLD_LIMIT_PER_HOUR else "ok"
    report.row(status, f"hold error band, Chernoff bound, metric mean {mean_metric:.0f} of "
                       f"{int(histogram.sum()):,} decisions, AE >> 6 > {UNLOCK_LEVEL}"
                       f"{'':10s}per hour at most {tail * DECISIONS_PER_HOUR:.3g}")
    correlation = [float(run["corr_metric_outer"]) for run in data["hold"]]
    averages = [float(run["corr_ae_ar"]) for run in data["hold"]]
    ratio = [float(run["metric_ratio"]) for run in data["hold"]]
    report.add(f"      error metric against ring decision, correlation {min(correlation):.3f} to "
               f"{max(correlation):.3f}; AE against AR {min(averages):.3f} to {max(averages):.3f}; "
               f"64-decision metric sums {min(ratio):.2f} to {max(ratio):.2f} times the independent variance")
    spread = []
    for half in sorted({run["p0"] for run in data["hold"]}):
        for wander, runs in sorted(runs_by_wander.items()):
            counts = np.array([run["counts"] for run in runs if run["p0"] == half]) / 256.0
            mean = counts.mean(axis=0)
            spread.append(float(np.mean((counts - mean).var(axis=0)) / np.mean(mean * (1 - mean) / 256)))
    report.add(f"      256-decision ring counts about the ensemble mean, {min(spread):.2f} to {max(spread):.2f} "
               f"times the binomial variance")
    decisions = sum(int(run["decisions"]) for run in data["hold"])
    checked = sum(int(run["decisions"]) for run in data["hold"] if float(run["wander"]) == 0.1)
    unlocks = sum(int(run["unlocks"]) for run in data["hold"])
    first = [int(run["first_lock"]) for run in data["hold"]]
    report.add(f"      {decisions:,} held decisions measured ({checked:,} with a 0.1 wander), "
               f"{unlocks} unlocks; first lock at decision {min(first)} to {max(first)}")


def loss_section(data, report):
    report.add("")
    report.add("Loss: decisions from reaching the held delay (or the carrier stop) to the unlock")
    report.add("      case                               share  mean   std  distance  from AR  P(later than 2,048)"
               "  99.9%   median  model runs")
    monitor = RELEASE_1_2
    cases = {}
    for run in data["walk"]:
        if float(run["share_2048"]) < 0.5:
            cases.setdefault((float(run["delay"]), int(run["p0"])), []).append(run)
    lost_halves = {key for key in cases}
    if not LOSS_RANGE <= lost_halves:
        raise InputError(f"no lost walk runs for {sorted(LOSS_RANGE - lost_halves)}")
    rows = [(f"walk to {delay:.2f}, {HALF[half]} half", (delay, half) in LOSS_RANGE,
             max(float(run["share_2048"]) for run in runs), max(int(run["ar_at_held"]) for run in runs),
             [run["unlock_after_held"] for run in runs]) for (delay, half), runs in sorted(cases.items())]

    # the carrier stops on a settled far end
    settled = max(float(run["share_before"]) for run in data["walk"])
    rows.append(("carrier off", True, max(float(run["share_off"]) for run in data["off"]), None,
                 [run["unlock_after_off"] for run in data["off"]]))
    for label, checked, share, start, measured in rows:
        mean, std = moments(monitor, share)
        if start is None:
            density = stationary(monitor, settled)
        else:
            density = np.zeros(1 << monitor.width)
            density[((start + 1) << monitor.shift) - 1] = 1.0
        left = passage(monitor, share, density, low=monitor.unlock_low)
        late = 1.0 - left[-1]
        quantile = int(np.searchsorted(left, LOSS_QUANTILE))
        median = int(np.searchsorted(left, 0.5))
        times = [int(value) if value != "none" else LOSS_LIMIT + 1 for value in measured]
        shown = f"{min(times)} to {max(times)}" if max(times) <= LOSS_LIMIT else f"{min(times)} to none"
        miss = max(times) > LOSS_LIMIT or quantile > LOSS_LIMIT
        status = ("MISS" if miss else "ok") if checked else "info"
        begin = "locked" if start is None else f"{start:6d}"
        report.row(status, f"loss, {label:28s}{share:6.3f} {mean:6.2f} {std:5.2f}  {(monitor.unlock_low - mean) / std:6.2f}"
                           f"  {begin:>6}   {late:10.3g}      {quantile if quantile <= LOSS_LIMIT else '>2048':>6}  "
                           f"{median:6}  {shown} ({len(times)})")


def start_section(data, report):
    report.add("")
    report.add("Run start: AR starts at 40 << 8; chance of reaching the lock band once the error average allows it")
    monitor = RELEASE_1_2
    for case in sorted({run["case"] for run in data["start"]}):
        runs = [run for run in data["start"] if run["case"] == case]
        lost = [run for run in runs if float(run["share"]) < 0.5]
        kept = [run for run in runs if float(run["share"]) >= 0.5]
        if lost:
            share = max(float(run["share"]) for run in lost)
            allowed = min(int(run["ae_below_lock_from"]) for run in lost)
            density = np.zeros(1 << monitor.width)
            density[monitor.start] = 1.0
            for _ in range(allowed):
                density = step(monitor, share, density)
            chance = max(0.0, passage(monitor, share, density, high=monitor.lock_low - 1, steps=16 * 256)[-1])
            locks = [int(run["first_lock"]) for run in lost if int(run["first_lock"]) >= 0]
            status = "MISS" if chance > START_LOCK_LIMIT or locks else "ok"
            name = "no carrier" if case == "off" else f"delay {case}, far end lost"
            report.row(status, f"start, {name:30s} share {share:.3f}, error average below LOCK_LEVEL from "
                               f"decision {allowed}, chance of a lock {chance:.3g}, model locks {len(locks)} "
                               f"of {len(lost)}")
        if kept:
            first = [int(run["first_lock"]) for run in kept]
            report.add(f"      start, delay {case}, far end kept: locked at decision {min(first)} to {max(first)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measured")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        data = parse(args.measured)
        report = Report()
        report.add(f"Lock monitor hold and loss, release {RELEASE_1_2.name} (release {RELEASE_1_1.name} beside)")
        report.add(f"Measured input: {data['source']}")
        report.add("")
        hold_section(data, report)
        loss_section(data, report)
        start_section(data, report)
    except InputError as error:
        print(f"lock_hold: {error}", file=sys.stderr)
        return 2
    report.add("")
    report.add(f"{len(report.misses)} checked figures miss their limits")
    text = "\n".join(report.lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    for miss in report.misses:
        print(f"MISS {miss}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
