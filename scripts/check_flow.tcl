# Placed design against its constraints, macro rules and supply connections

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [setting CHECK_DEF build/qdu/3_place.def]
set mode [setting CHECK_MODE func]
set reports [setting RESULTS_DIR build/qdu]/reports
set sdc [setting SDC_[string toupper $mode] constraints/qdu_$mode.sdc]
source [setting PLATFORM_DIR build/platform]/platform.tcl
set failures {}

proc judge {name problems} {
  global failures
  if {[llength $problems]} {
    puts [format "FAIL %-22s %d, such as %s" $name [llength $problems] [join [lrange $problems 0 4] ", "]]
    lappend failures $name
  } else {
    puts [format "ok   %-22s" $name]
  }
}

proc finish {what} {
  global failures
  if {[llength $failures]} {
    puts "check_flow $what: [llength $failures] failed"
    exit 1
  }
  puts "check_flow $what: passed"
  exit 0
}

# Endpoints that no mode times
# A mode may leave endpoints without a timed path (the functional mode the first scan
# input of each chain, the shift mode the flops behind clock gates whose test enable it
# holds), as long as another mode times them. This step reads the lists of the mode runs.
if {$mode eq "endpoints"} {
  set common {}
  set first 1
  foreach file [glob -nocomplain $reports/unconstrained_*.txt] {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    if {$first} {
      set common $names
    } else {
      set common [lmap name $common {if {$name in $names} {set name} else continue}]
    }
    set first 0
  }
  if {$first} {
    lappend failures "no mode lists"
    puts "FAIL no list of unconstrained endpoints in $reports"
  }
  judge "endpoints" [lsearch -all -inline -not $common {}]
  finish endpoints
}

# Views and layout
read_lef $::platform(tech_lef)
foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
  read_lef $lef
}
foreach lib $::platform(libs,SS) {
  read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]

# Names that match nothing
# Each query of the constraints is watched, and one that finds no object is a fault.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::watched_$command ::$command
}
judge "$mode names" $unmatched

# Unconstrained endpoints
source $::platform(rc_setup)
estimate_parasitics -placement
# Each mode writes its list here, and the endpoints step judges them together.
with_output_to_variable checks {check_setup -verbose -unconstrained_endpoints}
set endpoints [lmap line [lrange [split [string trim $checks] \n] 1 end] {string trim $line}]
file mkdir $reports
set channel [open $reports/unconstrained_$mode.txt w]
puts $channel [join $endpoints \n]
close $channel
puts [format "     %-22s %d, judged with the other modes" "$mode endpoints" [llength $endpoints]]

# Macros
# Each memory is fixed, on the manufacturing grid, inside the core and clear of the others.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name not fixed"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend illegal "$name off the grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
    set rival [$other getBBox]
    if {[$box xMin] < [$rival xMax] && [$rival xMin] < [$box xMax] && [$box yMin] < [$rival yMax] && [$rival yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
# qdu_s has sixteen scoreboard banks in place of eight.
set expected [expr {[setting PART qdu] eq "qdu_s" ? 21 : 13}]
if {[llength $macros] != $expected} {
  lappend illegal "[llength $macros] macros in place of $expected"
}
judge "macros" $illegal

# Supplies
# Every supply pin of every instance, memories and taps included, is on a supply net.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net_name [list $::platform(power_net) $::platform(ground_net)] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
    lappend open_pins "$net_name has no grid"
  }
}
judge "supplies" $open_pins

finish $mode
