# Hand-off views read back against the routed layout and the constraints by mode

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set results [setting RESULTS_DIR build/qdu]
set layout [setting CHECK_VIEWS_DEF $results/6_final.def]
set parasitics [setting CHECK_VIEWS_SPEF $results/6_final.spef]

# One view in OpenROAD
# OpenROAD runs this script once a file, so that nothing of another view is left behind.
# Each session prints its figures as tagged lines for the part below, and brackets the
# read of the file itself between READ BEGIN and READ END.
if {[info commands read_def] ne ""} {
  source [setting PLATFORM_DIR build/platform]/platform.tcl
  set file $::env(CHECK_VIEWS_FILE)

  switch $::env(CHECK_VIEWS_SESSION) {
    constraints {
      # The constraints are read after the parasitics, as the views were written.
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
      puts "READ BEGIN"
      read_sdc $file
      puts "READ END"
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
    }

    layout {
      read_lef {*}$::platform(tech_lef)
      foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
        read_lef $lef
      }
      read_def $file

      set block [ord::get_db_block]
      set micron [expr {double([$block getDbUnitsPerMicron])}]
      set die [$block getDieArea]
      puts [format "DIE %.3f %.3f" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
      foreach port [$block getBTerms] {
        puts "PORT [$port getName] [$port getSigType] [$port getIoType]"
      }
    }

    lef {
      read_lef {*}$::platform(tech_lef)
      puts "READ BEGIN"
      read_lef $file
      puts "READ END"

      set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
      foreach library [[ord::get_db] getLibs] {
        set master [$library findMaster qdu]
        if {$master eq "NULL"} {
          continue
        }
        puts [format "MACRO %.3f %.3f" [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
        foreach pin [$master getMTerms] {
          puts "PIN [$pin getName] [$pin getSigType] [$pin getIoType] [llength [$pin getMPins]]"
        }
      }
    }

    liberty {
      puts "READ BEGIN"
      read_liberty $file
      puts "READ END"

      set cell [get_lib_cells -quiet */qdu]
      if {![llength $cell]} {
        puts "CELL missing"
        exit 0
      }
      puts "CELL qdu"
      foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
          puts "PIN [get_name $pin] [string map {BIDIRECT INOUT TRISTATE OUTPUT} [string toupper [get_property $pin direction]]]"
        }
      }
      set arcs 0
      foreach arc_set [$cell timing_arc_sets] {
        incr arcs [llength [$arc_set timing_arcs]]
      }
      puts "ARCS [llength [$cell timing_arc_sets]] $arcs"

      # Clock to output of grant_valid
      # A netlist needs a LEF master for its one instance, so the abstract LEF is read here
      # too. The clock is propagated to keep the block's own clock tree in the figure.
      set probe [file rootname $::env(CHECK_VIEWS_LOG)].v
      set out [open $probe w]
      puts $out "module qdu_probe (core_clk, grant_valid);"
      puts $out "  input core_clk;"
      puts $out "  output grant_valid;"
      puts $out "  qdu u_qdu (.core_clk(core_clk), .grant_valid(grant_valid));"
      puts $out "endmodule"
      close $out
      read_lef {*}$::platform(tech_lef)
      read_lef $results/views/qdu.lef
      read_verilog $probe
      link_design qdu_probe

      set period 1250
      create_clock -name core_clk -period $period [get_ports core_clk]
      set_propagated_clock [all_clocks]
      set_output_delay 0 -clock core_clk [get_ports grant_valid]
      # With no output delay the arrival is the period less the slack.
      set path [find_timing_paths -path_delay max -to [get_ports grant_valid]]
      puts [format "CLOCK TO OUTPUT %.2f" [expr {$period - [get_property $path slack]}]]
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
# The layout, the abstract LEF and each corner's Liberty model go first, since they are
# short, then both modes' constraints and their views.
set views $results/views
set sessions [list layout layout $layout]
foreach {name kind file} [list lef lef $views/qdu.lef ss liberty $views/qdu_ss.lib \
    tt liberty $views/qdu_tt.lib ff liberty $views/qdu_ff.lib] {
  if {![file readable $file]} {
    fail "$name: view $file is missing or unreadable"
    continue
  }
  lappend sessions $name $kind $file
}

# The functional view of each grade of the part, and the shift view
set view_modes [setting VIEW_MODES {func 1g_func shift}]
foreach mode $view_modes {
  set view $views/qdu_$mode.sdc
  set constraints constraints/qdu_$mode.sdc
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

  lappend sessions ${mode}_constraints constraints $constraints ${mode}_view constraints $view
}

# Up to NUM_THREADS sessions of one thread each run side by side.
set openroad [setting OPENROAD openroad]
set jobs [setting NUM_THREADS 4]
set logs [setting CHECK_DIR build/checks]/views
file mkdir $logs
set queue $sessions
set running {}
set files {}
set outputs {}
while {[llength $queue] || [llength $running]} {
  while {[llength $queue] && [llength $running] / 2 < $jobs} {
    set queue [lassign $queue name kind file]
    set ::env(CHECK_VIEWS_SESSION) $kind
    set ::env(CHECK_VIEWS_FILE) $file
    set ::env(CHECK_VIEWS_LOG) $logs/check_views_$name.log
    set command [list $openroad -no_init -no_splash -exit -threads 1 [file normalize [info script]] 2>@1]
    lappend running $name [open |$command]
    dict set files $name $file
  }
  set running [lassign $running name channel]
  set text [read $channel]
  set exited [catch {close $channel}]
  set out [open $logs/check_views_$name.log w]
  puts -nonewline $out $text
  close $out
  dict set outputs $name [list $exited $text]
}

# Figures of one session
proc session {name} {
  lassign [dict get $::outputs $name] exited text
  set found [dict create exited $exited text $text read 0 warnings 0 errors 0 cause "see $::logs/check_views_$name.log"]
  if {[regexp -line {^(?:\[ERROR \S+\] |Error: )(.*)$} $text -> cause]} {
    dict set found cause [string trim $cause]
  }
  if {[regexp {READ BEGIN\n(.*)READ END\n} $text -> messages]} {
    dict set found read 1
    dict set found warnings [regexp -all -line {^.*(WARNING|Warning)} $messages]
    dict set found errors [regexp -all -line {^.*(ERROR|Error)} $messages]
  }
  return $found
}

proc names {list} {
  set shown [lrange $list 0 3]
  if {[llength $list] > 4} {
    lappend shown "and [expr {[llength $list] - 4}] more"
  }
  return [join $shown ", "]
}

# Pins of a view against the ports of the routed layout
proc compare_pins {name pins} {
  global ports
  set missing {}
  set turned {}
  set extra {}
  dict for {port direction} $ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
      lappend turned "$port [dict get $pins $port]"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $ports $pin]} {
      lappend extra $pin
    }
  }
  if {[llength $missing]} {
    fail "$name: no pin for [llength $missing] ports of the layout ([names $missing])"
  }
  if {[llength $extra]} {
    fail "$name: [llength $extra] pins that are no port of the layout ([names $extra])"
  }
  if {[llength $turned]} {
    fail "$name: [llength $turned] pins with another direction than in the layout ([names $turned])"
  }
}

