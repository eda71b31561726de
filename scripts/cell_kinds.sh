#!/bin/bash
# Placed cells by kind over the stage databases of a results folder
#   scripts/cell_kinds.sh RESULTS_DIR LABEL=DB.odb ...
# Runs scripts/cell_kinds.tcl in the router once a database and prints a table,
# with the hold buffers that each stage added. Fails if a database is missing or a
# session prints no line.
set -eo pipefail
results=$1
shift
printf '%-12s %7s %7s %7s %7s %7s %7s %7s %8s %7s %7s %10s\n' \
  stage logic repair hold clock port scan placed "new hold" LVT RVT "area um2"
previous=""
for pair in "$@"; do
  label=${pair%%=*}
  db=$results/${pair#*=}
  [[ -f $db ]] || { echo "cell_kinds: $db does not exist"; exit 1; }
  line=$(CELL_KINDS_LABEL=$label CELL_KINDS_DB=$db $LAYOUT_TOOL -no_init -no_splash -exit "$(dirname "$0")/cell_kinds.tcl" 2>&1 | grep '^cells ' || true)
  [[ -n $line ]] || { echo "cell_kinds: no count from $db"; exit 1; }
  read -r _ name logic repair hold clock port scan placed lvt rvt area <<< "$line"
  new=$hold
  [[ -n $previous ]] && new=$((hold - previous))
  previous=$hold
  printf '%-12s %7d %7d %7d %7d %7d %7d %7d %8d %7d %7d %10s\n' \
    "$name" "$logic" "$repair" "$hold" "$clock" "$port" "$scan" "$placed" "$new" "$lvt" "$rvt" "$area"
done
