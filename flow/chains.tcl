# Scan chains stitched along the built clock trees, and the scan enable buffered

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/7_cts.odb

# Both corners in the shift mode
# The shift mode leaves scan_en free and times every scan hop, so the
# crossings between leaves are judged here as the repair after this stage
# would judge them.
define_corners ss ff
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty -corner ss $lib }
foreach lib [concat [cell_libs FF] $macro_libs] { read_liberty -corner ff $lib }
set ::clock_tree_built 1
read_sdc $flow_root/constraints/elara_mc.shift.sdc
set_routing_rc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_lx core_ly core_ux core_uy

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_cell {inst} {
  return [regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Leaves in tree order
# Each clock's tree is walked from its port, depth first, with the children
# of a net taken west to east. A leaf is a net that clocks scan flops, so
# leaves that follow each other in the walk hang from the same branch.
proc tree_leaves {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $inst
    } elseif {[clock_cell $inst]} {
      set output [clock_output $inst]
      if {$output ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend children [list $x $y $output]
      }
    }
  }
  set leaves {}
  if {[llength $flops]} {
    lappend leaves [list $net $flops]
  }
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    lappend leaves {*}[tree_leaves [lindex $child 2]]
  }
  return $leaves
}

# Flops of one leaf, nearest first from the given point
proc leaf_order {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [[lindex $flops $index] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $flops $best]
    lappend order $inst
    lassign [$inst getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set flops_by_clock [dict create]
set leaf_count 0
dict for {clock numbers} $scan_chain_clocks {
  set port [$block findBTerm $clock]
  lassign [port_location $port] x y
  set order {}
  foreach leaf [tree_leaves [$port getNet]] {
    lassign $leaf net flops
    set flops [leaf_order $flops $x $y]
    lappend order {*}$flops
    lassign [[lindex $flops end] getLocation] x y
    incr leaf_count
  }
  dict set flops_by_clock $clock $order
}
set ordered [tcl::mathop::+ {*}[lmap order [dict values $flops_by_clock] {llength $order}]]
if {$ordered != $scan_flops} {
  error "The clock trees reach $ordered of $scan_flops scan flops"
}
puts "Scan flops: $scan_flops on $leaf_count leaves"

# Chains
# Each clock's flops, in tree order, are cut into chains of equal length.
proc first_stage {inst} {
  return [string match {*sync.stage_1_reg} [$inst getName]]
}

set chains [dict create]
dict for {clock numbers} $scan_chain_clocks {
  set flops [dict get $flops_by_clock $clock]
  set count [llength $numbers]
  set total [llength $flops]
  set start 0
  foreach number $numbers {
    set end [expr {$start + ($total - $start) / $count}]
    incr count -1
    set order [lrange $flops $start [expr {$end - 1}]]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a port as well as the second stage. The nearest flop
    # that is not one moves to the end; synchronizer bits sit side by side,
    # so the last few may all be first stages.
    if {[first_stage [lindex $order end]]} {
      set index [llength $order]
      while {[incr index -1] >= 0 && [first_stage [lindex $order $index]]} {}
      if {$index < 0} {
        error "Chain $number holds only synchronizer first stages"
      }
      set flop [lindex $order $index]
      set order [linsert [lreplace $order $index $index] end $flop]
    }
    if {[first_stage [lindex $order end]]} {
      error "Chain $number ends on a synchronizer's first stage"
    }
    dict set chains $number [list $clock $order]
    set start $end
  }
}

# scan_out is tied low in the RTL, and the tie also fills unused SRAM data
# bits, so the ports are taken off that net, which gets a name of its own.
set tied_net [[$block findBTerm {scan_out[0]}] getNet]
foreach bterm [$tied_net getBTerms] {
  $bterm disconnect
}
if {[llength [$tied_net getITerms]] > 1} {
  $tied_net rename sram_unused_low
} else {
  foreach iterm [$tied_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $tied_net
}

proc place_near {inst location} {
  global core_lx core_ly core_ux core_uy dbu
  lassign $location x y
  set x [expr {max($core_lx * $dbu, min($x, $core_ux * $dbu - [[$inst getMaster] getWidth]))}]
  set y [expr {max($core_ly * $dbu, min($y, $core_uy * $dbu - [[$inst getMaster] getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Stitching
# SDFHx1 has only QN, so every stage inverts. Each port gets a buffer. A hop
# between flops on different leaves is a crossing.
[$block findNet scan_tie_low] setDoNotTouch 0
set buffer_master [$db findMaster $port_buffer_cell]
set crossings {}
set hops 0
dict for {number chain} $chains {
  lassign $chain clock order

  set in_port [$block findBTerm "scan_in\[$number\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$number]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_chain_${number}_in]
  [$in_buffer findITerm Y] connect $previous
  place_near $in_buffer [port_location $in_port]

  set previous_leaf ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      incr hops
      if {$leaf ne $previous_leaf} {
        lappend crossings $inst
      }
    }
    set previous_leaf $leaf
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  set out_port [$block findBTerm "scan_out\[$number\]"]
  set out_net [odb::dbNet_create $block "scan_out\[$number\]"]
  $out_port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$number]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_near $out_buffer [port_location $out_port]
}
puts "Scan hops: $hops, [llength $crossings] of them between leaves"

# The SI tie is left without loads.
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie_low still has [expr {[llength [$tie_net getITerms]] - 1}] loads"
}
set tie [[lindex [$tie_net getITerms] 0] getInst]
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# Scan enable
# buffer_ports passes over scan_en because both modes hold it by case
# analysis, which left one port driving every SE pin. It gets a buffer here,
# and repair_design builds the tree below it.
set enable_port [$block findBTerm scan_en]
insert_buffer -net scan_en -buffer_cell $port_buffer_cell -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [lmap value [port_location $enable_port] {expr {$value / double($dbu)}}]
global_connect

# Repair
# Each tie load gets a tie cell of its own beside it: in run route-1 one
# TIEHIx1 drove the set and data pins of the four reset synchronizers across
# the die with a 9.7 ns edge.
foreach pattern [list */$tie_high_cell/H */$tie_low_cell/L] {
  set lib_pins [get_lib_pins $pattern]
  if {![llength $lib_pins]} {
    error "No library pin $pattern for the tie repair"
  }
  repair_tie_fanout -separation $tie_separation [lindex $lib_pins 0]
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent

# Delay at the crossings
# A crossing whose hold slack is short of the repair's margin gets one delay
# cell in front of its scan input, the smallest of the ladder that covers it
# at both corners, so that the repair after this stage finds nothing to do on
# it. A crossing that the slowest cell does not cover is left to the repair.
proc hold_slack {inst} {
  return [get_property [get_pins [$inst getName]/SI] slack_min]
}

# insert_buffer appends a number to the names it is given, so the new cell
# is found as the driver of the scan input.
estimate_parasitics -placement
set delayed [dict create]
foreach inst $crossings {
  if {[hold_slack $inst] >= $hold_margin_ps} continue
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [get_pins [$inst getName]/SI] -buffer_cell [lindex $scan_delay_cells 0] \
    -buffer_name scan_delay_ -net_name scan_delay_net_ -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set name [[[driver_of [[$inst findITerm SI] getNet]] getInst] getName]
  dict set delayed $inst [list $name 0]
}
foreach step [lrange $scan_delay_cells 1 end] {
  estimate_parasitics -placement
  set resized 0
  dict for {inst entry} $delayed {
    lassign $entry name index
    if {$index + 1 >= [llength $scan_delay_cells] || [hold_slack $inst] >= $hold_margin_ps} continue
    incr index
    replace_cell $name [lindex $scan_delay_cells $index]
    dict set delayed $inst [list $name $index]
    incr resized
  }
  if {!$resized} break
}
estimate_parasitics -placement
set short 0
set by_cell [dict create]
dict for {inst entry} $delayed {
  lassign $entry name index
  dict incr by_cell [lindex $scan_delay_cells $index]
  if {[hold_slack $inst] < $hold_margin_ps} { incr short }
}
dict for {cell count} $by_cell {
  puts "Crossing delay $cell: $count"
}
puts "Crossings with a delay cell: [dict size $delayed] of [llength $crossings], $short still short of the margin"

detailed_placement
check_placement
global_connect

# Chain file for the shift simulation: a header a chain, then its flops from
# scan_in to scan_out.
set channel [open $out_dir/scan_chains.txt w]
puts $channel "# elara_mc scan chains, written by flow/chains.tcl: chain, clock, length, then each flop from scan_in"
dict for {number chain} $chains {
  lassign $chain clock order
  puts $channel "chain $number $clock [llength $order]"
  foreach inst $order {
    puts $channel "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan chain $number: $clock, [llength $order] flops"
}
close $channel

checkpoint 8_chains