proc count {pins direction} {
  return [llength [lsearch -all -exact [dict values $pins] $direction]]
}

# Routed layout
set found [session layout]
set text [dict get $found text]
set ports {}
set supplies {}
foreach {line port type direction} [regexp -all -inline -line {^PORT (\S+) (\S+) (\S+)$} $text] {
  if {$type eq "SIGNAL"} {
    dict set ports $port $direction
  } else {
    lappend supplies $port
  }
}
if {[dict get $found exited] || ![regexp {DIE (\S+) (\S+)} $text -> die_width die_height] || ![dict size $ports]} {
  fail "layout: $layout did not read ([dict get $found cause])"
  set die_width -
  set die_height -
}

set row "%-6s %-32s %8s %6s %-17s %6s %7s %-8s %8s %6s %11s"
puts [format $row view file warnings errors size inputs outputs supplies "arc sets" arcs grant_valid]
puts [format $row layout $layout - - "$die_width x $die_height" [count $ports INPUT] [count $ports OUTPUT] \
  [join $supplies " "] - - -]

# Abstract LEF
if {[dict exists $files lef]} {
  set file [dict get $files lef]
  set found [session lef]
  set text [dict get $found text]
  set pins {}
  set supplies {}
  set bare {}
  foreach {line pin type direction shapes} [regexp -all -inline -line {^PIN (\S+) (\S+) (\S+) (\d+)$} $text] {
    if {$type eq "SIGNAL"} {
      dict set pins $pin $direction
    } else {
      dict set supplies $pin $type
    }
    if {$shapes == 0} {
      lappend bare $pin
    }
  }
  if {![dict get $found read]} {
    fail "lef: $file did not read ([dict get $found cause])"
  } elseif {[dict get $found errors]} {
    fail "lef: [dict get $found errors] errors on reading $file"
  } elseif {![regexp {MACRO (\S+) (\S+)} $text -> width height]} {
    fail "lef: $file holds no macro qdu"
  } else {
    puts [format $row lef $file [dict get $found warnings] [dict get $found errors] "$width x $height" \
      [count $pins INPUT] [count $pins OUTPUT] [join [dict keys $supplies] " "] - - -]

    # The abstract must cover exactly the routed die
    if {$die_width ne "-" && ($width != $die_width || $height != $die_height)} {
      fail "lef: macro size $width x $height, the routed die is $die_width x $die_height"
    }
    if {[dict size $ports]} {
      compare_pins lef $pins
    }
    foreach {supply type} {VDD POWER VSS GROUND} {
      if {![dict exists $supplies $supply] || [dict get $supplies $supply] ne $type} {
        fail "lef: no $type pin $supply"
      }
    }
    if {[llength $bare]} {
      fail "lef: [llength $bare] pins without a shape ([names $bare])"
    }
  }
}

