#!/usr/bin/env python3
# Four-state check of the fge netlist

import argparse
import gzip
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


# Run a tool from the repository root with its output in a log, and raise
# on a non-zero exit or a time-out
def run(label, command, log, timeout, echo=False):
    print(f"{label} (log {os.path.relpath(log, ROOT)})", flush=True)
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo:
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        raise RuntimeError(f"{label} timed out after {timeout} s")
    if process.returncode != 0:
        print("\n".join(lines[-20:]))
        raise RuntimeError(f"{label} stopped with exit code {process.returncode}")
    print(f"  {seconds:.1f} s", flush=True)
    return lines


# Write simulation models of every ASAP7 cell from the slow-corner Liberty.
# Yosys skips the clock gates, whose function is a state table, so the
# project's own model of ICGx1_ASAP7_75t_R stands in for it, and every other
# size and flavour that the clock tree may use is a shell around that model.
def write_cell_models(build):
    libraries = sorted(str(path) for group in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
                       for flavour in ("LVT", "SLVT", "RVT", "SRAM")
                       for path in LIBRARY.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
    if len(libraries) != 20:
        raise RuntimeError(f"found {len(libraries)} of 20 Liberty files in {LIBRARY}")
    models = build / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    run("Cell models (yosys)", ["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"],
        build / "cells.log", 300)

    # Wrap the other clock gates
    gates = set()
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            gates.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", handle.read(), re.MULTILINE))
    gates.discard("ICGx1_ASAP7_75t_R")
    if not gates:
        raise RuntimeError("found no clock gate cell in the Liberty files")
    shells = build / "clock_gates.v"
    shells.write_text("".join(
        f"module {gate} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
        f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
        f"endmodule\n" for gate in sorted(gates)))
    return [models, shells] + sorted((ROOT / "sim").glob("*.v"))


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of a netlist after reset")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "fge" / "1_synth.v")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "xcheck")
    args = parser.parse_args()
    netlist = args.netlist.absolute()
    build = args.build.absolute()

    try:
        if not netlist.is_file():
            raise RuntimeError(f"{netlist} does not exist")
        build.mkdir(parents=True, exist_ok=True)
        print(f"Checking {netlist} for unknown outputs after reset")
        models = write_cell_models(build)

        # Compile and run the bench
        bench = Path(__file__).resolve().parent / "fge_xcheck_tb.sv"
        simulation = build / "xcheck.vvp"
        command = ["iverilog", "-g2012", "-o", simulation, "-s", "fge_xcheck_tb", bench, netlist, *models]
        run("Compile (iverilog)", command, build / "compile.log", 600)

        # Line-buffer vvp so that the bench's progress shows as it runs
        lines = run("Simulate (vvp)", ["stdbuf", "-oL", "vvp", "-n", simulation], build / "simulate.log", 600, echo=True)
        results = [line for line in lines if line.startswith("XCHECK ")]
        if not results or not results[-1].startswith("XCHECK PASS"):
            raise RuntimeError(f"the bench did not pass on {os.path.relpath(netlist, ROOT)}")
    except RuntimeError as error:
        print(f"XCHECK FAIL: {error}")
        sys.exit(1)
    print(f"XCHECK PASS: {os.path.relpath(netlist, ROOT)}")


if __name__ == "__main__":
    main()
