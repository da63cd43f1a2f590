#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import subprocess
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# notices that change nothing here: the kit's cell models use ifnone on edge paths, which
# Icarus skips, and always_comb blocks that read part of a vector wake on the whole vector
NOTICES = ("sorry: ifnone with an edge-sensitive path is not supported",
           "sorry: constant selects in always_* processes are not fully supported")


def fail(message):
    print(f"FAIL {message}")
    print("fourstate: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--power-on", required=True, help="module that drives the power-on reset")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=600.0)
    args = parser.parse_args()

    design = json.load(open(args.design))
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for model in MODELS:
        if not model.exists():
            fail(f"no model {model}")

    image = work / "fourstate.vvp"
    sources = [str(model) for model in MODELS] + design["files"] + [args.power_on, "tests/fourstate/fourstate_tb.sv"]
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb"] + sources,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "compile.log").write_text(compile_run.stdout)
    lines = [line for line in compile_run.stdout.splitlines() if not any(notice in line for notice in NOTICES)]
    notices = len(compile_run.stdout.splitlines()) - len(lines)
    print(f"iverilog: {notices} notices on edge paths and always_comb sensitivity left out")
    for line in dict.fromkeys(lines):
        print(f"iverilog: {line}")
    if compile_run.returncode != 0:
        fail(f"iverilog cannot elaborate the RTL (exit {compile_run.returncode})")

    try:
        simulation = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=args.timeout)
        text = simulation.stdout
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        (work / "simulation.log").write_text(text)
        print(text)
        fail(f"the simulation did not end within {args.timeout:.0f} s")
    (work / "simulation.log").write_text(text)
    print(text, end="")
    if simulation.returncode != 0 or "fourstate: PASS" not in text.splitlines():
        fail(f"the simulation reports unknown outputs or did not finish (exit {simulation.returncode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