# Liberty models
set clock_to_output {}
foreach corner {ss tt ff} {
  if {![dict exists $files $corner]} {
    continue
  }
  set file [dict get $files $corner]
  set found [session $corner]
  set text [dict get $found text]
  set pins {}
  foreach {line pin direction} [regexp -all -inline -line {^PIN (\S+) (\S+)$} $text] {
    dict set pins $pin $direction
  }
  if {![dict get $found read]} {
    fail "$corner: $file did not read ([dict get $found cause])"
    continue
  }
  if {[dict get $found errors]} {
    fail "$corner: [dict get $found errors] errors on reading $file"
  }
  if {[regexp -line {^CELL missing$} $text]} {
    fail "$corner: $file holds no cell qdu"
    continue
  }
  if {![regexp {ARCS (\S+) (\S+)} $text -> arc_sets arcs]} {
    fail "$corner: $file was not read to the end, see $logs/check_views_$corner.log"
    continue
  }
  set delay -
  if {[regexp {CLOCK TO OUTPUT (\S+)} $text -> delay]} {
    dict set clock_to_output $corner $delay
  } else {
    fail "$corner: no clock to output of grant_valid ([dict get $found cause])"
  }
  puts [format $row $corner $file [dict get $found warnings] [dict get $found errors] - \
    [count $pins INPUT] [count $pins OUTPUT] - $arc_sets $arcs $delay]
  if {[dict size $ports]} {
    compare_pins $corner $pins
  }
}

# The fast corner must give the shortest clock to output and the slow one the longest.
if {[dict size $clock_to_output] == 3} {
  if {!([dict get $clock_to_output ff] < [dict get $clock_to_output tt] &&
      [dict get $clock_to_output tt] < [dict get $clock_to_output ss])} {
    set listed [lmap {corner delay} $clock_to_output {format "%s %s" [string toupper $corner] $delay}]
    fail "clock to output of grant_valid not in the order FF < TT < SS ([join $listed ", "])"
  }
}

# Constraints by mode
proc figures {mode kind} {
  set name ${mode}_$kind
  set found [session $name]
  set text [dict get $found text]
  set values [dict create warnings [expr {[dict get $found warnings] + [dict get $found errors]}]]
  foreach {key pattern} {
    setup {worst slack max (\S+)} hold {worst slack min (\S+)} tns {tns max (\S+)}
    setup_in {port slack max inputs (\S+)} setup_out {port slack max outputs (\S+)}
    hold_in {port slack min inputs (\S+)} hold_out {port slack min outputs (\S+)}
  } {
    if {[regexp $pattern $text -> value]} {
      dict set values $key $value
    }
  }
  if {[dict get $found exited] || ![dict get $found read] || [dict size $values] < 8} {
    fail "$mode: [dict get $::files $name] did not read or time, see $::logs/check_views_$name.log"
    return {}
  }
  return $values
}

set columns {warnings setup hold tns setup_in setup_out hold_in hold_out}
set row "%-7s %-30s %8s %8s %6s %5s %8s %9s %7s %8s"
puts [format $row mode constraints warnings setup hold TNS "in setup" "out setup" "in hold" "out hold"]
foreach mode $view_modes {
  if {![dict exists $files ${mode}_view]} {
    continue
  }
  set results_of {}
  foreach kind {constraints view} {
    set found [figures $mode $kind]
    dict set results_of $kind $found
    if {[dict size $found]} {
      puts [format $row $mode [dict get $files ${mode}_$kind] {*}[lmap column $columns {dict get $found $column}]]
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
