#!/usr/bin/env bash
# Runs a command while it holds one part's build folder, so that layout stages and
# sign-off never overlap on one folder.
#
#   scripts/folder_lock.sh write FOLDER COMMAND...    a stage that writes the layout
#   scripts/folder_lock.sh read FOLDER COMMAND...     a sign-off run that reads it
#
# Writers share the folder with each other (make may run a part's views side by side),
# and a reader holds it alone. A command that cannot take the folder at once is refused
# with exit status 75 and a line that names what holds it; it never waits, so a sign-off
# run cannot start on a half-written layout, and a stage cannot rewrite the DEF or GDS
# that a running sign-off reads. The lock is an flock on FOLDER/.busy, which ends with
# the command and every process that it started.
set -euo pipefail

if (($# < 3)); then
  echo "usage: $0 write|read FOLDER COMMAND..." >&2
  exit 2
fi
role=$1
folder=$2
shift 2
case $role in
  write) mode=--shared other="a sign-off run" ;;
  read) mode=--exclusive other="a layout stage" ;;
  *) echo "folder_lock: role must be write or read, not $role" >&2; exit 2 ;;
esac
command -v flock > /dev/null || { echo "folder_lock: flock is not installed" >&2; exit 2; }

mkdir -p "$folder"
exec 9>> "$folder/.busy"
if ! flock $mode --nonblock 9; then
  echo "folder_lock: refused: $other holds $folder ($(head -1 "$folder/.busy")); '$*' was not run" >&2
  exit 75
fi
echo "$role $$ $(date -u +%FT%TZ) $*" > "$folder/.busy"
"$@"
