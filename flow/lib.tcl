# Shared procedures of the layout stages

# Settings of a part
# A part with a folder of its own (PART_DIR) sets values there that the shared stages
# read here in place of their defaults, so that no setting of one part moves another.
proc setting {name default} {
  if {[info exists ::part_setting($name)]} {
    return $::part_setting($name)
  }
  return $default
}
if {[info exists ::env(PART_DIR)] && $::env(PART_DIR) ne ""} {
  source $::env(PART_DIR)/settings.tcl
}

# Platform views
proc read_platform {{corners {SS}}} {
  source $::env(PLATFORM_DIR)/platform.tcl
  read_lef $::platform(tech_lef)
  foreach lef [concat $::platform(std_lefs) $::platform(macro_lefs)] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::platform(libs,$corner) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::platform(libs,$corners) {
      read_liberty $lib
    }
  }
}

# Timing view of a stage: functional constraints and wire values
proc read_timing_setup {} {
  read_sdc $::env(SDC_FUNC)
  source $::platform(rc_setup)
}

# Database of an earlier stage
proc load_stage {name {corners {SS}}} {
  read_platform $corners
  read_db $::env(RESULTS_DIR)/$name.odb
  read_timing_setup
}

# Report file in the results folder, one command a line
proc write_report {name commands} {
  set folder $::env(RESULTS_DIR)/reports
  file mkdir $folder
  file delete $folder/$name
  foreach command [split [string trim $commands] \n] {
    tee -file $folder/$name -append [string trim $command]
  }
}

# Macro instances of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop that drives a data pin, through buffers and inverters only
proc source_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
