# Hand-off constraints against flat timing

import argparse
import os
import re
import shutil
import subprocess
import sys

# The clock arrival that a hand-off file implies may differ by 1 ps from the
# mean arrival that flat timing measures at the file's corner. The means of
# SS and FF lie tens of picoseconds apart, so a file read at the other corner
# fails.
TOLERANCE_PS = 1.0

# Budgets that count from the mean arrival must all imply the same arrival
# to the digits written
AGREEMENT_PS = 0.002

SDC_TIMING = "scripts/views/sdc_timing.tcl"

DELAY = re.compile(r"\s*(set_input_delay|set_output_delay)\s+(.*?)\s+-(max|min)\s+(-?[0-9.]+)\s+(\S.*?)\s*$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the port delays of an SDC as {(command, side, ports): (clock words, value)}
def read_delays(sdc):
    delays = {}
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"\s*(set_input_delay|set_output_delay)\b", line):
                continue
            found = DELAY.match(line)
            if not found:
                fail(f"{sdc}:{number}: port delay not understood: {line.strip()}")
            command, clock, side, value, ports = found.groups()
            key = (command, side, ports)
            if key in delays:
                fail(f"{sdc}:{number}: a second {command} -{side} on {ports}")
            delays[key] = (clock, float(value))
    if not delays:
        fail(f"{sdc} sets no port delay")
    return delays


# Find the arrival that the hand-off file puts under the mode's budgets
def implied_arrival(sdc, mode_sdc):
    with open(sdc) as handle:
        text = handle.read()
    for word in ("sdc.tcl", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "-reference_pin"):
        if word in text:
            fail(f"{sdc} contains '{word}'")
    if re.search(r"^\s*source\b", text, re.M):
        fail(f"{sdc} sources another file")

    budgets = read_delays(mode_sdc)
    delays = read_delays(sdc)
    for key in sorted(set(budgets) ^ set(delays)):
        where = sdc if key not in delays else mode_sdc
        fail(f"{key[0]} -{key[1]} {key[2]} is missing from {where}")

    arrivals = []
    for key, (clock, budget) in sorted(budgets.items()):
        command, side, ports = key
        handoff_clock, value = delays[key]
        if handoff_clock != "-clock clk":
            fail(f"{sdc}: {command} -{side} {ports} counts from '{handoff_clock}', not from '-clock clk'")
        if clock == "{*}$outside":
            arrivals.append(value - budget if command == "set_input_delay" else budget - value)
        elif clock == "-clock clk":
            if abs(value - budget) > 1e-6:
                fail(f"{sdc}: {command} -{side} {ports} is {value}, but {mode_sdc} gives it {budget} from the clock pin")
        else:
            fail(f"{mode_sdc}: {command} -{side} {ports} counts from '{clock}', which is not understood")
    if not arrivals:
        fail(f"{mode_sdc} has no budget that counts from the mean arrival")
    if max(arrivals) - min(arrivals) > AGREEMENT_PS:
        fail(f"the budgets of {sdc} imply arrivals from {min(arrivals):.3f} to {max(arrivals):.3f} ps")
    return sum(arrivals) / len(arrivals), len(arrivals)


def run_sdc_timing(environment, log_file):
    print(f"Timing the flat netlist under the file (log in {log_file})")
    with open(log_file, "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SDC_TIMING],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    text = open(log_file).read()
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if failures:
        print("\n".join(text.splitlines()[-15:]))
        fail(failures[0][5:])
    if result.returncode != 0 or "SDC timing done" not in text:
        print(text[-3000:])
        fail(f"the flat timing run stopped (exit {result.returncode})")
    mean = None
    worst = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["MEAN"] and len(words) == 4:
            mean, count, unclocked = float(words[1]), int(words[2]), int(words[3])
        elif words[:1] == ["WORST"] and len(words) == 3:
            worst[words[1]] = float(words[2])
        elif words[:1] in (["MEAN"], ["WORST"]):
            fail(f"line not understood in {log_file}: {line}")
    if mean is None or set(worst) != {"max", "min"}:
        fail(f"{log_file} has no mean arrival or no worst slack")
    return mean, count, unclocked, worst["max"], worst["min"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["ss", "ff"])
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--mode-sdc", required=True, help="the flow's SDC of the same mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in (arguments.sdc, arguments.mode_sdc, arguments.netlist, arguments.spef, SDC_TIMING):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if shutil.which("sta") is None:
        fail("sta is not on the PATH")
    os.makedirs(arguments.work, exist_ok=True)
    corner = arguments.corner.upper()
    print(f"Checking {arguments.sdc} at {corner}")

    # Read the arrival out of the budgets
    implied, budgets = implied_arrival(arguments.sdc, arguments.mode_sdc)
    print(f"  {budgets} budgets of {arguments.mode_sdc} imply a clock arrival of {implied:.3f} ps")

    # Measure the mean arrival under the file
    environment = dict(os.environ,
                       SDC_TIMING_CORNER=arguments.corner,
                       SDC_TIMING_SDC=arguments.sdc,
                       SDC_TIMING_NETLIST=arguments.netlist,
                       SDC_TIMING_SPEF=arguments.spef)
    name = os.path.splitext(os.path.basename(arguments.sdc))[0]
    log_file = os.path.join(arguments.work, f"sdc_{name}_at_{arguments.corner}.log")
    mean, count, unclocked, setup, hold = run_sdc_timing(environment, log_file)
    print(f"  flat timing at {corner}: mean arrival {mean:.3f} ps over {count} flops "
          f"({unclocked} without a clock in this mode), worst setup slack {setup:+.1f} ps, hold {hold:+.1f} ps")

    difference = implied - mean
    if abs(difference) > TOLERANCE_PS:
        fail(f"{arguments.sdc} implies a clock arrival of {implied:.3f} ps, {difference:+.3f} ps from the mean "
             f"{mean:.3f} ps of flat timing at {corner} (tolerance {TOLERANCE_PS} ps)")
    print(f"PASS: {arguments.sdc} implies a clock arrival of {implied:.3f} ps, {difference:+.3f} ps from the mean "
          f"of flat timing at {corner} (tolerance {TOLERANCE_PS} ps)")


if __name__ == "__main__":
    main()
