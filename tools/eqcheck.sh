#!/bin/bash
# Equivalence of the synthesized netlist with the RTL

set -euo pipefail

design=$1
rtl_list=$2
netlist=$3
stages=$4
work=$5
shift 5
liberty=("$@")

# Run in the real folder, since the checker refuses paths through links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eqcheck: working in $work"

# Write the RTL as a word-level reference
# The scan outputs are tied low in the RTL and driven by the chains after
# stitching, so they are compared in neither design.
echo "eqcheck: writing the reference from $rtl_list"
lib_args=()
for lib in "${liberty[@]}"; do
  lib_args+=(--lib "$lib")
done
"${GATESYN:-gatesyn}" ref --top "$design" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$rtl_list"

# Copy the netlist without the scan outputs, and the synthesis stages
echo "eqcheck: copying $netlist and its stages"
sed -e '1,/);/s/, *scan_out\b//' -e 's/^\( *\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' \
  "$netlist" > "$work/in/$design.v"
if grep -q "^ *output.*scan_out" "$work/in/$design.v"; then
  echo "eqcheck: scan_out is still a port of the netlist copy" >&2
  exit 5
fi
cp -r "$stages" "$work/in/stages"

# Write the job
# Both clocks are listed. The pulse rule is off because the two clocks are
# asynchronous, so glitches and crossings are left to the crossing check.
# scan_en is held low as in the functional mode.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$design.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  printf "liberty_files: ["
  printf "'%s', " "${liberty[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQCHECK_THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yml"

# Prove, and pass only on a proof
echo "eqcheck: proving $netlist against the RTL"
cd "$work"
status=0
"${EQCHECK:-eqcheck}" --config job.yml || status=$?
case $status in
  0) echo "eqcheck: PASS, the netlist equals the RTL" ;;
  1) echo "eqcheck: FAIL, the netlist differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "eqcheck: FAIL, no answer (see $work/eqcheck.log)" ;;
  *) echo "eqcheck: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
