# Hand-off views: abstract LEF and one Liberty timing model per corner
#
# One corner a session: with several loaded, every model takes the slow corner's
# clock-to-output, which would hide hold misses at the cluster level.
source $::env(FLOW_DIR)/lib.tcl

set corner $::env(CORNER)
set part $::env(PART)
set folder $::env(RESULTS_DIR)/views
file mkdir $folder

read_platform [list $corner]
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints without the boundary driver
# The model would otherwise count the driving cell into every arc, and the integrator
# adds the cluster's own drivers. A constraints file that the grade's file sources is
# copied in place, so its driver line goes too.
proc without_drivers {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> inner]} {
      lappend kept [without_drivers $inner]
    } elseif {![string match "set_driving_cell*" [string trim $line]]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

# Each corner's session writes its own copy, since make may run them side by side.
set views_sdc $::env(RESULTS_DIR)/logs/views_[string tolower $corner].sdc
file mkdir [file dirname $views_sdc]
set out [open $views_sdc w]
puts $out [without_drivers $::env(SDC_FUNC)]
close $out

set ::clock_tree_built 1
read_sdc $views_sdc
source $::platform(rc_setup)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

set model ${part}_[string tolower $corner]
write_timing_model -library_name $model -cell_name $part $folder/$model.lib

# Abstract and the models' constraints under the part's name
# The database keeps the cell name qdu, which sign-off reads, and the router has no
# command to rename a design. Both files are therefore written under qdu and copied
# with the name replaced on the lines that carry it, each of which must occur once.
proc copy_named {from to cell part patterns} {
  set in [open $from rb]
  set text [read $in]
  close $in
  foreach pattern $patterns {
    set count [regsub -all -line "^($pattern)$cell\\M" $text "\\1$part" text]
    if {$count != 1} {
      error "$from: $count lines match '$pattern$cell', not 1"
    }
  }
  set out [open $to wb]
  puts -nonewline $out $text
  close $out
}

if {$corner eq "TT"} {
  set cell [[ord::get_db_block] getName]
  set work $::env(RESULTS_DIR)/logs
  write_abstract_lef -bloat_occupied_layers $work/views_abstract.lef
  write_sdc $work/views_models.sdc
  copy_named $work/views_abstract.lef $folder/$part.lef $cell $part {{MACRO } {  FOREIGN } {END }}
  copy_named $work/views_models.sdc $folder/$part.sdc $cell $part {{current_design }}
}
