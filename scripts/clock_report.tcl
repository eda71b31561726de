# Clock insertion delay and skew at the port registers of each interface, at SS and FF

# Inputs
# CLOCK_REPORT_INPUT is the routed layout (DEF in openroad, .odb in the router) and
# CLOCK_REPORT_SPEF its extracted parasitics. CLOCK_REPORT_SPEF=none times with
# placement estimates instead, for a look at an unrouted layout; its figures are
# then marked as estimates.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set layout [setting CLOCK_REPORT_INPUT build/qdu/6_final.def]
set spef [setting CLOCK_REPORT_SPEF [file rootname $layout].spef]
set sdc [setting CLOCK_REPORT_SDC constraints/qdu_func.sdc]
set platform_dir [setting PLATFORM_DIR build/platform]

proc give_up {message} {
  puts "ERROR: $message"
  puts "CLOCK REPORT FAIL"
  exit 1
}

foreach file [list $layout $sdc $platform_dir/platform.tcl] {
  if {![file exists $file]} {
    give_up "$file does not exist"
  }
}
if {$spef ne "none" && ![file exists $spef]} {
  give_up "parasitics $spef do not exist"
}

# One session a corner
# The timer's multi-corner reports give no per-corner arrival at a pin, and
# sign-off times one corner a session, so this script runs itself once for each.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set failed 0
  foreach corner {SS FF} {
    set ::env(CLOCK_REPORT_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  if {$failed} {
    puts "CLOCK REPORT FAIL"
    exit 1
  }
  puts "CLOCK REPORT DONE"
  exit 0
}
set corner $::env(CLOCK_REPORT_CORNER)

# Layout and libraries
source $platform_dir/platform.tcl
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef {*}$::platform(tech_lef)
  foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
    read_lef $lef
  }
  read_def $layout
}
foreach lib $::platform(libs,$corner) {
  read_liberty $lib
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
  source $::platform(rc_setup)
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  read_spef $spef
  set source "extracted"
}

# Port registers by interface
# A register is on a port path when an input port's fan-out ends on it or an output
# port's fan-in starts from it. Clock gates are left out.
proc port_registers {prefix} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $prefix*] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  set registers [dict create]
  foreach cell $cells {
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"]
    if {[llength $clock_pin] == 1} {
      dict set registers [get_full_name $cell] $clock_pin
    }
  }
  return $registers
}


# Report
# The arrival is the latest rising edge at the register's clock pin.
set failed 0
set figures {}
puts "Clock arrival at the port registers at $corner ($source parasitics, ps)"
puts [format "%-10s %-6s %9s %9s %9s %9s %9s" interface corner registers mean min max skew]
foreach interface {quad warp cmpl grant apb} {
  set registers [port_registers ${interface}_]
  if {[dict size $registers] == 0} {
    puts "ERROR: no registers found on the ${interface}_ ports"
    set failed 1
    continue
  }
  set arrivals {}
  foreach {name pin} $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {[llength [get_property $pin clocks]] == 0 || ![string is double -strict $arrival]} {
      puts "ERROR: no clock arrives at $name"
      set failed 1
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$high - $low}]
  puts [format "%-10s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $interface $corner [llength $arrivals] $mean $low $high $skew]
  lappend figures [format "FIGURE clock_latency_%s_%s_ps %.1f" $interface $corner $mean]
  lappend figures [format "FIGURE clock_skew_%s_%s_ps %.1f" $interface $corner $skew]
}
puts [join $figures \n]
if {$spef eq "none"} {
  puts "NOTE: figures from placement estimates, not from the routed layout"
}
if {$failed} {
  puts "ERROR: clock report at $corner incomplete"
  exit 1
}
exit 0
