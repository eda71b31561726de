# ECO 1 on the base's final database: STATUS[24:16] counts the IDs in use as the
# warps opened less the grants taken. The 9-bit difference of the ring head and the
# low bits of the grant counter, and each status bit's reset gate, are built from
# spare cells near the logic they join, and the status register's D pins move to
# them. Only spare cells are used; no base cell is added, moved or resized.
source $::env(FLOW_DIR)/lib.tcl

set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1
read_platform {SS FF}
read_db $::env(BASE_DIR)/6_final.odb
read_timing_setup
set_propagated_clock [all_clocks]
read_spef $::env(BASE_DIR)/6_final.spef
set_routing_layers -signal $::platform(min_layer)-$::platform(max_layer) \
  -clock $::platform(min_clock_layer)-$::platform(max_layer)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set width 9
file mkdir $::env(RESULTS_DIR)/reports
set log [open $::env(RESULTS_DIR)/reports/eco_changes.rpt w]

proc note {text} {
  puts $::log $text
  puts $text
}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: register $name is not in the base database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Operands
# The scan flops have only QN, so the ring head and the grant count are taken
# inverted: nH and nG.
for {set bit 0} {$bit < $width} {incr bit} {
  set head_flop($bit) [register "u_packer.ring_head\[$bit\]\$_SDFF_PP0_"]
  set grant_flop($bit) [register "u_csr.grants_count\[$bit\]\$_SDFF_PP0_"]
  set status_flop($bit) [register "u_csr.ids_in_use_status\[$bit\]\$_SDFF_PP0_"]
  set head_n($bit) [[$head_flop($bit) findITerm QN] getNet]
  set grant_n($bit) [[$grant_flop($bit) findITerm QN] getNet]
}

# Core reset
# The status register's reset is a synchronous term of its D input. The active-low
# core reset leaves the synchronizer's bypass cell and reaches the logic through
# trees of buffers and inverters; the tree net of odd inversion (active high) whose
# driver lies nearest the status register feeds the new reset gates.
set bypass [register u_core_reset_sync.u_bypass]
set reset_nets [list [list [[$bypass findITerm Y] getNet] 0]]
set reset_high {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net inverted
  if {$inverted} {
    lappend reset_high $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      set flips [string match INV* [[$inst getMaster] getName]]
      lappend reset_nets [list $out [expr {$inverted ^ $flips}]]
    }
  }
}
set status_x 0
set status_y 0
for {set bit 0} {$bit < $width} {incr bit} {
  lassign [centre $status_flop($bit)] x y
  incr status_x $x
  incr status_y $y
}
set status_point [list [expr {$status_x / $width}] [expr {$status_y / $width}]]
set reset_net ""
foreach net $reset_high {
  lassign [centre [[driver_of $net] getInst]] x y
  set distance [expr {abs($x - [lindex $status_point 0]) + abs($y - [lindex $status_point 1])}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  error "ECO: no active-high core reset net found behind u_core_reset_sync.u_bypass"
}
note "core reset: [$reset_net getName], active high, driver [expr {$reset_distance / double($dbu)}] um from the status register's centre"

# Spares
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "ECO: the base database has no spare cells"
}
set used [dict create]

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Nearest free spare of a cell to a point
proc take_spare {master_name point} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master_name || [dict exists $::used $inst]} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $master_name"
  }
  dict set ::used $best 1
  return $best
}

# Connections
# A spare's inputs leave the tie net one by one; dont_touch on the spare and on
# the tie net is lifted only while its pins are connected.
set touched [dict create]

proc join_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    set net_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_kept
  }
  $iterm connect $net
  dict set ::touched $net 1
  $inst setDoNotTouch $kept
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
  dict set ::touched $net 1
  return $net
}

# One spare cell: its inputs and its output net
proc place_cell {master_name point inputs output_pin output_name} {
  set inst [take_spare $master_name $point]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  set net [new_net $output_name]
  join_pin $inst $output_pin $net
  return [list $inst $net]
}

