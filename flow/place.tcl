# Placement: global placement, scan chains, design repair and legal placement
source $::env(FLOW_DIR)/lib.tcl

set_thread_count $::env(NUM_THREADS)
load_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Signals stay on M1 to M7; M8 and M9 carry the supply mesh only. M1 holds the
# cells' pins, so the router starts its own wires on M2.
set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
  -clock $::platform(min_clock_layer)-$::platform(max_layer)

# First placement, for the chain order
set density [setting place,density 0.60]
global_placement -density $density

# Scan chains
# Chain 15 takes the APB-domain flops, chains 0 to 14 the core-domain flops in
# strips from west to east, each running south down the west half of its strip
# and back north up the east half, between its pins on the north edge.
set scan_flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    dict set domain_of $inst [clock_port [$inst findITerm CLK]]
  }
}

# Synchronizer first stages
# The two-flop synchronizer wrapper names its registers first_stage and second_stage.
# Each first stage goes into its chain just ahead of its own second stage, so that
# no chain ends on it and the shift path repeats the synchronizer's own path. This
# holds for the reset synchronizers as well as for the signal ones.
proc stage_key {name stage} {
  set at [string first $stage $name]
  if {$at < 0} {
    return ""
  }
  set prefix [string range $name 0 [expr {$at - 1}]]
  set rest [string range $name [expr {$at + [string length $stage]}] end]
  set index ""
  regexp {^\\?\[([0-9]+)} $rest -> index
  return "$prefix/$index"
}
set second_stages [dict create]
foreach inst $scan_flops {
  set key [stage_key [$inst getName] second_stage]
  if {$key ne ""} {
    dict set second_stages $key $inst
  }
}
set first_stages [dict create]
set first_stage_of [dict create]
foreach inst $scan_flops {
  set key [stage_key [$inst getName] first_stage]
  if {$key eq ""} {
    continue
  }
  if {![dict exists $second_stages $key]} {
    error "synchronizer stage [$inst getName] has no second stage"
  }
  dict set first_stages $inst 1
  dict set first_stage_of [dict get $second_stages $key] $inst
}
puts "synchronizer first stages: [dict size $first_stages]"

set core_flops {}
set apb_flops {}
foreach inst $scan_flops {
  if {[dict exists $first_stages $inst]} {
    continue
  }
  switch -- [dict get $domain_of $inst] {
    core_clk {lappend core_flops $inst}
    apb_clk {lappend apb_flops $inst}
    default {error "scan flop [$inst getName] has no clock from core_clk or apb_clk"}
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# South down the west half, north up the east half
proc strip_order {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[centre $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $keyed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set chains 16
set core_chains [expr {$chains - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chain_flops {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members {}
  foreach entry [lrange $by_x $first $last] {
    lappend members [lindex $entry 0]
  }
  lappend chain_flops [strip_order $members]
}
if {[llength $apb_flops] == 0} {
  error "no APB-domain scan flops found"
}
lappend chain_flops [strip_order $apb_flops]

set placed_first_stages 0
set ordered_chains {}
foreach members $chain_flops {
  set order {}
  foreach inst $members {
    if {[dict exists $first_stage_of $inst]} {
      set first_stage [dict get $first_stage_of $inst]
      if {[dict exists $first_stages $first_stage]} {
        lappend order $first_stage
        dict unset first_stages $first_stage
        incr placed_first_stages
      }
    }
    lappend order $inst
  }
  lappend ordered_chains $order
}
if {[dict size $first_stages] > 0} {
  error "first stages without a second stage on a chain: [lmap inst [dict keys $first_stages] {$inst getName}]"
}

proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# A scan output that was tied low loses its tie cell to the chain's last flop.
proc take_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}

set chain 0
set chain_report {}
foreach order $ordered_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }
  # Scan outputs hold 0 outside test mode
  # The chain's last flop is a data register without reset, so its output is
  # unknown after a functional reset. An AND with scan_mode keeps the port at 0,
  # as the RTL has it, and passes the chain in test mode.
  set last [lindex $order end]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$block findNet scan_mode]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  lassign [centre $last] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED

  # The port gets a buffer of its own, as every output does; buffer_ports leaves
  # out a port that case analysis holds constant.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set buffered [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  take_port "scan_out\[$chain\]" $buffered
  lappend chain_report [format "chain %2d  %-7s %5d flops  %s to %s" $chain \
    [dict get $domain_of [lindex $order end]] [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}
puts "synchronizer first stages kept ahead of their second stage: $placed_first_stages"

# Scan enable tree
# Loads are split by location, alternately in x and y, into groups of at most
# 24, each driven by a buffer at its centre; the buffers are grouped again
# the same way until the port drives eight or fewer.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [centre [$iterm getInst]] x y
    }
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set tree_cells {}
while {[llength $loads] > 8} {
  set buffer_master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
  set drivers {}
  set group_index 0
  foreach group [split_groups $loads 24] {
    set name "scan_enable_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend drivers [list [$buffer findITerm A] $x $y]
    lappend tree_cells $name
    incr group_index
  }
  set loads $drivers
  incr level
}
puts "scan enable tree: [llength $tree_cells] buffers on $level levels"
global_connect

# The functional constraints hold scan_en at 0, so no repair sees the tree's slew,
# and the repairs may size its buffers down or split its nets with small inverters.
# A part with the setting keeps the tree as built. qdu_s's shift-mode slew rose to
# 0.41 ns at 49 register pins that way (runs/15-release-4.0-first-pass.rst).
if {[setting scan_tree,keep 0]} {
  foreach name $tree_cells {
    [$block findInst $name] setDoNotTouch 1
    [$block findNet "${name}_out"] setDoNotTouch 1
  }
  $scan_enable setDoNotTouch 1
}

# Placement with the chains and the tree, timing-driven
global_placement -incremental -timing_driven -routability_driven -density $density

# Port buffers
# Every port that switches gets its own buffer beside its pin, so the boundary
# sees one known load and drive whatever the logic behind it.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Quad input delay
# The quad inputs come with no minimum delay into registers clocked near the tree's
# mean, so each needs some 15 to 30 ps of hold delay at FF. Its port buffer is the
# largest delay cell, which gives that delay in one cell where release 1.0 had a
# buffer and one to three hold cells behind it; dont_touch keeps the repairs from
# sizing it back. runs/10-release-1.1.rst gives the figures.
set quad_delay_cell HB4xp67_ASAP7_75t_R
set delayed 0
foreach bterm [$block getBTerms] {
  if {![string match quad_valid* [$bterm getName]] && ![string match quad_data* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst swapMaster [$db findMaster $quad_delay_cell]
      $inst setDoNotTouch 1
      incr delayed
    }
  }
}
puts "quad inputs: $delayed port buffers are $quad_delay_cell"

# The reset pins feed the kept bypass cells, which buffer_ports leaves alone, so
# their buffers are put in by hand beside the pins.
foreach port_name {core_rst_n apb_rst_n} {
  set bterm [$block findBTerm $port_name]
  set pin_net [$bterm getNet]
  set buffered [odb::dbNet_create $block "${port_name}_buffered"]
  foreach iterm [$pin_net getITerms] {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $inst setDoNotTouch $kept
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${port_name}_buffer"]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation $pin_x [expr {$pin_y - 2 * [$block getDefUnits]}]
  $buffer setPlacementStatus PLACED
}

# Repair and legal placement
# The annealing pass moves the loads of the wide output muxes' select nets, so
# repair runs again behind it with the same margin.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Spare cell groups, on free sites of the legal placement
source $::env(FLOW_DIR)/spares.tcl
check_placement
global_connect

# Reports
estimate_parasitics -placement
file mkdir $::env(RESULTS_DIR)/reports
set chain_file [open $::env(RESULTS_DIR)/reports/scan_chains.rpt w]
puts $chain_file [join $chain_report \n]
close $chain_file
write_report place_area.rpt {report_design_area}
write_report place_setup.rpt {
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -path_group core_clk -group_path_count 10 -format full_clock_expanded
  report_checks -path_delay max -path_group apb_clk -group_path_count 3
}
write_report place_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
