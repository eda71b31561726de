#!/usr/bin/env bash
# Four-state reset check of the RTL, or of the netlist given as argument
set -euo pipefail

# Kit cell models for a netlist
# The kit models RVT cells only. Each LVT cell of the netlist gets a shim module,
# written into the work folder, that instantiates its RVT twin, so the kit's files
# are read in place and the netlist keeps its own cell names.
cell_model_args() {
  local netlist=$1 work=$2
  local cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  local kit_files=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
                   "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
  local file
  for file in "${kit_files[@]}"; do
    [[ -f $file ]] || { echo "ERROR: kit cell model $file is missing" >&2; return 1; }
    echo "-v $file"
  done

  grep -oE '\b[A-Za-z0-9_]+_ASAP7_75t_L\b' "$netlist" | sort -u | sed 's/_L$/_R/' >"$work/lvt_cells.txt" || true
  awk -v wanted="$work/lvt_cells.txt" '
    BEGIN { while ((getline name < wanted) > 0) need[name] = 1 }
    /^module [A-Za-z0-9_]+_ASAP7_75t_R/ {
      match($0, /module [A-Za-z0-9_]+/)
      name = substr($0, RSTART + 7, RLENGTH - 7)
      ports = ""
      if (match($0, /\(.*\)/)) ports = substr($0, RSTART + 1, RLENGTH - 2)
      gsub(/[ \t]/, "", ports)
      inside = (name in need)
      declarations = ""
      next
    }
    inside && /^[ \t]*(input|output)[ \t]/ { declarations = declarations $0 "\n" }
    inside && /^endmodule/ {
      twin = name
      sub(/_R$/, "_L", twin)
      count = split(ports, list, ",")
      connections = ""
      for (i = 1; i <= count; i++) {
        connections = connections (i > 1 ? ", " : "") "." list[i] "(" list[i] ")"
      }
      printf "module %s (%s);\n%s  %s rvt_twin (%s);\nendmodule\n\n", twin, ports, declarations, name, connections
      delete need[name]
      inside = 0
    }
    END { for (name in need) { print "missing RVT model for " name > "/dev/stderr"; exit 1 } }
  ' "${kit_files[@]}" >"$work/lvt_shims.v" || return 1
  echo "$work/lvt_shims.v"
}

# Simulator command lines
# SIMULATOR runs RTL in four states and GATE_SIMULATOR a netlist with the kit's
# cell models and no timing; the tool make include sets both.
simulator_command() {
  local view=$1
  local -n words=$2
  local variable=SIMULATOR
  [[ $view == netlist ]] && variable=GATE_SIMULATOR
  if [[ -z ${!variable:-} ]]; then
    echo "ERROR: $variable is not set" >&2
    return 1
  fi
  read -ra words <<<"${!variable}"
}

main() {
  cd "$(dirname "$0")/.."
  local netlist=${1:-}
  local fault=${FAULT:-none}
  local work=${CHECK_DIR:-build/checks}/reset_xcheck
  local view=rtl
  mkdir -p "$work"

  # Sources
  local files=$work/files.f
  if [[ -z $netlist ]]; then
    local cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
    {
      python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))'
      ls rtl/models/*.v
      # The RTL instantiates the kit's clock gate, whose model needs the latch primitive.
      echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
      echo "-v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
      echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
      echo tb/qdu_reset_tb.sv
    } >"$files"
  else
    [[ -f $netlist ]] || { echo "ERROR: netlist $netlist does not exist"; echo "RESET XCHECK FAIL"; exit 1; }
    view=netlist
    cell_model_args "$netlist" "$work" >"$work/cells.f" || { echo "RESET XCHECK FAIL (cell models)"; exit 1; }
    {
      echo "$netlist"
      ls rtl/models/*.v
      cat "$work/cells.f"
      echo tb/qdu_reset_tb.sv
    } >"$files"
  fi

  # Simulator and the part's defines
  # The RTL takes the scoreboard's bank count from a define, and without it would be
  # checked at eight banks and pass, so every word of RTL_DEFINES must be on the
  # simulator's command line. A netlist needs none.
  local simulator=()
  simulator_command "$view" simulator || { echo "RESET XCHECK FAIL (no simulator)"; exit 1; }
  local define
  local words=" ${simulator[*]} "
  for define in ${RTL_DEFINES:-}; do
    if [[ $view == rtl && $words != *" -D$define "* && $words != *" -D $define "* && $words != *" +define+$define "* ]]; then
      echo "ERROR: the simulator's command line does not define $define"
      echo "RESET XCHECK FAIL (define $define missing)"
      exit 1
    fi
  done

  # Simulation
  local log=$work/$view.log
  local status=0
  "${simulator[@]}" -f "$files" --top qdu_reset_tb "+fault=$fault" >"$log" 2>&1 || status=$?
  grep -vE '^(rtl|tb)/.*warning' "$log" | tail -n 30 || true

  # Verdict
  if [[ $status -eq 0 ]] && grep -q '^RESET XCHECK PASS' "$log"; then
    echo "RESET XCHECK PASS ($view)"
  else
    echo "RESET XCHECK FAIL ($view, simulator exit $status, log $log)"
    exit 1
  fi
}

if [[ ${BASH_SOURCE[0]} == "$0" ]]; then
  main "$@"
fi
