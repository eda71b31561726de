#!/usr/bin/env bash
# Scan shift simulation of the final netlist through all 16 chains
set -euo pipefail
cd "$(dirname "$0")/.."
source scripts/reset_xcheck.sh

netlist=${1:-build/qdu/6_final.v}
report=${2:-$(dirname "$netlist")/reports/scan_chains.rpt}
fault=${FAULT:-none}
work=${CHECK_DIR:-build/checks}/scan_shift
chains=16
mkdir -p "$work"

fail() {
  echo "ERROR: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ -f $netlist ]] || fail "netlist $netlist does not exist"
[[ -f $report ]] || fail "chain report $report does not exist"

# Chain lengths from the layout's report
plusargs=()
while read -r word chain domain length rest; do
  [[ $word == chain && $rest == flops* ]] || continue
  if [[ $fault == report_length && $chain == 0 ]]; then
    length=$((length + 1))
  fi
  plusargs+=("+chain_length_$chain=$length")
done <"$report"
[[ ${#plusargs[@]} -eq $chains ]] || fail "the chain report lists ${#plusargs[@]} chains, not $chains"

# Deliberate break of one link
# The thousandth scan input pin in the netlist is tied low, which cuts its chain.
if [[ $fault == broken_link ]]; then
  awk '!done && /\.SI\(/ { seen++; if (seen == 1000) { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } } { print }' \
    "$netlist" >"$work/broken.v"
  grep -q ".SI(1'b0)" "$work/broken.v" || fail "no scan input pin to break"
  netlist=$work/broken.v
fi

# Sources
files=$work/files.f
cell_model_args "$netlist" "$work" >"$work/cells.f" || fail "no cell models for the netlist"
{
  echo "$netlist"
  ls rtl/models/*.v
  cat "$work/cells.f"
  echo tb/qdu_scan_tb.sv
} >"$files"

# Simulation
log=$work/scan_shift.log
status=0
simulator=()
simulator_command netlist simulator || fail "no simulator for the netlist"
"${simulator[@]}" -f "$files" --top qdu_scan_tb "${plusargs[@]}" >"$log" 2>&1 || status=$?
grep -E '^(chain|ERROR|scan shift|SCAN)' "$log" | tail -n 60 || true

# Verdict
if [[ $status -eq 0 ]] && grep -q '^SCAN SHIFT PASS' "$log"; then
  echo "SCAN SHIFT PASS ($netlist)"
else
  echo "SCAN SHIFT FAIL ($netlist, simulator exit $status, log $log)"
  exit 1
fi