proc cell_of {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# Status bit: D = NOR2(reset, ~s), in place of the base's own D logic. The gate
# sits by its register. Where the register lies more than 25 um from the sum (the
# adder is up to 70 um from the status register's bits), a spare buffer by the
# sum drives the long wire, since an adder's sum output is weak.
proc gate_bit {bit sum_n point} {
  set flop $::status_flop($bit)
  set cells {}
  lassign $point x y
  lassign [centre $flop] fx fy
  if {abs($x - $fx) + abs($y - $fy) > 25 * $::dbu} {
    lassign [place_cell BUFx2_ASAP7_75t_R $point [list A $sum_n] Y sum_n_far_$bit] buffer sum_n
    lappend cells $buffer
  }
  lassign [place_cell NOR2xp67_ASAP7_75t_R [centre $flop] [list A $::reset_net B $sum_n] Y status_d_$bit] gate d
  lappend cells $gate
  join_pin $flop D $d
  return [join [lmap cell $cells {cell_of $cell}] {, }]
}

# Logic that the change leaves unused
# The status register's D pins leave the base's own D logic first. A cell of logic
# whose every output then reaches no live pin is unused, and so, in turn, are the
# cells behind it; most of it is the old difference of the ring head and the ring
# tail. An unused inverter or buffer on an operand register's output is a free
# source of that operand: taking the operand from it leaves the register's own
# net, which may lie on a critical path, without a new pin or a new wire.
set unused [dict create]

proc live_pins {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $::unused [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set queue {}
for {set bit 0} {$bit < $width} {incr bit} {
  set iterm [$status_flop($bit) findITerm D]
  set old [$iterm getNet]
  dict set touched $old 1
  $iterm disconnect
  lappend queue $old
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[live_pins $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $unused $inst] || [$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_pins [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  dict set unused $inst 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
note "cells left unused by the change: [dict size $unused]"

# Setup slack at SS of the worst path through a net of the base. A net that the
# timer cannot find counts as having none, so that it is never chosen; a net on
# no timed path has all the slack there is.
proc net_slack {net} {
  if {[catch {get_nets [$net getName]} found] || [llength $found] == 0} {
    return -1e9
  }
  set paths [find_timing_paths -path_delay max -through $found -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Source of an operand, as {net inverted cell}
# An unused inverter or buffer on the register's output is free. Otherwise the
# operand is taken from the register's own net where the base leaves it 75 ps of
# setup slack, which a new pin and some 15 um of wire cannot use up, and else from
# the output of an inverter or buffer on it that has the most slack.
set free_slack 75.0
proc operand_source {net} {
  set candidates [list [list $net 0 ""]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set candidate [list $out [string match INV* [[$inst getMaster] getName]] $inst]
    if {[dict exists $::unused $inst]} {
      return $candidate
    }
    lappend candidates $candidate
  }
  if {[net_slack $net] >= $::free_slack} {
    return [lindex $candidates 0]
  }
  set best ""
  foreach candidate $candidates {
    set slack [net_slack [lindex $candidate 0]]
    if {$best eq "" || $slack > $best_slack} {
      set best $candidate
      set best_slack $slack
    }
  }
  return $best
}

# Adder site
# The operands lie some 100 um apart (the ring head in the packer by the east
# edge, the grant count in the configuration unit), and the status register's bits
# lie between them. The carry chain stays in one place: the free full adders
# nearest the middle of the 27 registers.
set points {}
for {set bit 0} {$bit < $width} {incr bit} {
  lappend points [centre $head_flop($bit)] [centre $grant_flop($bit)] [centre $status_flop($bit)]
}
set adder_point [mean_point $points]
note "adder site: ([expr {[lindex $adder_point 0] / double($dbu)}], [expr {[lindex $adder_point 1] / double($dbu)}]) um"

# Routing starts as an incremental session, so that the router updates only the
# nets that the edits below touch.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::platform(max_layer) 0.20
global_route -start_incremental

# Stage senses
# The full adder's outputs are inverted, so the stages alternate: with a true
# carry in, stage i takes H and nG and gives ~s and ~c; with an inverted carry
# it takes nH and G and gives s and c. Bit 0 has a carry in of 1 and bit 8 needs
# no carry out. Every operand bit crosses to the adder behind a spare inverter or
# buffer by its source, which gives the sense that its stage needs.
set carry_true 1
for {set bit 0} {$bit < $width} {incr bit} {
  set middle [expr {$bit > 0 && $bit < $width - 1}]
  set wanted(head) [expr {$middle && $carry_true}]
  set wanted(grant) [expr {$bit == 0 || ($middle && !$carry_true)}]
  set cells {}
  foreach operand {head grant} {
    set register [set ${operand}_flop($bit)]
    lassign [operand_source [set ${operand}_n($bit)]] source inverted reused
    if {$reused ne ""} {
      set kind [expr {[dict exists $unused $reused] ? "unused" : "base"}]
      lappend cells "[$reused getName] ($kind [[$reused getMaster] getName])"
    }
    set point [centre [expr {$reused ne "" ? $reused : $register}]]
    if {$inverted ^ $wanted($operand)} {
      lassign [place_cell INVx2_ASAP7_75t_R $point [list A $source] Y ${operand}_$bit] cell operand_net($operand,$bit)
    } else {
      lassign [place_cell BUFx2_ASAP7_75t_R $point [list A $source] Y ${operand}_$bit] cell operand_net($operand,$bit)
    }
    lappend cells [cell_of $cell]
  }
  set head_net($bit) $operand_net(head,$bit)
  set grant_net($bit) $operand_net(grant,$bit)
  set operand_cells($bit) [join $cells {, }]
  if {$middle} {
    set carry_true [expr {!$carry_true}]
  }
}

# Bit 0: ~s0 = XOR(nH0, G0), c1 = NAND(nH0, G0)
lassign [place_cell XOR2xp5_ASAP7_75t_R $adder_point [list A $head_net(0) B $grant_net(0)] Y sum_n_0] xor sum_n
lassign [place_cell NAND2xp5_ASAP7_75t_R $adder_point [list A $head_net(0) B $grant_net(0)] Y carry_1] nand carry
set gate [gate_bit 0 $sum_n [centre $xor]]
note "bit 0: $operand_cells(0), [cell_of $xor], [cell_of $nand], $gate"
set carry_true 1
set chain_point [centre $nand]

# Bits 1 to 7: one full adder each, the next nearest to the last
for {set bit 1} {$bit < $width - 1} {incr bit} {
  set cells {}
  set inputs [list A $head_net($bit) B $grant_net($bit) CI $carry]
  set adder [take_spare FAx1_ASAP7_75t_R $chain_point]
  foreach {pin net} $inputs {
    join_pin $adder $pin $net
  }
  set carry [new_net carry_[expr {$bit + 1}]]
  join_pin $adder CON $carry
  if {$carry_true} {
    set sum_n [new_net sum_n_$bit]
    join_pin $adder SN $sum_n
  } else {
    set sum_p [new_net sum_$bit]
    join_pin $adder SN $sum_p
    lassign [place_cell INVx2_ASAP7_75t_R [centre $adder] [list A $sum_p] Y sum_n_$bit] output sum_n
    lappend cells [cell_of $output]
  }
  set gate [gate_bit $bit $sum_n [centre $adder]]
  note "bit $bit: $operand_cells($bit), [cell_of $adder], [join $cells {, }][expr {[llength $cells] ? ", " : ""}]$gate"
  set carry_true [expr {!$carry_true}]
  set chain_point [centre $adder]
}

# Bit 8: ~s8 = XNOR(XOR(nH8, nG8), carry). The carry into bit 8 is inverted, and
# ~H8 ^ nG8 ^ ~c8 = nH8 ^ nG8 ^ c8.
set bit [expr {$width - 1}]
if {$carry_true} {
  error "ECO: the carry into bit $bit has the wrong sense for the last stage"
}
lassign [place_cell XOR2xp5_ASAP7_75t_R $chain_point [list A $head_net($bit) B $grant_net($bit)] Y partial_$bit] xor partial
lassign [place_cell XNOR2xp5_ASAP7_75t_R $chain_point [list A $partial B $carry] Y sum_n_$bit] xnor sum_n
set gate [gate_bit $bit $sum_n [centre $xnor]]
note "bit $bit: $operand_cells($bit), [cell_of $xor], [cell_of $xnor], $gate"

# The base's own D logic of the status bits and the old difference lose their
# loads; their cells stay where they are, as a metal-only change must leave them.
note "spare cells connected: [dict size $used]"

# Wires of every touched net are taken away and routed again. A net that lost all
# its loads keeps no wire either.
set rerouted {}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
note "nets touched: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $log "  $name"
}
global_route -end_incremental

# Detailed routing goes on from the wires that are left, through the router's
# hook, which cures antennas with metal alone. Every touched net that still has a
# pin to join must come back with a wire.
source $::env(FLOW_DIR)/hooks.tcl
run_hook eco_route
set unrouted {}
foreach net [dict keys $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "ECO: nets without wires after detailed routing: $unrouted"
}
global_connect
check_placement -verbose
close $log

# Extracted timing
extract_parasitics -ext_model_file $::platform(rcx_rules)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
write_report eco_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5
  report_checks -path_delay min -group_path_count 5
}
set new_nets [get_nets eco1_*]
report_checks -path_delay max -through $new_nets -group_path_count 9 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(RESULTS_DIR)/reports/eco_new_paths.rpt
report_checks -path_delay min -through $new_nets -group_path_count 9 -endpoint_path_count 1 \
  -format full_clock_expanded >> $::env(RESULTS_DIR)/reports/eco_new_paths.rpt

# New paths
# The change must leave the new paths with the base's setup margin at SS and with
# hold met; otherwise the script stops before it writes anything.
set setup_path [find_timing_paths -path_delay max -through $new_nets -sort_by_slack -group_path_count 1]
set hold_path [find_timing_paths -path_delay min -through $new_nets -sort_by_slack -group_path_count 1]
set setup_slack [get_property [lindex $setup_path 0] slack]
set hold_slack [get_property [lindex $hold_path 0] slack]
puts "new paths: worst setup slack $setup_slack ps, worst hold slack $hold_slack ps"
if {$setup_slack < 50.0 || $hold_slack < 0.0} {
  error "ECO: the new paths miss timing (setup $setup_slack ps, hold $hold_slack ps)"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_pg.v
