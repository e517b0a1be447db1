#!/bin/bash
# Four-state reset simulation

set -u -o pipefail
cd "$(dirname "$0")/.."

out_dir=${RESET_SIM_DIR:-build/reset_sim}
log=$out_dir/reset_sim.log

# Refuse to pass without a simulator
# SIM_CMD runs path_stepper_reset_tb in four states; the sources and then this
# script's arguments (+skip_reset=core, reg or fabric) are appended to it.
if [ -z "${SIM_CMD:-}" ]; then
  echo "Reset simulation FAILED: SIM_CMD is not set (the make target sets it from tools/tools.mk)"
  exit 2
fi

# Collect the sources
mkdir -p "$out_dir"
rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || {
  echo "Reset simulation FAILED: cannot read the RTL list from design.json"
  exit 2
}
sources="sim/*.sv $rtl_files tb/path_stepper_reset_tb.sv"
echo "Reset simulation of path_stepper, log in $log"
[ $# -gt 0 ] && echo "Plusargs: $*"

# Run, echoing the bench's progress
start=$(date +%s)
# shellcheck disable=SC2086
$SIM_CMD $sources "$@" 2>&1 | tee "$log"
status=$?
seconds=$(( $(date +%s) - start ))

# Pass only on a clean exit with the bench's own pass line
if [ $status -eq 0 ] && grep -qx "RESET PASS" "$log" && ! grep -q "RESET FAIL" "$log"; then
  echo "Reset simulation passed in ${seconds} s"
  exit 0
fi
echo "Reset simulation FAILED (exit $status, ${seconds} s), see $log"
exit 1
