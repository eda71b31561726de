# Hand-off views read back against the routed layout and the constraints by mode

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set results [setting RESULTS_DIR build/qdu]
set part [setting PART qdu]
set layout [setting CHECK_VIEWS_DEF $results/6_final.def]
set parasitics [setting CHECK_VIEWS_SPEF $results/6_final.spef]

# Views of the part
# Every view names the part's cell. The flow's own GDS, netlist and SPEF name the cell
# qdu and are qdu's views, and a derivative's views are copies of them in the views
# folder under its own name.
set views $results/views
if {$part eq "qdu"} {
  set gds_view $results/6_final.gds
  set netlist_view $results/6_final.v
  set spef_view $results/6_final.spef
} else {
  set gds_view $views/$part.gds
  set netlist_view $views/$part.v
  set spef_view $views/$part.spef
}

# One view in OpenROAD
# OpenROAD runs this script once a file, so that nothing of another view is left behind.
# Each session prints its figures as tagged lines for the part below, and brackets the
# read of the file itself between READ BEGIN and READ END.
if {[info commands read_def] ne ""} {
  source [setting PLATFORM_DIR build/platform]/platform.tcl
  set file $::env(CHECK_VIEWS_FILE)

  switch $::env(CHECK_VIEWS_SESSION) {
    constraints - view {
      # The constraints are read after the parasitics, as the views were written. A
      # constraint view is timed on the netlist and SPEF views, as a cluster reads them,
      # and the constraints on the routed DEF.
      read_lef {*}$::platform(tech_lef)
      foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
        read_lef $lef
      }
      foreach lib $::platform(libs,SS) {
        read_liberty $lib
      }
      if {$::env(CHECK_VIEWS_SESSION) eq "view"} {
        read_verilog $netlist_view
        link_design $part
        source $::platform(rc_setup)
        read_spef $spef_view
      } else {
        read_def $layout
        source $::platform(rc_setup)
        read_spef $parasitics
      }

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
      puts "DESIGN [$block getName]"
      puts "INSTANCES [llength [$block getInsts]]"
      foreach port [$block getBTerms] {
        puts "PORT [$port getName] [$port getSigType] [$port getIoType]"
      }
    }

    netlist {
      read_lef {*}$::platform(tech_lef)
      foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
        read_lef $lef
      }
      puts "READ BEGIN"
      read_verilog $file
      puts "READ END"
      link_design $part

      set block [ord::get_db_block]
      puts "DESIGN [$block getName]"
      puts "INSTANCES [llength [$block getInsts]]"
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
        foreach master [$library getMasters] {
          puts "MACRO [$master getName]"
        }
        set master [$library findMaster $part]
        if {$master eq "NULL"} {
          continue
        }
        puts [format "SIZE %.3f %.3f" [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
        foreach pin [$master getMTerms] {
          puts "PIN [$pin getName] [$pin getSigType] [$pin getIoType] [llength [$pin getMPins]]"
        }
      }
    }

    liberty {
      puts "READ BEGIN"
      read_liberty $file
      puts "READ END"

      foreach library [get_libs *] {
        puts "LIBRARY [get_name $library]"
      }
      foreach cell [get_lib_cells */*] {
        puts "CELL [get_name $cell]"
      }
      set cell [get_lib_cells -quiet */$part]
      if {![llength $cell]} {
        exit 0
      }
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
      puts $out "  $part u_block (.core_clk(core_clk), .grant_valid(grant_valid));"
      puts $out "endmodule"
      close $out
      read_lef {*}$::platform(tech_lef)
      read_lef $views/$part.lef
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

proc names {list} {
  set shown [lrange $list 0 3]
  if {[llength $list] > 4} {
    lappend shown "and [expr {[llength $list] - 4}] more"
  }
  return [join $shown ", "]
}

foreach input [list $layout $parasitics] {
  if {![file readable $input]} {
    puts "ERROR: $input does not exist"
    exit 2
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Sessions
# The layout, the abstract LEF and each corner's Liberty model go first, since they are
# short, then the GDS and the netlist, then both modes' constraints and their views.
set sessions [list layout layout $layout]
foreach {name kind file} [list lef lef $views/$part.lef ss liberty $views/${part}_ss.lib \
    tt liberty $views/${part}_tt.lib ff liberty $views/${part}_ff.lib gds gds $gds_view \
    netlist netlist $netlist_view] {
  if {![file readable $file]} {
    fail "$name: view $file is missing or unreadable"
    continue
  }
  lappend sessions $name $kind $file
}

# Files of another cell
# A view left in the folder under another name, such as the abstract qdu.lef of a
# release in which every part named its cell qdu, would reach the cluster with the rest.
set strays {}
foreach file [lsort [glob -nocomplain -directory $views -tails *]] {
  if {![string match $part.* $file] && ![string match ${part}_* $file]} {
    lappend strays $file
  }
}
if {[llength $strays]} {
  fail "views: $views holds [llength $strays] files not named for $part ([names $strays])"
}

# Constraint views name the cell
proc check_current_design {name file text} {
  set lines [regexp -all -inline -line {^\s*current_design\s+(\S+)} $text]
  set designs [lsort -unique [lmap {line design} $lines {set design}]]
  if {$designs ne [list $::part]} {
    fail "$name: $file sets current_design [expr {[llength $designs] ? [join $designs ", "] : "nowhere"}], not $::part"
  }
}

set models $views/$part.sdc
if {![file readable $models]} {
  fail "models: view $models is missing or unreadable"
} else {
  check_current_design models $models [read_text $models]
}

# The functional view of each grade of the part, and the shift view
set view_modes [setting VIEW_MODES {func 1g_func shift}]
foreach mode $view_modes {
  set view $views/${part}_$mode.sdc
  set constraints constraints/qdu_$mode.sdc
  if {![file readable $view]} {
    fail "$mode: view $view is missing or unreadable"
    continue
  }

  # A view must stand alone
  set text [read_text $view]
  if {[regexp -line {^\s*source\s} $text] || [string match "*sdc.tcl*" $text]} {
    fail "$mode: $view sources another file"
  }
  check_current_design $mode $view $text

  lappend sessions ${mode}_constraints constraints $constraints ${mode}_view view $view
}

# GDS in KLayout
# The session lists the top cells. A derivative's GDS must also equal the flow's GDS
# once that one's top cell takes the part's name.
set gds_reader {
import sys
import klayout.db as db

view, source, part = sys.argv[1:]
try:
    layout = db.Layout()
    print("READ BEGIN")
    layout.read(view)
    print("READ END")
    print("TOP", *[cell.name for cell in layout.top_cells()])
    print("CELLS", layout.cells())
    if source != view:
        flow = db.Layout()
        flow.read(source)
        for cell in flow.top_cells():
            cell.name = part
        print("SAME", int(db.LayoutDiff().compare(flow, layout, db.LayoutDiff.Silent)))
except Exception as error:
    print(f"Error: {error}")
    sys.exit(1)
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
    if {$kind eq "gds"} {
      set command [list python3 -c $gds_reader $file $results/6_final.gds $part 2>@1]
    } else {
      set command [list $openroad -no_init -no_splash -exit -threads 1 [file normalize [info script]] 2>@1]
    }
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
set design -
set instances -
regexp -line {^DESIGN (\S+)$} $text -> design
regexp -line {^INSTANCES (\d+)$} $text -> instances
if {[dict get $found exited] || ![regexp {DIE (\S+) (\S+)} $text -> die_width die_height] || ![dict size $ports]} {
  fail "layout: $layout did not read ([dict get $found cause])"
  set die_width -
  set die_height -
}

set row "%-7s %-32s %-8s %8s %6s %-17s %6s %7s %-8s %8s %6s %11s"
puts [format $row view file cell warnings errors size inputs outputs supplies "arc sets" arcs grant_valid]
puts [format $row layout $layout $design - - "$die_width x $die_height" [count $ports INPUT] [count $ports OUTPUT] \
  [join $supplies " "] - - -]

# A view that names another cell
proc check_names {name file kind names} {
  if {$names ne [list $::part]} {
    fail "$name: $file names the $kind [expr {[llength $names] ? [join $names ", "] : "nothing"}], not $::part"
  }
}

# A derivative's copy of a flow's file
# The copy must equal the file line for line, but for the one line whose pattern gives
# the cell's name. The rest is compared in blocks, and line by line only in the first
# block that differs.
proc compare_copy {name copy source pattern} {
  set ours [open $copy rb]
  set theirs [open $source rb]
  set line 0
  while {1} {
    set ours_ended [expr {[gets $ours first] < 0}]
    set theirs_ended [expr {[gets $theirs second] < 0}]
    if {$ours_ended || $theirs_ended} {
      set same [expr {$ours_ended && $theirs_ended}]
      incr line [expr {!$same}]
      break
    }
    incr line
    if {$first eq $second} {
      continue
    }
    set same [expr {[regexp $pattern $first -> renamed] && [regexp $pattern $second -> original] &&
      [string map [list $renamed $original] $first] eq $second}]
    while {$same && !([eof $ours] && [eof $theirs])} {
      set block [read $ours 1048576]
      set other [read $theirs 1048576]
      if {$block eq $other} {
        incr line [expr {[string length $block] - [string length [string map {\n {}} $block]]}]
        continue
      }
      set same 0
      foreach first [split $block \n] second [split $other \n] {
        incr line
        if {$first ne $second} {
          break
        }
      }
    }
    break
  }
  close $ours
  close $theirs
  if {!$same} {
    fail "$name: $copy differs from $source on line $line"
  }
}

# Abstract LEF
if {[dict exists $files lef]} {
  set file [dict get $files lef]
  set found [session lef]
  set text [dict get $found text]
  set macros [lmap {line macro} [regexp -all -inline -line {^MACRO (\S+)$} $text] {set macro}]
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
  } elseif {![regexp {SIZE (\S+) (\S+)} $text -> width height]} {
    fail "lef: $file holds no macro $part[expr {[llength $macros] ? " but [join $macros ", "]" : ""}]"
  } else {
    puts [format $row lef $file [join $macros ", "] [dict get $found warnings] [dict get $found errors] \
      "$width x $height" [count $pins INPUT] [count $pins OUTPUT] [join [dict keys $supplies] " "] - - -]
    check_names lef $file macro $macros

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
  set cells [lmap {line cell} [regexp -all -inline -line {^CELL (\S+)$} $text] {set cell}]
  set libraries [lmap {line library} [regexp -all -inline -line {^LIBRARY (\S+)$} $text] {set library}]
  if {$libraries ne [list ${part}_$corner]} {
    fail "$corner: $file names the library [join $libraries ", "], not ${part}_$corner"
  }
  check_names $corner $file cell $cells
  if {$part ni $cells} {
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
  puts [format $row $corner $file [join $cells ", "] [dict get $found warnings] [dict get $found errors] - \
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

# GDS
if {[dict exists $files gds]} {
  set file [dict get $files gds]
  set found [session gds]
  set text [dict get $found text]
  if {[dict get $found exited] || ![regexp -line {^TOP ?(.*)$} $text -> tops] || ![regexp {CELLS (\d+)} $text -> cells]} {
    fail "gds: $file did not read ([dict get $found cause])"
  } else {
    puts [format $row gds $file [join $tops ", "] [dict get $found warnings] [dict get $found errors] "$cells cells" \
      - - - - - -]
    check_names gds $file "top cell" $tops
    if {$tops eq [list $part] && [regexp {SAME 0} $text]} {
      fail "gds: $file differs from $results/6_final.gds in more than the top cell's name"
    }
  }
}

# Netlist
if {[dict exists $files netlist]} {
  set file [dict get $files netlist]
  set found [session netlist]
  set text [dict get $found text]
  set pins {}
  foreach {line pin type direction} [regexp -all -inline -line {^PORT (\S+) (\S+) (\S+)$} $text] {
    dict set pins $pin $direction
  }
  set modules [lmap {line module} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read_text $file]] {set module}]
  check_names netlist $file module $modules
  if {[dict get $found exited] || ![dict get $found read] || ![regexp -line {^INSTANCES (\d+)$} $text -> count]} {
    fail "netlist: $file did not read or link as $part ([dict get $found cause])"
  } else {
    puts [format $row netlist $file [join $modules ", "] [dict get $found warnings] [dict get $found errors] \
      "$count instances" [count $pins INPUT] [count $pins OUTPUT] - - - -]
    if {[dict get $found errors]} {
      fail "netlist: [dict get $found errors] errors on reading $file"
    }
    if {[dict size $ports]} {
      compare_pins netlist $pins
    }
    if {$instances ne "-" && $count != $instances} {
      fail "netlist: $count instances, the routed layout has $instances"
    }
  }
  if {$file ne "$results/6_final.v"} {
    compare_copy netlist $file $results/6_final.v {^module ([^\s(]+)}
  }
}

# SPEF
# The constraint views' sessions read and time it.
if {![file readable $spef_view]} {
  fail "spef: view $spef_view is missing or unreadable"
} else {
  set channel [open $spef_view]
  set names {}
  for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN "([^"]*)"} $text -> name]} {
      lappend names $name
    }
  }
  close $channel
  puts [format $row spef $spef_view [join $names ", "] - - - - - - - - -]
  check_names spef $spef_view design $names
  if {$spef_view ne "$results/6_final.spef"} {
    compare_copy spef $spef_view $results/6_final.spef {^\*DESIGN "([^"]*)"}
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
