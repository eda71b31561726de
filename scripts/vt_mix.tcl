# Standard cells by threshold flavour, with the specification's Vt limits

# Inputs
# The layout comes as the first argument or VT_MIX_INPUT, a DEF or (in the router) an .odb.
if {[info exists ::argv] && [regexp {\.(def|odb)$} [lindex $::argv 0]]} {
  set layout [lindex $::argv 0]
} elseif {[info exists ::env(VT_MIX_INPUT)]} {
  set layout $::env(VT_MIX_INPUT)
} else {
  puts "ERROR: give a DEF or .odb as argument or in VT_MIX_INPUT"
  exit 2
}
if {![file exists $layout]} {
  puts "ERROR: $layout does not exist"
  exit 2
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
set min_rvt_pct 30.0

# Layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  source $platform_dir/platform.tcl
  read_lef {*}$::platform(tech_lef)
  foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
    read_lef $lef
  }
  # The kit's SLVT cell LEF is read as well, in place, so that an SLVT instance
  # is counted and reported instead of stopping the DEF reader.
  set slvt_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
  if {[file exists $slvt_lef]} {
    read_lef $slvt_lef
  }
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: no block in $layout"
  exit 2
}

# Unit of a cell
# A cell that carries its unit's name (registers and kept cells) belongs to it. Clock
# tree, port, scan and spare cells are counted apart. Any other cell counts with the
# unit whose register, memory or port its output reaches first.
set unit_memo [dict create]

proc unit_from_name {inst} {
  set name [$inst getName]
  if {[regexp {^\\?(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^spare_} $name]} {
    return spare
  }
  if {[regexp {^(scan_|scan_enable_tree)} $name]} {
    return scan
  }
  if {[regexp {^(input|output)[0-9]+$|_buffer$} $name]} {
    return ports
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "clock tree"
    }
  }
  return ""
}

proc unit_of {inst} {
  global unit_memo
  set key [$inst getName]
  if {[dict exists $unit_memo $key]} {
    return [dict get $unit_memo $key]
  }
  dict set unit_memo $key other
  set unit [unit_from_name $inst]
  if {$unit eq ""} {
    set unit other
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set unit ports
        break
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set found [unit_of [$load getInst]]
          if {$found ne "other"} {
            set unit $found
            break
          }
        }
      }
      if {$unit ne "other"} {
        break
      }
    }
  }
  dict set unit_memo $key $unit
  return $unit
}

# Count
# Taps, fillers, decaps and other physical-only cells, and macros, are left out.
array set count {R 0 L 0 SL 0 other 0}
array set by_unit {}
set skipped 0
set others {}
set slvt_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} \
      || [string match "ENDCAP*" $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr count($flavour)
    set unit [unit_of $inst]
    if {![info exists by_unit($unit,R)]} {
      array set by_unit [list $unit,R 0 $unit,L 0 $unit,SL 0]
    }
    incr by_unit($unit,$flavour)
    if {$flavour eq "SL" && [llength $slvt_names] < 10} {
      lappend slvt_names "[$inst getName] ($name)"
    }
  } else {
    incr count(other)
    if {[llength $others] < 10} {
      lappend others $name
    }
  }
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(other)}]
if {$total == 0} {
  puts "ERROR: no standard cells in $layout"
  exit 2
}

# Table
puts [format "%-8s %8s %8s" flavour cells percent]
foreach flavour {R L SL other} label {RVT LVT SLVT other} {
  puts [format "%-8s %8d %7.2f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "physical-only cells and macros left out: $skipped"

# By unit
puts ""
puts [format "%-18s %8s %8s %8s %8s" unit RVT LVT SLVT "RVT %"]
foreach key [lsort [array names by_unit *,R]] {
  set unit [lindex [split $key ,] 0]
  set cells [expr {$by_unit($unit,R) + $by_unit($unit,L) + $by_unit($unit,SL)}]
  puts [format "%-18s %8d %8d %8d %7.1f%%" $unit $by_unit($unit,R) $by_unit($unit,L) $by_unit($unit,SL) \
    [expr {100.0 * $by_unit($unit,R) / $cells}]]
}
puts ""
set rvt_pct [expr {100.0 * $count(R) / $total}]
puts [format "FIGURE rvt_cell_pct %.2f" $rvt_pct]
puts "FIGURE slvt_cells $count(SL)"

# Verdict
set failed 0
if {$count(SL) > 0} {
  puts "FAIL: $count(SL) SLVT cells, such as [join $slvt_names {, }]"
  set failed 1
}
if {$count(other) > 0} {
  puts "FAIL: $count(other) cells of no known flavour, such as [join [lsort -unique $others] {, }]"
  set failed 1
}
if {$rvt_pct < $min_rvt_pct} {
  puts [format "FAIL: RVT is %.2f%% of the standard cells, under %.0f%%" $rvt_pct $min_rvt_pct]
  set failed 1
}
if {$failed} {
  puts "VT MIX FAIL"
  exit 1
}
puts "VT MIX PASS"
exit 0
