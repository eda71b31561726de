#!/usr/bin/env bash
# Negative runs of the testbench, each of which must end in its own expected failure
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/bench_faults}
fault=${FAULT:-none}
mkdir -p "$work"

fail() {
  echo "ERROR: $1"
  echo "BENCH FAULTS FAIL"
  exit 1
}

# Kit cell models, read in place
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
for name in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  [[ -f $cells/asap7sc7p5t_$name.v ]] || fail "kit cell model asap7sc7p5t_$name.v is missing"
  models+=(-v "$cells/asap7sc7p5t_$name.v")
done

# Sources as design.json lists them
python3 -c '
import glob, json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
print("\n".join(design["files"] + sorted(glob.glob("rtl/models/*.v")) + design["bench"]["files"]))
' >"$work/files.f"

# One build for every run
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module qdu_tb -Mdir "$work/obj" \
  -f "$work/files.f" "${models[@]}" >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the bench does not build"; }

# Cases and the first failure each must give (extended regular expressions)
names=(after_grant own_grant skip_half skip_half_no_rule first_beat_completion)
plusargs=(
  "+test=interlock +case=b +access=after_grant"
  "+test=interlock +case=b +access=own_grant"
  "+test=interlock +case=d +tags=skip_half"
  "+test=interlock +case=d +tags=skip_half +tag_rule=off"
  "+test=grants +case=b +completion=first_beat"
)
expected=(
  "pixel order: "
  "stuck warp ID [0-9]+ .*waits for the grant of its own warp"
  "tag rule: "
  "has no warp_wait|pixel order: "
  "completions against table writes: STRAY_CMPL rose"
)

# Deliberate faults of this script's own inputs
case $fault in
  wrong_message) expected[0]="tag rule: " ;;
  legal_run) plusargs[0]="+test=interlock +case=b +access=kept" ;;
  none) ;;
  *) fail "unknown FAULT $fault" ;;
esac

failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  log=$work/$name.log
  status=0
  read -ra words <<<"${plusargs[$index]}"
  timeout 600 "$work/obj/Vqdu_tb" "${words[@]}" +period_ns=1.25 >"$log" 2>&1 || status=$?
  first=$(grep -m 1 '^BENCH FAIL' "$log" || true)
  if [[ $status -ne 0 ]]; then
    verdict="FAIL $name: simulator exit $status, log $log"
  elif grep -q '^BENCH PASS' "$log"; then
    verdict="FAIL $name: the run passed, log $log"
  elif [[ -z $first ]]; then
    verdict="FAIL $name: no BENCH FAIL line, log $log"
  elif [[ ! $first =~ ${expected[$index]} ]]; then
    verdict="FAIL $name: failed on another message: $first"
  else
    verdict="ok   $name: ${first:0:160}"
  fi
  echo "$verdict"
  [[ $verdict == ok* ]] || failed=1
done

if [[ $failed -ne 0 ]]; then
  echo "BENCH FAULTS FAIL"
  exit 1
fi
echo "BENCH FAULTS PASS"
