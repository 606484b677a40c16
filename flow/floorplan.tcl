# Floorplan: outline, rows, macros and pins

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
suppress_message PPL 70

read_kit_lefs
read_verilog $out_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The height holds the south macros, the trunk band and the replay SRAMs, one
# above the other. The width gives the starting utilization, unless CORE_WIDTH
# fixes the outline.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set core_height [snap_up [expr {$south_macro_height + $trunk_band + $north_macro_height}] $row_height]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width [snap_up $::env(CORE_WIDTH) $site_width]
} else {
  set core_width [snap_up [expr {($cell_area + $macro_area) / $start_utilization / $core_height}] $site_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (aspect %.2f), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Region spans
# Each region is a full-height slice of the core. Its width holds its macros
# with their halos, and its cells at the mean density of the core's free area.
# Flops are counted as their scan twins, which replace them before placement.
set cell_regions [cell_regions]
set db [ord::get_db]
set region_cells [dict create]
set region_macros [dict create]
set unplaced_area 0.0
foreach region [dict keys $region_units] {
  dict set region_cells $region 0.0
  dict set region_macros $region 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind flavour]
      && [dict exists $scan_flop_map $kind]} {
    set master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $cell_regions $inst]} {
    dict set region_cells [dict get $cell_regions $inst] \
      [expr {[dict get $region_cells [dict get $cell_regions $inst]] + $area}]
  } else {
    set unplaced_area [expr {$unplaced_area + $area}]
  }
}

dict for {group rule} $macro_groups {
  lassign $rule master pattern region edge count
  set macro [$db findMaster $master]
  set footprint [expr {([$macro getWidth] / double($dbu) + 2 * $macro_halo) * ([$macro getHeight] / double($dbu) + 2 * $macro_halo)}]
  dict set region_macros $region [expr {[dict get $region_macros $region] + $count * $footprint}]
}
set cell_total [tcl::mathop::+ {*}[dict values $region_cells]]
set macro_total [tcl::mathop::+ {*}[dict values $region_macros]]
set density [expr {$cell_total / ($core_width * $core_height - $macro_total)}]

