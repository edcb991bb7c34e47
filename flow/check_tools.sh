#!/bin/bash
# Tools of the fge flow
set -uo pipefail

missing=0
fail() {
  echo "Missing: $1"
  missing=$((missing + 1))
}

# Check the commands
for command in yosys openroad klayout python3 sha1sum make; do
  command -v "$command" > /dev/null || fail "command $command on PATH"
done
[ -x /usr/bin/time ] || fail "/usr/bin/time (Debian package time), which times each stage"
if [[ " ${FLOW_NEEDS:-} " == *" signoff "* ]]; then
  for command in signoff verilator iverilog; do
    command -v "$command" > /dev/null || fail "command $command on PATH, which make signoff needs"
  done
fi

# Check the platform
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME, the flow folder of OpenROAD-flow-scripts (/opt/orfs/flow)"
else
  for file in platforms/asap7/lef/asap7_tech_1x_201209.lef platforms/asap7/lib/NLDM scripts/abc_area.script \
      util/generate_klayout_tech.py util/def2stream.py; do
    [ -e "$FLOW_HOME/$file" ] || fail "$FLOW_HOME/$file"
  done
fi

# Check the Python that the GDS step and the views check run, which needs
# the KLayout module
if [[ " ${FLOW_NEEDS:-} " == *" gds "* ]]; then
  if [ -z "${PYTHON_EXE:-}" ]; then
    fail "PYTHON_EXE, a Python with the klayout module (on the chip machine /opt/eda/bin/python3)"
  elif ! "$PYTHON_EXE" -c 'import klayout.db' 2> /dev/null; then
    fail "the klayout module in PYTHON_EXE ($PYTHON_EXE)"
  fi
fi
python3 -c 'import numpy' 2> /dev/null || fail "NumPy in python3"

# Check that Yosys has the SystemVerilog reader
if command -v yosys > /dev/null && ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then
  fail "read_slang in yosys"
fi

if [ "$missing" -gt 0 ]; then
  echo "Tool check failed: $missing missing"
  exit 1
fi
echo "Tool check passed"
