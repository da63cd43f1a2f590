#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

MONITOR = re.compile(r"TAP_LATENCY (\S+) decisions (\d+) updates (\d+) writes (\d+) longest (-?\d+) "
                     r"open (\d+) unmatched (\d+)")
ASSERTION = "replica taps written more than 8 cycles after the decision"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--limit-cycles", type=int, required=True)
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs to make; default: the design's")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = design["clocks"][0]["period_ns"]
    runs = args.runs or design["bench"]["plusargs"]
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    misses = []
    longest = -1
    adapt_runs = []
    print(f"tap latency: bound {args.limit_cycles} clk_core cycles from the decision to the write of both taps")
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = logs / f"{name}.log"
        # the run goes on after an assertion fails, so that the monitor still reports
        command = [args.bench] + plusargs.split() + [f"+period_ns={period}", "+verilator+error+limit+1000"]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            text = result.stdout
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            code = "timeout"
        log.write_text(text)

        pairs = MONITOR.findall(text)
        fired = text.count(ASSERTION)
        errors = [line for line in text.splitlines() if "%Error" in line or "Assertion failed" in line]
        bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "FAIL"
        if fired:
            misses.append(f"{name}: the RTL assertion fired {fired} times")
        elif errors:
            misses.append(f"{name}: {len(errors)} error lines")
        if code != 0 or bench != "PASS":
            misses.append(f"{name}: the run did not pass (exit {code}), so its record is incomplete")
        if not pairs:
            misses.append(f"{name}: no monitor record")
            print(f"{name}: no monitor record, assertion {fired} times, exit {code}, bench {bench}")
            for line in errors[:3]:
                print(f"  {line}")
            continue
        decisions = max(int(pair[1]) for pair in pairs)
        run_longest = max(int(pair[4]) for pair in pairs)
        open_updates = sum(int(pair[5]) for pair in pairs)
        unmatched = sum(int(pair[6]) for pair in pairs)
        longest = max(longest, run_longest)
        if decisions:
            adapt_runs.append(name)
        print(f"{name}: {decisions} decisions with ADAPT_EN in each of {len(pairs)} pairs, longest "
              f"{run_longest if run_longest >= 0 else '-'} cycles, {open_updates} updates open at the end, "
              f"{unmatched} updates without an ADAPT_EN decision, assertion {fired} times, bench {bench}")
        for line in errors[:3]:
            print(f"  {line}")
        if run_longest > args.limit_cycles:
            misses.append(f"{name}: {run_longest} cycles")

    print(f"runs with ADAPT_EN decisions: {', '.join(adapt_runs) if adapt_runs else 'none'}")
    print(f"FIGURE tap_latency_cycles {longest}")
    print(f"FIGURE tap_latency_runs_with_adaptation {len(adapt_runs)}")
    if not adapt_runs:
        misses.append("no run made a decision with ADAPT_EN")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"tap latency: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