# Least widths, from the macro rows below and the pin pitch
set least [dict create]
foreach region [dict keys $region_units] {
  dict set least $region 0.0
}
dict for {group rule} $macro_groups {
  lassign $rule master pattern region edge count
  set width [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
  switch $group {
    staging { set row [expr {$count * $width + ($count - 1) * $staging_gap}] }
    tags    { set row [expr {$count * $width + $staging_gap}] }
    replay  { set row [expr {$count * $width + $count / 2 * $pair_channel + ($count / 2 - 1) * $pair_gap}] }
  }
  dict set least $region [expr {$row + 2 * $macro_halo}]
}
dict for {group rule} $pin_groups {
  lassign $rule patterns edge span
  if {[dict exists $least $span]} {
    dict set least $span [expr {max([dict get $least $span], $pin_pitch_least * [llength [group_ports $patterns]])}]
  }
}

# Widths by area, then any region under its least width is held there and
# the others share what is left by area.
set widths [dict create]
dict for {region cells} $region_cells {
  dict set widths $region [expr {($cells / $density + [dict get $region_macros $region]) / $core_height}]
}
set held [dict create]
for {set round 0} {$round < 4} {incr round} {
  set free_width $core_width
  set free_share 0.0
  dict for {region width} $widths {
    if {[dict exists $held $region]} {
      set free_width [expr {$free_width - [dict get $held $region]}]
    } else {
      set free_share [expr {$free_share + $width}]
    }
  }
  set scaled [dict create]
  dict for {region width} $widths {
    if {[dict exists $held $region]} {
      dict set scaled $region [dict get $held $region]
    } else {
      dict set scaled $region [expr {$width * $free_width / $free_share}]
    }
  }
  set changed 0
  dict for {region width} $scaled {
    if {$width < [dict get $least $region] && ![dict exists $held $region]} {
      dict set held $region [dict get $least $region]
      set changed 1
    }
  }
  if {!$changed} break
}

set spans [dict create]
set x $core_lx
set regions [dict keys $region_units]
foreach region $regions {
  if {$region eq [lindex $regions end]} {
    set end $core_ux
  } else {
    set end [expr {$core_lx + round(($x + [dict get $scaled $region] - $core_lx) / $site_width) * $site_width}]
  }
  dict set spans $region [list $x $end]
  puts [format "Region %s: x %.2f to %.2f um (%.1f um), cells %.1f um2, macros with halos %.1f um2, least width %.1f um" \
    $region $x $end [expr {$end - $x}] [dict get $region_cells $region] [dict get $region_macros $region] [dict get $least $region]]
  set x $end
}
puts [format "Regions: %.1f um2 of cells at a density of %.3f, %.1f um2 of cells in no region" $cell_total $density $unplaced_area]
odb::dbStringProperty_create $block region_spans $spans

# Macros by query
# Staging and tag SRAMs sit on the south edge with their pins facing east.
# Replay SRAMs sit on the north edge in pairs whose pin edges face each other
# across a channel (MY on the west, R0 on the east).
set found [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set group ""
  dict for {candidate rule} $macro_groups {
    lassign $rule master pattern
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} {
    error "Macro $name ([[$inst getMaster] getName]) has no place in the floorplan"
  }
  dict lappend found $group $name
}
dict for {group rule} $macro_groups {
  set count [expr {[dict exists $found $group] ? [llength [dict get $found $group]] : 0}]
  if {$count != [lindex $rule 4]} {
    error "Expected [lindex $rule 4] $group SRAMs, found $count"
  }
}
set staging [dict get $found staging]
set tags [dict get $found tags]
set replay [dict get $found replay]

proc macro_size {name} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Staging: data SRAMs from the west end, mask and metadata SRAM nearest sched
set staging [concat [lsort [lsearch -all -inline $staging *u_data_*]] [lsearch -all -inline $staging *u_mask*]]
lassign [region_x ingress] x_start x_end
set x [expr {$x_start + $macro_halo}]
foreach name $staging {
  lassign [macro_size $name] width height
  place_macro -macro_name $name -location [list $x $core_ly] -orientation [lindex [dict get $macro_groups staging] 5]
  set x [expr {$x + $width + $staging_gap}]
}
if {$x - $staging_gap + $macro_halo > $x_end} {
  error "Staging SRAMs overrun the ingress region"
}

# Read tag table at the east end of sched
lassign [region_x sched] x_start x_end
set name [lindex $tags 0]
lassign [macro_size $name] width height
place_macro -macro_name $name -location [list [expr {$x_end - $macro_halo - $staging_gap - $width}] $core_ly] \
  -orientation [lindex [dict get $macro_groups tags] 5]

# Replay pairs, centred in txframe on the north edge
lassign [region_x txframe] x_start x_end
set replay [lsort $replay]
lassign [macro_size [lindex $replay 0]] width height
set span [expr {4 * $width + 2 * $pair_channel + $pair_gap}]
if {$span + 2 * $macro_halo > $x_end - $x_start} {
  error "Replay SRAMs overrun the txframe region"
}
set x [expr {($x_start + $x_end - $span) / 2.0}]
# place_macro moves each macro up onto the M4 tracks, so we start one track low.
set y [expr {$core_uy - $height - 0.048}]
lassign [lindex [dict get $macro_groups replay] 5] west_orientation east_orientation
foreach {west east} $replay {
  place_macro -macro_name $west -location [list $x $y] -orientation $west_orientation
  set x [expr {$x + $width + $pair_channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation $east_orientation
  set x [expr {$x + $width + $pair_gap}]
}

# Halos
# Rows are cut around every macro, so no cell sits within the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface and edge
# Each group names its ports by pattern, its edge and its span. The pins of a
# group are spread evenly over the span in bit order, alternating between the
# edge's two pin layers.
set pin_length 0.3
set assigned [dict create]
dict for {group rule} $pin_groups {
  lassign $rule patterns edge span
  lassign [pin_span $span] low high
  set names [group_ports $patterns]
  if {![llength $names]} {
    error "Pin group $group matches no port"
  }
  foreach name $names {
    if {[dict exists $assigned $name]} {
      error "Port $name is in pin groups [dict get $assigned $name] and $group"
    }
    dict set assigned $name $group
  }

  if {$edge in {top bottom}} {
    set layers $pin_layers_vertical
  } else {
    set layers $pin_layers_horizontal
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  if {$pitch < $pin_pitch_least} {
    error "Pin group $group needs [llength $names] pins in [format %.1f [expr {$high - $low}]] um"
  }
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % 2}]]
    # Three minimum widths: the deck forbids an even multiple of the minimum
    # on M5 and M7 (M5.W.3, M7.W.3; 644 markers on the pins of run route-1,
    # which were two wide).
    set width [expr {3 * [[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      top    { set location [list $position $die_height]; set size [list $width $pin_length] }
      bottom { set location [list $position 0]; set size [list $width $pin_length] }
      left   { set location [list 0 $position]; set size [list $pin_length $width] }
      right  { set location [list $die_width $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "Pins: %s, %d on the %s edge from %.1f to %.1f um, pitch %.2f um" $group [llength $names] $edge $low $high $pitch]
}
foreach bterm [$block getBTerms] {
  if {![dict exists $assigned [$bterm getName]]} {
    error "Port [$bterm getName] is in no pin group"
  }
}

checkpoint 2_floorplan
