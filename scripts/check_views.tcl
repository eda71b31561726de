# Constraint views of both modes read back against the modes' own constraints

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set results [setting RESULTS_DIR build/qdu]
set layout [setting CHECK_VIEWS_DEF $results/6_final.def]
set parasitics [setting CHECK_VIEWS_SPEF $results/6_final.spef]

# One constraint file on the routed layout
# This part runs in OpenROAD, once a file, so that no constraint of another file is left
# behind. The file is read after the parasitics, as the views were written.
if {[info commands read_def] ne ""} {
  source [setting PLATFORM_DIR build/platform]/platform.tcl
  read_lef {*}$::platform(tech_lef)
  foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
    read_lef $lef
  }
  foreach lib $::platform(libs,SS) {
    read_liberty $lib
  }
  read_def $layout
  source $::platform(rc_setup)
  read_spef $parasitics

  set ::clock_tree_built 1
  puts "CONSTRAINTS BEGIN"
  read_sdc $::env(CHECK_VIEWS_SDC)
  puts "CONSTRAINTS END"
  set_propagated_clock [all_clocks]

  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach side {max min} {
    foreach {label ports} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set worst ""
      foreach path [find_timing_paths -path_delay $side {*}$ports -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "port slack %s %s %.2f" $side $label $worst]
    }
  }
  exit 0
}

set failures {}
set port_tolerance 2.0

proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

foreach input [list $layout $parasitics] {
  if {![file readable $input]} {
    puts "ERROR: $input does not exist"
    exit 2
  }
}

# Sessions
# Each mode's constraints and its view are timed in sessions of their own, all four side by side.
set openroad [setting OPENROAD openroad]
set logs [setting CHECK_DIR build/checks]/views
file mkdir $logs
set sessions {}
foreach mode {func shift} {
  set view $results/views/qdu_$mode.sdc
  set constraints [setting SDC_[string toupper $mode] constraints/qdu_$mode.sdc]
  if {![file readable $view]} {
    fail "$mode: view $view is missing or unreadable"
    continue
  }

  # A view must stand alone
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s} $text] || [string match "*sdc.tcl*" $text]} {
    fail "$mode: $view sources another file"
  }

  foreach {kind file} [list constraints $constraints view $view] {
    set ::env(CHECK_VIEWS_SDC) $file
    set command [list $openroad -no_init -no_splash -exit -threads 1 [file normalize [info script]] 2>@1]
    dict set sessions $mode $kind [list $file [open |$command]]
  }
}

# Figures
proc figures {mode kind file channel} {
  set log $::logs/check_views_${mode}_$kind.log
  set text [read $channel]
  set exited [catch {close $channel}]
  set out [open $log w]
  puts -nonewline $out $text
  close $out

  set reading [regexp {CONSTRAINTS BEGIN\n(.*)CONSTRAINTS END} $text -> messages]
  set warnings [llength [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} [expr {$reading ? $messages : ""}]]]
  set found [dict create warnings $warnings]
  foreach {key pattern} {
    setup {worst slack max (\S+)} hold {worst slack min (\S+)} tns {tns max (\S+)}
    setup_in {port slack max inputs (\S+)} setup_out {port slack max outputs (\S+)}
    hold_in {port slack min inputs (\S+)} hold_out {port slack min outputs (\S+)}
  } {
    if {[regexp $pattern $text -> value]} {
      dict set found $key $value
    }
  }
  if {$exited || !$reading || [dict size $found] < 8} {
    fail "$mode: $file did not read or time, see $log"
    return {}
  }
  return $found
}

set columns {warnings setup hold tns setup_in setup_out hold_in hold_out}
set row "%-6s %-30s %8s %8s %6s %5s %8s %9s %7s %8s"
puts [format $row mode constraints warnings setup hold TNS "in setup" "out setup" "in hold" "out hold"]
dict for {mode kinds} $sessions {
  set results_of {}
  dict for {kind session} $kinds {
    lassign $session file channel
    set found [figures $mode $kind $file $channel]
    dict set results_of $kind $found
    if {[dict size $found]} {
      puts [format $row $mode $file {*}[lmap column $columns {dict get $found $column}]]
    }
  }
  set view [dict get $results_of view]
  set constraints [dict get $results_of constraints]
  if {![dict size $view] || ![dict size $constraints]} {
    continue
  }
  if {[dict get $view warnings] > 0} {
    fail "$mode: the view gives [dict get $view warnings] warnings on reading"
  }
  foreach key {setup hold tns} {
    if {[dict get $view $key] ne [dict get $constraints $key]} {
      fail "$mode: $key [dict get $view $key] from the view, [dict get $constraints $key] from the constraints"
    }
  }

  # Port paths
  # The port budgets count from the register nearest the mean clock arrival. The router
  # and OpenROAD time the tree a little differently and may pick different registers, so
  # the port paths may move by about a picosecond. Up to 2 ps is allowed.
  foreach key {setup_in setup_out hold_in hold_out} {
    if {abs([dict get $view $key] - [dict get $constraints $key]) > $port_tolerance} {
      fail "$mode: port $key [dict get $view $key] from the view, [dict get $constraints $key] from the constraints"
    }
  }
}

if {[llength $failures]} {
  puts "CHECK VIEWS FAIL"
  exit 1
}
puts "CHECK VIEWS PASS"
exit 0
