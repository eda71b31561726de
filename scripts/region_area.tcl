# Placed standard-cell area by floorplan region and by unit
source $::env(FLOW_DIR)/lib.tcl

set path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_platform
if {[catch {read_db $path} message] || [ord::get_db_block] eq "NULL"} {
  puts "ERROR: cannot read $path: $message"
  exit 1
}
set block [ord::get_db_block]
set um2 [expr {double([$block getDefUnits]) ** 2}]

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Regions from the macro rows
# The band is split below the west banks of scoreboard groups 1 and 2. Channels lie
# between the banks of a pair, and the north row's cells between the pairs.
set quad [lsort -integer -index 0 [lmap inst [macros_of fakeram7_64x256] {corners [$inst getBBox]}]]
set score [lmap inst [macros_of fakeregfile_128x64] {corners [$inst getBBox]}]
set table [corners [[lindex [macros_of fakeram_256x128] 0] getBBox]]
lassign [corners [$block getCoreArea]] core_lx core_ly core_ux core_uy

# Sixteen banks stand in two tiers. Each lower bank is taken up to the upper tier's
# top, so that the eight boxes give the regions of the eight-bank parts: the band
# below them, a channel in each column and the north row between the columns.
set banks [lmap inst [macros_of fakeregfile_64x64] {corners [$inst getBBox]}]
if {[llength $banks] > 0} {
  set lower [lindex [lsort -integer -index 1 $banks] 0 1]
  set upper [lindex [lsort -integer -index 3 $banks] end 3]
  set score [lmap box [lsort -integer -index 0 [lsearch -all -inline -index 1 $banks $lower]] {
    lreplace $box 3 3 $upper
  }]
}

lassign [list [lindex $quad 0 3] [lindex $score 0 1] [lindex $table 2]] band_low band_high column_x
set regions [list [list "band west" $core_lx $band_low [lindex $score 2 0] $band_high] \
  [list "band middle" [lindex $score 2 0] $band_low [lindex $score 4 0] $band_high] \
  [list "band east" [lindex $score 4 0] $band_low $column_x $band_high]]
foreach {west east} [lrange $score 1 end-1] {
  lappend regions [list "north row" [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}
lappend regions [list "east column north" $column_x $band_low $core_ux $core_uy] \
  [list "east column south" $column_x $core_ly $core_ux $band_low]
foreach {west east} [concat $quad $score] {
  lappend regions [list channels [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
}

proc region_at {x y} {
  foreach box $::regions {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return elsewhere
}

# Row area
foreach row [$block getRows] {
  lassign [corners [$row getBBox]] row_lx row_ly row_ux row_uy
  foreach box $regions {
    lassign $box name x0 y0 x1 y1
    set overlap [expr {($row_ly >= $y0 && $row_ly < $y1) * max(0, min($row_ux, $x1) - max($row_lx, $x0))}]
    dict incr rows $name [expr {$overlap * ($row_uy - $row_ly)}]
  }
}

# Unit of a cell
# Synthesis leaves most gates without a hierarchical name, so such a gate counts
# with the unit of the first named cell that its output reaches.
proc unit_of {inst} {
  set name [$inst getName]
  if {![info exists ::owner($name)]} {
    set ::owner($name) other
    switch -regexp -matchvar match -- $name {
      {^(u_[a-z_]+)\.} {return [set ::owner($name) [lindex $match 1]]}
      {^(input|output)[0-9]+$|_buffer$} {return [set ::owner($name) ports]}
      {^scan_} {return [set ::owner($name) scan]}
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      foreach load [expr {[$iterm isOutputSignal] && $net ne "NULL" ? [$net getITerms] : {}}] {
        if {[$load isInputSignal] && [set unit [unit_of [$load getInst]]] ne "other"} {
          return [set ::owner($name) $unit]
        }
      }
    }
  }
  return $::owner($name)
}

# Placed cell area, without macros, taps, fill and spares
set cells [dict merge [dict map {name area} $rows {expr 0}] {elsewhere 0}]
set shares {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]] \
      || ![$inst isPlaced]} {
    continue
  }
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set region [region_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set unit [unit_of $inst]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  dict incr cells $region $area
  dict incr units $unit $area
  dict incr shares [list $region $unit] $area
}

# Tables
puts $path
puts [format "%-18s %9s %9s %8s  %s" region "rows um2" "cells um2" density "largest units (um2)"]
dict for {name area} $rows {
  set cell_area [dict get $cells $name]
  set here [dict filter $shares script {key part} {expr {[lindex $key 0] eq $name}}]
  set largest [lmap {key part} [lrange [lsort -stride 2 -index 1 -integer -decreasing $here] 0 5] {
    format "%s %.0f" [lindex $key 1] [expr {$part / $um2}]
  }]
  puts [format "%-18s %9.1f %9.1f %7.1f%%  %s" $name [expr {$area / $um2}] [expr {$cell_area / $um2}] \
    [expr {100.0 * $cell_area / $area}] [join $largest ", "]]
}
puts [format "\n%-18s %9s" unit "cells um2"]
foreach unit [lsort [dict keys $units]] {
  puts [format "%-18s %9.1f" $unit [expr {[dict get $units $unit] / $um2}]]
}
set total_cells [tcl::mathop::+ {*}[dict values $cells]]
set total_rows [tcl::mathop::+ {*}[dict values $rows]]
puts [format "cells %.1f um2 on %.1f um2 of rows, %.1f um2 of them outside the regions" \
  [expr {$total_cells / $um2}] [expr {$total_rows / $um2}] [expr {[dict get $cells elsewhere] / $um2}]]
