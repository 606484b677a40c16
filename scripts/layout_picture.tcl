# Geometry of a placed or routed database for the layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[odb::dbStringProperty_find $block region_spans] eq "NULL"} {
  error "$::env(DB) holds no region spans"
}
set out [open $::env(SHAPES) w]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc center_um {box} {
  global dbu
  return [format "%.3f %.3f" \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Outlines and region spans
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
set regions [dict keys $region_units]
foreach region $regions {
  puts $out "region $region [format "%.3f %.3f" {*}[region_x $region]]"
}

# Trunk, from each regional gate back through its buffers to the clk_core pin
set clock_pin [$block findBTerm clk_core]
if {$clock_pin eq "NULL"} {
  error "$::env(DB) has no clk_core pin"
}
set core_net [$clock_pin getNet]
set trunk_nets [dict create]
set trunk_cells [dict create]
set gates [dict create]
foreach region $regions {
  set gate [$block findInst u_cg_${region}.u_icg]
  if {$gate eq "NULL"} {
    error "$::env(DB) has no regional gate u_cg_${region}.u_icg"
  }
  if {![$gate isPlaced]} {
    error "$::env(DB) is not placed, u_cg_${region}.u_icg has no location"
  }
  dict set gates $region $gate
  dict set trunk_cells [$gate getName] $gate
  set net [[$gate findITerm CLK] getNet]
  while {$net ne $core_net} {
    if {$net eq "NULL"} {
      error "The clock pin of u_cg_${region}.u_icg is not connected"
    }
    dict set trunk_nets [$net getName] $net
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "The clock of u_cg_${region}.u_icg does not come from clk_core through buffers"
    }
    dict set trunk_cells [[$driver getInst] getName] [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set trunk_nets [$core_net getName] $core_net
}

# Macros and standard cells by region
# A cell in a unit's hierarchy takes that unit's region, and a cell in any
# other hierarchy (ring, clock control, resets) is grey. Flat synthesis leaves
# most logic unnamed, so an unnamed cell takes the region that the floorplan
# gives it through its nets, unless it drives a clock.
set unit_regions [dict create]
dict for {region units} $region_units {
  foreach unit $units { dict set unit_regions $unit $region }
}
set inferred [cell_regions]
set skipped_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set region other
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    if {[dict exists $unit_regions $unit]} {
      set region [dict get $unit_regions $unit]
    }
  } elseif {[dict exists $inferred $inst]} {
    set region [dict get $inferred $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set region other
      }
    }
  }
  if {[$master isBlock]} {
    puts $out "macro $name $region [box_um [$inst getBBox]]"
    continue
  }
  if {[$master isFiller] || [$master getType] in $skipped_types || ![$inst isPlaced]} continue
  if {[dict exists $trunk_cells $name]} continue
  puts $out "cell $region [box_um [$inst getBBox]]"
  dict incr counts $region
}

# Cells to pick out, such as an ECO's, by instance name patterns
set highlighted 0
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  foreach inst [$block getInsts] {
    foreach pattern $::env(HIGHLIGHT) {
      if {[string match $pattern [$inst getName]]} {
        puts $out "highlight [box_um [$inst getBBox]]"
        incr highlighted
        break
      }
    }
  }
  if {!$highlighted} {
    error "No cell of $::env(DB) matches HIGHLIGHT '$::env(HIGHLIGHT)'"
  }
}

# Trunk cells and pin
dict for {region gate} $gates {
  puts $out "gate $region [box_um [$gate getBBox]]"
}
dict for {name inst} $trunk_cells {
  if {![string match u_cg_* $name]} {
    puts $out "buffer [box_um [$inst getBBox]]"
  }
}
foreach bpin [$clock_pin getBPins] {
  puts $out "pin [box_um [$bpin getBBox]]"
}

# Trunk wires
# A routed net gives the wires it has. An unrouted one gives a straight line
# from its driver, or the pin, to each trunk buffer and gate that it feeds.
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set wire_count 0
set line_count 0
dict for {name net} $trunk_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        puts $out "wire [[$shape cget -layer] getName] [box_um $box]"
        incr wire_count
      }
    }
    continue
  }

  set driver [driver_of $net]
  if {$driver eq ""} {
    set start [center_um [[lindex [$clock_pin getBPins] 0] getBBox]]
  } else {
    set start [center_um [[$driver getInst] getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![dict exists $trunk_cells [[$iterm getInst] getName]]} continue
    puts $out "line $start [center_um [[$iterm getInst] getBBox]]"
    incr line_count
  }
}

puts $out "end"
close $out
puts "Picture geometry: cells by region {$counts}, [dict size $trunk_cells] trunk cells with the gates,\
  [dict size $trunk_nets] trunk nets, $wire_count wire shapes, $line_count lines, $highlighted picked out"
