# Clock tree edits after the tree is built: earlier branches for chosen sinks
#
# Trials only: flow/cts.tcl runs them when CTS_BRANCH_TRIAL asks for one.

# Registers whose data pin an input port of the given name patterns drives,
# through buffers only
proc port_registers {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          if {[regexp {^(SDF|DFF)} $master_name] && [$iterm getMTerm] ne "NULL" \
              && [[$iterm getMTerm] getName] eq "D"} {
            dict set registers $inst 1
          } elseif {[regexp {^(BUF|HB)} $master_name]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
              lappend next $out
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $registers]
}

# Clock buffer that drives a clock pin, or NULL
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Loads of a buffer's output net
proc loads_of {buffer} {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# The registers take their clock one buffer earlier where they have a leaf of their
# own: a leaf buffer whose loads are all among them takes its clock from its
# parent's input. A parent left without loads is removed.
proc hang_leaves_up {registers} {
  set wanted [dict create]
  foreach inst $registers {
    dict set wanted $inst 1
  }
  set leaves [dict create]
  foreach inst $registers {
    set leaf [clock_driver [$inst findITerm CLK]]
    if {$leaf ne "NULL"} {
      dict set leaves $leaf 1
    }
  }
  set block [ord::get_db_block]
  set moved 0
  set split 0
  set moved_registers 0
  set index 0
  foreach leaf [dict keys $leaves] {
    set loads [loads_of $leaf]
    set parent [clock_driver [$leaf findITerm A]]
    if {$parent eq "NULL"} {
      continue
    }
    set upper [[$parent findITerm A] getNet]
    set ours [lmap load $loads {expr {[dict exists $wanted $load] ? $load : [continue]}}]
    if {[llength $ours] == [llength $loads]} {
      # The whole leaf goes up a level.
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $upper
      incr moved
    } else {
      # A leaf shared with other registers stays as it is.
      incr split
      continue
    }
    incr moved_registers [llength $ours]
    if {[llength [loads_of $parent]] == 0} {
      set old [[$parent findITerm Y] getNet]
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $old
    }
  }
  puts "early branches: [llength $registers] port registers; $moved leaf buffers with $moved_registers\
    of them hung one level up; $split leaf buffers shared with other registers kept"
}

# Each memory's clock pin takes its clock from the input of its leaf buffer. A
# leaf buffer left without loads is removed.
proc hang_macro_clocks_up {} {
  set block [ord::get_db_block]
  set moved 0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      # The memories' LEF marks no pin as a clock: take the pin that the tree drives.
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
        continue
      }
      set leaf [clock_driver $iterm]
      if {$leaf eq "NULL"} {
        continue
      }
      set upper [[$leaf findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      incr moved
      if {[llength [loads_of $leaf]] == 0} {
        set old [[$leaf findITerm Y] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
      }
    }
  }
  puts "early branches: $moved memory clock pins hung one level up"
}
