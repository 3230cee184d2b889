#!/bin/bash
# Equivalence of the routed netlist with the RTL

set -euo pipefail

design=$1
rtl_list=$2
synth_netlist=$3
stages=$4
routed_netlist=$5
work=$6
shift 6
liberty=("$@")

# Prove in two steps, the RTL against the synthesized netlist and that
# netlist against the routed one. Repair and buffering leave the synthesis
# stages no guide to the routed netlist, and a direct proof ran out of an
# hour's budget. Both steps are one-way (mode replace), so together they
# prove the routed netlist against the RTL.
mkdir -p "$work"
work=$(realpath "$work")
echo "eqcheck-routed: working in $work"

# Prove the synthesized netlist against the RTL
status=0
"$(dirname "$0")/eqcheck.sh" "$design" "$rtl_list" "$synth_netlist" "$stages" "$work/rtl" "${liberty[@]}" || status=$?
if [ $status -ne 0 ]; then
  echo "eqcheck-routed: FAIL, the synthesized netlist is not proved against the RTL (exit $status)"
  exit $status
fi

# Copy both netlists without the scan outputs
# The port list of a layout's netlist spans several lines, so the header is
# edited as one string. The chain ends then drive a plain wire.
layout=$work/layout
rm -rf "$layout"
mkdir -p "$layout/in"
strip_scan_out() {
  perl -0pe 's/(module\s+\Q'"$design"'\E\s*\((?:(?!\);).)*?)\s*,\s*scan_out(?=\s*[,)])/$1/s;
    s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' "$1" > "$2"
  if ! grep -q "^\s*wire.*\bscan_out;" "$2" ||
     perl -0ne 'exit(/module\s+\w+\s*\((?:(?!\);).)*?\bscan_out\b/s ? 0 : 1)' "$2"; then
    echo "eqcheck-routed: scan_out is still a port of $2" >&2
    exit 5
  fi
}
echo "eqcheck-routed: copying $synth_netlist and $routed_netlist"
strip_scan_out "$synth_netlist" "$layout/in/synthesized.v"
strip_scan_out "$routed_netlist" "$layout/in/routed.v"

# Write the job
# As for the RTL, both clocks are listed, the pulse rule is off and scan_en
# is held low. The fill cells are not in the routed netlist.
{
  echo "input_paths: ['in/synthesized.v', 'in/routed.v']"
  echo "verilog_design1_top: '$design'"
  echo "verilog_design2_top: '$design'"
  printf "liberty_files: ["
  printf "'%s', " "${liberty[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "threads: ${EQCHECK_THREADS:-4}"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$layout/job.yml"

# Prove, and pass only on a proof
echo "eqcheck-routed: proving $routed_netlist against $synth_netlist"
cd "$layout"
status=0
"${EQCHECK:-eqcheck}" --config job.yml || status=$?
case $status in
  0) echo "eqcheck-routed: PASS, the routed netlist equals the RTL" ;;
  1) echo "eqcheck-routed: FAIL, the routed netlist differs from the synthesized one (see $layout/eqcheck.log)" ;;
  2) echo "eqcheck-routed: FAIL, no answer (see $layout/eqcheck.log)" ;;
  *) echo "eqcheck-routed: FAIL, the check could not run (exit $status)" ;;
esac
exit $status
