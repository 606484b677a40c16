# Placed design and flow settings against the floorplan and scan targets (openroad)
# Usage: DB=placed.odb START_DB=floorplan.odb [PENDING="item ..."] openroad -exit scripts/floorplan_check.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : ""}]
set failures {}
set pending_seen {}

proc fail {item reason} {
  global failures pending pending_seen
  if {$item in $pending} {
    lappend pending_seen $item
    puts "PENDING $item: $reason"
  } else {
    lappend failures $item
    puts "FAIL $item: $reason"
  }
}

proc pass {item detail} {
  global pending failures
  if {$item in $pending} {
    lappend failures $item
    puts "FAIL $item: passes but is listed as pending ($detail)"
  } else {
    puts "PASS $item: $detail"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Starting utilization, from the floorplan of the synthesized netlist
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set dbu [expr {double([$start_block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$start_block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height]
if {abs($utilization - $start_utilization) > 0.01} {
  fail utilization "starting utilization $detail, target [expr {round(100 * $start_utilization)}]%"
} else {
  pass utilization "starting utilization $detail"
}
odb::dbDatabase_destroy $start_db

# Placed design
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [core_box] core_lx core_ly core_ux core_uy
set die [box_um [$block getDieArea]]

# Macros: orientation, region, edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set seen {}
dict for {group rule} $macro_groups {
  lassign $rule master pattern region edge count orientations
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members [list [lindex [box_um [$inst getBBox]] 0] $inst]
      lappend seen $inst
    }
  }
  if {[llength $members] != $count} {
    fail macros/$group "[llength $members] macros, expected $count"
    continue
  }
  lassign [region_x $region] region_lx region_ux
  set faults {}
  set index 0
  foreach member [lsort -real -index 0 $members] {
    set inst [lindex $member 1]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set expected [lindex $orientations [expr {$index % [llength $orientations]}]]
    if {[$inst getOrient] ni $macro_orientations} {
      lappend faults "[$inst getName] at [$inst getOrient], only $macro_orientations keep the pins usable"
    } elseif {[$inst getOrient] ne $expected} {
      lappend faults "[$inst getName] at [$inst getOrient], its pins should face the other way ($expected)"
    }
    if {$lx < $region_lx || $ux > $region_ux} {
      lappend faults [format "%s spans x %.1f to %.1f, outside %s (%.1f to %.1f)" [$inst getName] $lx $ux $region $region_lx $region_ux]
    }
    if {($edge eq "south" && $ly - $core_ly > 0.1) || ($edge eq "north" && $core_uy - $uy > 0.1)} {
      lappend faults "[$inst getName] is off the $edge edge"
    }
    incr index
  }
  if {[llength $faults]} {
    fail macros/$group [join $faults "; "]
  } else {
    pass macros/$group "$count in $region on the $edge edge, oriented [join $orientations /] from west to east"
  }
}
foreach inst $macros {
  if {$inst ni $seen} {
    fail macros/[$inst getName] "belongs to no macro group"
  }
}

# Halos: no row and no cell within the halo of a macro
set keep_outs {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  lappend keep_outs [list [$inst getName] [expr {$lx - $macro_halo + 0.001}] [expr {$ly - $macro_halo + 0.001}] \
    [expr {$ux + $macro_halo - 0.001}] [expr {$uy + $macro_halo - 0.001}]]
}
proc intrusions {what lx ly ux uy} {
  global keep_outs
  set found {}
  foreach keep_out $keep_outs {
    lassign $keep_out macro klx kly kux kuy
    if {$lx < $kux && $klx < $ux && $ly < $kuy && $kly < $uy} {
      lappend found "$what inside the halo of $macro"
    }
  }
  return $found
}
set faults {}
foreach row [$block getRows] {
  lappend faults {*}[intrusions "row [$row getName]" {*}[box_um [$row getBBox]]]
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
  lappend faults {*}[intrusions [$cell getName] {*}[box_um [$cell getBBox]]]
}
if {[llength $faults]} {
  fail halos "[llength $faults] intrusions, first: [lindex $faults 0]"
} else {
  pass halos "no row or cell within $macro_halo um of the [llength $macros] macros"
}

# Pins: edge and span of each interface, layers
lassign $die die_lx die_ly die_ux die_uy
set assigned {}
dict for {group rule} $pin_groups {
  lassign $rule patterns edge span
  lassign [pin_span $span] low high
  set names [group_ports $patterns]
  set faults {}
  if {![llength $names]} {
    lappend faults "matches no port"
  }
  foreach name $names {
    lappend assigned $name
    set bterm [$block findBTerm $name]
    set boxes [$bterm getBPins]
    if {![llength $boxes]} {
      lappend faults "$name has no pin"
      continue
    }
    foreach bpin $boxes {
      foreach box [$bpin getBoxes] {
        lassign [box_um $box] lx ly ux uy
        set layer [[$box getTechLayer] getName]
        switch $edge {
          top    { set on_edge [expr {abs($uy - $die_uy) < 0.001}]; set along [expr {($lx + $ux) / 2}] }
          bottom { set on_edge [expr {abs($ly - $die_ly) < 0.001}]; set along [expr {($lx + $ux) / 2}] }
          left   { set on_edge [expr {abs($lx - $die_lx) < 0.001}]; set along [expr {($ly + $uy) / 2}] }
          right  { set on_edge [expr {abs($ux - $die_ux) < 0.001}]; set along [expr {($ly + $uy) / 2}] }
        }
        if {!$on_edge} {
          lappend faults "$name is not on the $edge edge"
        } elseif {$along < $low - 0.001 || $along > $high + 0.001} {
          lappend faults [format "%s at %.2f um, outside %.1f to %.1f" $name $along $low $high]
        }
        if {$layer ni $signal_layers} {
          lappend faults "$name on $layer"
        }
      }
    }
  }
  if {[llength $faults]} {
    fail pins/$group "[llength $faults] faults, first: [lindex $faults 0]"
  } else {
    pass pins/$group [format "%d ports on the %s edge within %.1f to %.1f um" [llength $names] $edge $low $high]
  }
}
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $assigned} {
    lappend faults [$bterm getName]
  }
}
if {[llength $faults]} {
  fail pins/unassigned "[llength $faults] ports in no interface group, first: [lindex $faults 0]"
} else {
  pass pins/unassigned "every signal port belongs to one interface group"
}

# Routing layers: signals on M1 to M7, supplies above, supply pins on M9
set faults {}
foreach layer [list $min_routing_layer $max_routing_layer $clock_routing_layer {*}$pin_layers_horizontal {*}$pin_layers_vertical] {
  if {$layer ni $signal_layers} {
    lappend faults "the flow routes or pins signals on $layer"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {!$supply && $layer ni $signal_layers} {
        lappend faults "signal net [$net getName] has a special wire on $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    lappend faults "no $name pin"
  }
}
if {[llength $faults]} {
  fail layers "[llength $faults] faults, first: [lindex $faults 0]"
} else {
  pass layers "signals and pins on [lindex $signal_layers 0] to [lindex $signal_layers end], supply pins on $supply_pin_layer"
}

# Scan: every flop but the reset synchronizers is a scan flop, and each
# scan_in port starts a chain
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  fail scan/flops "[llength $plain] flops without scan, first: [lindex $plain 0]"
} else {
  pass scan/flops "$scan_flops scan flops, no plain flop but the reset synchronizers"
}

set chains 0
set inputs [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]
# A chain starts behind its port buffer and any hold buffers, so the search
# goes through buffers.
proc reaches_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {$depth > 0 && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_scan_input $output [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
foreach name $inputs {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  if {[reaches_scan_input $net 8]} {
    incr chains
  }
}
if {![llength $inputs]} {
  fail scan/chains "no scan_in port"
} elseif {$chains == 0} {
  fail scan/chains "no chains yet: none of the [llength $inputs] scan_in ports reaches a scan input"
} elseif {$chains < [llength $inputs]} {
  fail scan/chains "$chains of [llength $inputs] scan_in ports start a chain"
} else {
  pass scan/chains "$chains chains"
}

foreach item $pending {
  if {$item ni $pending_seen && $item ni $failures} {
    lappend failures $item
    puts "FAIL $item: listed as pending but not checked here"
  }
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS ([llength $pending_seen] pending)"
