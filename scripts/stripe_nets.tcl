# Nets that cross a window of a layout database, by unit, layer and direction

proc fail {message} {
  puts "stripe_nets: FAIL $message"
  exit 1
}

# Database and window
# STRIPE_DB names the database and STRIPE_WINDOW the window, x0 y0 x1 y1 in um.
if {![info exists ::env(STRIPE_DB)] || ![file isfile $::env(STRIPE_DB)]} {
  fail "no database [expr {[info exists ::env(STRIPE_DB)] ? $::env(STRIPE_DB) : {(STRIPE_DB is unset)}}]"
}
set path $::env(STRIPE_DB)
if {[catch {read_db $path} message] || [ord::get_db_block] eq "NULL"} {
  fail "cannot read $path: $message"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set window [expr {[info exists ::env(STRIPE_WINDOW)] ? $::env(STRIPE_WINDOW) : {}}]
set numeric [expr {[llength $window] == 4}]
foreach value $window {
  set numeric [expr {$numeric && [string is double -strict $value]}]
}
if {!$numeric} {
  fail "STRIPE_WINDOW must be four numbers in um (x0 y0 x1 y1), not '$window'"
}
lassign [lmap value $window {expr {round($value * $dbu)}}] window_x0 window_y0 window_x1 window_y1
set die [$block getDieArea]
set window_x0 [expr {max($window_x0, [$die xMin])}]
set window_y0 [expr {max($window_y0, [$die yMin])}]
set window_x1 [expr {min($window_x1, [$die xMax])}]
set window_y1 [expr {min($window_y1, [$die yMax])}]
if {$window_x1 <= $window_x0 || $window_y1 <= $window_y0} {
  fail "the window $window holds no part of the die"
}

# Rows of the net and unit pair lists
set rows_listed [expr {[info exists ::env(STRIPE_ROWS)] ? $::env(STRIPE_ROWS) : 10}]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inside {x y} {
  return [expr {$x >= $::window_x0 && $x < $::window_x1 && $y >= $::window_y0 && $y < $::window_y1}]
}

# Unit of a cell
# Synthesis leaves most gates without a hierarchical name, so such a gate takes the
# unit of the first named cell that its output reaches, as in the cell area tables.
proc unit_of {inst} {
  set name [$inst getName]
  if {![info exists ::owner($name)]} {
    set ::owner($name) other
    switch -regexp -matchvar match -- $name {
      {^(u_[a-z_]+)\.} {return [set ::owner($name) [lindex $match 1]]}
      {^(clkbuf|clkload|cts_)} {return [set ::owner($name) "clock tree"]}
      {^(input|output)[0-9]+$|_buffer$} {return [set ::owner($name) ports]}
      {^scan_} {return [set ::owner($name) scan]}
      {^spare_} {return [set ::owner($name) spares]}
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

# Unit of a net
# Clock nets, gated ones included, count as the clock tree. A net driven from a
# port counts with the ports, whatever it reaches.
proc net_unit {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return "clock tree"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return ports
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [unit_of [$iterm getInst]]
    }
  }
  return other
}

# Pins of a net
# Returns the units that the net reaches, the ports and macro pins among them, and
# whether a pin lies in the window.
proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

proc macro_label {inst} {
  set name [$inst getName]
  if {[regexp {^([a-z_]+)\.gen_bank\\?\[([0-9]+)\\?\]} $name -> unit bank]} {
    return "$unit bank $bank"
  }
  regsub {\.u_ram$} $name {} name
  return $name
}

proc net_pins {net} {
  set loads {}
  set ports {}
  set macros {}
  set pin_inside 0
  foreach bterm [$net getBTerms] {
    lappend ports [bus_name [$bterm getName]]
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads ports
    }
    set box [$bterm getBBox]
    set pin_inside [expr {$pin_inside || [inside [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [macro_label $inst]
    }
    if {[$iterm isInputSignal]} {
      lappend loads [unit_of $inst]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set pin_inside [expr {$pin_inside || [inside $x $y]}]
  }
  return [list [lsort -unique $loads] $ports $macros $pin_inside]
}

# Pieces of a net in the window
# Global route guides are taken where the net has them, then routed wires, then the
# box of its pins. A guide or wire piece runs along its longer side; a guide of one
# gcell, which the router leaves at a via stack or a pin, counts as a point.
proc clip {low high window_low window_high} {
  return [expr {max(0, min($high, $window_high) - max($low, $window_low))}]
}

proc add_piece {layer x0 y0 x1 y1} {
  if {$x1 <= $::window_x0 || $x0 >= $::window_x1 || $y1 <= $::window_y0 || $y0 >= $::window_y1} {
    return
  }
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$::source eq "guides" && $width <= $::gcell && $height <= $::gcell} {
    set direction point
    set length 0
  } elseif {$width >= $height} {
    set direction H
    set length [clip $x0 $x1 $::window_x0 $::window_x1]
  } else {
    set direction V
    set length [clip $y0 $y1 $::window_y0 $::window_y1]
  }
  lappend ::pieces [list $layer $direction $length]
}

proc guide_pieces {net} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    add_piece [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc wire_pieces {net} {
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      add_piece [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

proc pin_pieces {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] > 1} {
    add_piece box [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  }
}

proc net_pieces {net} {
  set ::pieces {}
  set start [lsearch {guides wires pins} $::first_source]
  if {$start == 0 && [llength [$net getGuides]] > 0} {
    set ::source guides
    guide_pieces $net
  } elseif {$start <= 1 && [$net getWire] ne "NULL"} {
    set ::source wires
    wire_pieces $net
  } else {
    set ::source pins
    pin_pieces $net
  }
  return $::source
}

# STRIPE_SOURCE picks the first kind of shape to take (guides unless set).
set first_source [expr {[info exists ::env(STRIPE_SOURCE)] ? $::env(STRIPE_SOURCE) : "guides"}]
if {$first_source ni {guides wires pins}} {
  fail "STRIPE_SOURCE must be guides, wires or pins, not '$first_source'"
}

# Gcell size
# A guide no larger than a gcell in both directions is a point.
set grid [$block getGCellGrid]
set gcell 0
if {$grid ne "NULL"} {
  set grid_x [$grid getGridX]
  if {[llength $grid_x] > 1} {
    set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  }
}

# Nets in the window
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
lappend layers box
set nets_by_source {guides 0 wires 0 pins 0}
set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kind [net_pieces $net]
  if {[llength $::pieces] == 0} {
    continue
  }
  dict incr nets_by_source $kind
  set unit [net_unit $net]
  lassign [net_pins $net] loads ports macros pin_inside
  lappend crossing [list [$net getName] $unit $loads $ports $macros $pin_inside $::pieces]
}
if {[llength $crossing] == 0} {
  fail "no net crosses the window $window of $path"
}

# Totals by unit, layer and direction
set units {}
set ending {}
set count {}
set wire_length {}
set layer_length {}
set net_length {}
set port_pins {}
set macro_pins {}
set pairs {}
set pair_length {}
foreach entry $crossing {
  lassign $entry name unit loads ports macros pin_inside pieces
  dict incr units $unit
  dict incr ending $unit $pin_inside
  foreach piece $pieces {
    lassign $piece layer direction length
    dict incr count [list $unit $layer $direction]
    dict incr count [list all $layer $direction]
    dict incr wire_length [list $unit $direction] $length
    dict incr wire_length [list all $direction] $length
    dict incr layer_length [list $unit $layer] $length
    dict incr layer_length [list all $layer] $length
    dict incr net_length $name $length
  }
  foreach port $ports {
    dict incr port_pins [list $unit $port]
  }
  foreach macro $macros {
    dict incr macro_pins [list $unit $macro]
  }
  dict incr pairs [list $unit [join $loads ", "]]
  dict incr pair_length [list $unit [join $loads ", "]] [tcl::mathop::+ 0 {*}[lmap piece $pieces {lindex $piece 2}]]
}
set used_layers {}
foreach layer $layers {
  if {[dict size [dict filter $layer_length key [list all $layer]]] > 0} {
    lappend used_layers $layer
  }
}
set ordered_units [dict keys [lsort -integer -decreasing -index 1 -stride 2 $units]]

proc pieces_of {unit layer direction} {
  if {[dict exists $::count [list $unit $layer $direction]]} {
    return [dict get $::count [list $unit $layer $direction]]
  }
  return 0
}

proc length_of {unit direction} {
  if {[dict exists $::wire_length [list $unit $direction]]} {
    return [expr {[dict get $::wire_length [list $unit $direction]] / double($::dbu)}]
  }
  return 0.0
}

proc pins_of_unit {pins unit} {
  set found {}
  dict for {key number} $pins {
    if {[lindex $key 0] eq $unit} {
      dict set found [lindex $key 1] $number
    }
  }
  return $found
}

# Report
puts [format "window %.2f %.2f %.2f %.2f um of %s" [um $window_x0] [um $window_y0] [um $window_x1] [um $window_y1] $path]
puts [format "nets crossing %d (from guides %d, wires %d, pin boxes %d)" [llength $crossing] \
  [dict get $nets_by_source guides] [dict get $nets_by_source wires] [dict get $nets_by_source pins]]

puts "\nSegments in the window by unit, layer and direction (H, V; P for one-gcell guides)"
set header [format "%-16s %6s %6s %7s" unit nets "pin in" through]
foreach layer $used_layers {
  append header [format " %14s" $layer]
}
append header [format " %9s %9s" "H um" "V um"]
puts $header
foreach unit [concat $ordered_units all] {
  if {$unit eq "all"} {
    set nets [llength $crossing]
    set ends [tcl::mathop::+ {*}[dict values $ending]]
  } else {
    set nets [dict get $units $unit]
    set ends [dict get $ending $unit]
  }
  set line [format "%-16s %6d %6d %7d" $unit $nets $ends [expr {$nets - $ends}]]
  foreach layer $used_layers {
    set cell [format "%d/%d" [pieces_of $unit $layer H] [pieces_of $unit $layer V]]
    if {[pieces_of $unit $layer point] > 0} {
      append cell [format "/%dP" [pieces_of $unit $layer point]]
    }
    append line [format " %14s" $cell]
  }
  append line [format " %9.1f %9.1f" [length_of $unit H] [length_of $unit V]]
  puts $line
}

puts "\nWire length in the window by unit and layer (um), with the share of the window's wire"
set header [format "%-16s" unit]
foreach layer $used_layers {
  append header [format " %9s" $layer]
}
append header [format " %9s %6s" all share]
puts $header
set window_length [expr {[length_of all H] + [length_of all V]}]
foreach unit [concat $ordered_units all] {
  set line [format "%-16s" $unit]
  foreach layer $used_layers {
    set key [list $unit $layer]
    append line [format " %9.1f" [expr {[dict exists $layer_length $key] ? [dict get $layer_length $key] / double($dbu) : 0.0}]]
  }
  set total [expr {[length_of $unit H] + [length_of $unit V]}]
  append line [format " %9.1f %5.1f%%" $total [expr {$window_length > 0 ? 100.0 * $total / $window_length : 0.0}]]
  puts $line
}

puts "\nPins that the crossing nets reach, by the unit of the net"
puts [format "%-16s %6s %6s  %s" unit ports macro "ports by bus; macro pins by macro"]
foreach unit $ordered_units {
  set port_list [pins_of_unit $port_pins $unit]
  set macro_list [pins_of_unit $macro_pins $unit]
  set port_count [tcl::mathop::+ 0 {*}[dict values $port_list]]
  set macro_count [tcl::mathop::+ 0 {*}[dict values $macro_list]]
  set names [lmap {name pins} [lsort -integer -decreasing -index 1 -stride 2 $port_list] {format "%s %d" $name $pins}]
  lappend names {*}[lmap {name pins} [lsort -integer -decreasing -index 1 -stride 2 $macro_list] {format "%s %d" $name $pins}]
  puts [format "%-16s %6d %6d  %s" $unit $port_count $macro_count [join $names "; "]]
}

puts "\nNet groups by driving unit and the units of their loads, longest in the window first"
puts [format "%-16s %6s %9s  %s" unit nets "um" "loads in"]
set listed 0
foreach {key length} [lsort -integer -decreasing -index 1 -stride 2 $pair_length] {
  if {[incr listed] > $rows_listed} {
    break
  }
  lassign $key unit loads
  puts [format "%-16s %6d %9.1f  %s" $unit [dict get $pairs $key] [expr {$length / double($dbu)}] $loads]
}

puts "\nNets with the longest wire in the window"
puts [format "%-40s %-16s %9s  %s" net unit "um" "ports; macros"]
set listed 0
array set entry_of {}
foreach entry $crossing {
  set entry_of([lindex $entry 0]) $entry
}
foreach {name length} [lsort -integer -decreasing -index 1 -stride 2 $net_length] {
  if {[incr listed] > $rows_listed} {
    break
  }
  lassign $entry_of($name) name unit loads ports macros
  puts [format "%-40s %-16s %9.1f  %s" $name $unit [expr {$length / double($dbu)}] \
    [join [concat [lsort -unique $ports] [lsort -unique $macros]] " "]]
}

# Placed cells of each unit
set placed {}
puts "\nPlaced cells of the units above, with their box and centroid (um) and the share in the window"
puts [format "%-16s %7s %33s %17s %7s" unit cells "box x0 y0 x1 y1" centroid "inside"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set unit [unit_of $inst]
  if {![dict exists $units $unit]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend placed $unit [list $x $y [inside $x $y]]
}
foreach unit $ordered_units {
  if {![dict exists $placed $unit]} {
    continue
  }
  set points [dict get $placed $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cells [llength $points]
  set inside_count [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
  puts [format "%-16s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f%%" $unit $cells \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
    [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]] \
    [expr {[tcl::mathop::+ {*}$xs] / double($cells) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double($cells) / $dbu}] \
    [expr {100.0 * $inside_count / $cells}]]
}
