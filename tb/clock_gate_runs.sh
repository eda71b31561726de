#!/usr/bin/env bash
# Every bench run with a probe bound into each clock gate cell
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/clock_gates}
mkdir -p "$work"

fail() {
  echo "ERROR: $1"
  echo "CLOCK GATES FAIL"
  exit 1
}

# Kit cell models, read in place
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
models=()
for name in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020; do
  [[ -f $cells/asap7sc7p5t_$name.v ]] || fail "kit cell model asap7sc7p5t_$name.v is missing"
  models+=(-v "$cells/asap7sc7p5t_$name.v")
done

# Sources and runs as design.json lists them, and the probe
python3 -c '
import glob, json
design = json.load(open("design.json"))
print("\n".join(design["files"] + sorted(glob.glob("rtl/models/*.v")) + design["bench"]["files"]
                + ["tb/qdu_clock_gate_probe.sv"]))
' >"$work/files.f"
python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["bench"]["plusargs"]))
' >"$work/runs.txt"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module qdu_tb -Mdir "$work/obj" \
  -f "$work/files.f" "${models[@]}" >"$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the bench does not build"; }

# A run passes only when it passed and the gates were measured
failed=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log=$work/$name.log
  status=0
  read -ra words <<<"$run"
  timeout 600 "$work/obj/Vqdu_tb" "${words[@]}" +period_ns="$period" >"$log" 2>&1 || status=$?
  idle=$(grep -m 1 '^BENCH clock gate edges in' "$log" || true)
  if [[ $status -ne 0 ]]; then
    verdict="FAIL $name: simulator exit $status, log $log"
  elif grep -q '^BENCH FAIL' "$log"; then
    verdict="FAIL $name: $(grep -m 1 '^BENCH FAIL' "$log")"
  elif ! grep -q '^BENCH PASS$' "$log"; then
    verdict="FAIL $name: no BENCH PASS line, log $log"
  elif grep -q 'clock gates not checked' "$log" || [[ -z $idle ]]; then
    verdict="FAIL $name: the gates were not measured, log $log"
  else
    verdict="ok   $name: ${idle#BENCH }"
  fi
  echo "$verdict"
  [[ $verdict == ok* ]] || failed=1
done <"$work/runs.txt"

if [[ $failed -ne 0 ]]; then
  echo "CLOCK GATES FAIL"
  exit 1
fi
echo "CLOCK GATES PASS"
