# Placed cells of layout databases by kind, with threshold flavour and cell area
#
# One database a session: CELL_KINDS_DB, printed under CELL_KINDS_LABEL as one line
# 'cells LABEL logic repair hold clock port scan placed LVT RVT area'.
# scripts/cell_kinds.sh runs it over the stage databases and splits the hold
# buffers by the stage that added them. Taps, fill and decap cells and the
# memories are left out, as the sign-off command leaves them out of its placed
# cells. Kinds go by the instance names that the flow's steps give.
proc kind_of {name master} {
  if {[regexp {^(FILLER|DECAP)} $master]} { return fill }
  if {[regexp {^TAPCELL} $master]} { return tap }
  if {[regexp {^fake} $master]} { return memory }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[regexp {^(clkbuf|clkload|cts_)} $name]} { return clock }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^(core|apb)_rst_n_buffer$} $name]} { return port }
  if {[regexp {^(scan_enable_tree|scan_out_)} $name]} { return scan }
  if {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gain|clone)[0-9]+} $name]} { return repair }
  return logic
}

set kinds {logic repair hold clock port scan tap fill memory}
set label $::env(CELL_KINDS_LABEL)
set path $::env(CELL_KINDS_DB)
if {![file exists $path]} {
  error "cell_kinds: $path does not exist"
}
source $::env(PLATFORM_DIR)/platform.tcl
read_db $path
foreach kind $kinds {
  set count($kind) 0
}
set lvt 0
set rvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of [$inst getName] [$master getName]]
  incr count($kind)
  if {$kind in {fill tap memory}} {
    continue
  }
  if {[string match *_L [$master getName]]} {
    incr lvt
  } elseif {[string match *_R [$master getName]]} {
    incr rvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set placed 0
foreach kind {logic repair hold clock port scan} {
  incr placed $count($kind)
}
puts [format "cells %-12s %7d %7d %7d %7d %7d %7d %7d %7d %7d %10.1f" $label \
  $count(logic) $count(repair) $count(hold) $count(clock) $count(port) $count(scan) $placed \
  $lvt $rvt $area]
