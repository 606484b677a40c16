# Clock trees: the clk_core trunk and regional gates placed by script, and
# trees below every gate and ungated branch

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/6_place.odb
read_kit_libs SS
read_sdc $flow_root/constraints/elara_mc.func.sdc
set_routing_rc
set_dont_use $dont_use_cells


set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_box] core_lx core_ly core_ux core_uy

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {int($x * $dbu - [$master getWidth] / 2)}] [expr {int($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master x y input output_name} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $output
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Trunk band
# The trunk runs midway between the tops of the south macros and the bottoms
# of the replay SRAMs, in the rows left between their halos.
set south_top $core_ly
set north_bottom $core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] - $core_ly < 1.0} {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  }
}
set trunk_y [expr {($south_top + $north_bottom) / 2}]
puts [format "Trunk band: %.2f to %.2f um, trunk at y = %.2f um" $south_top $north_bottom $trunk_y]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the flops, so their clock pins are taken off before the
# tree is built and hung on the register tree of their region afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    lappend sram_clocks [list $iterm [[driver_of $net] getInst]]
    $iterm disconnect
  }
}

# clk_core trunk
# The root buffer sits in the rows nearest the north pin, so the port drives
# only a short wire, and drops to the trunk. The trunk feeds one branch
# buffer for each region, midway to the region's tap, so every tap has the
# same depth. The branch buffer drives the tap itself: a
# second buffer at the tap cost the latest region 25 to 30 ps in run route-1.
set core_net [[$block findBTerm clk_core] getNet]
set core_sinks {}
foreach iterm [$core_net getITerms] {
  lappend core_sinks $iterm
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk [add_buffer clk_core_root_buffer $trunk_root_cell $root_x [expr {$core_uy - $row_height}] $core_net clk_core_trunk]

# Each tap goes to the middle of its gated registers, from the 5th to the
# 95th percentile of their x, rather than the middle of the region's span:
# the timing-driven placer pulls some registers of a region far into its
# neighbours, and a gate at the span's centre reached them last.
proc register_middle {region} {
  global block
  set gate [$block findInst u_cg_${region}.u_icg]
  set xs {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  return [expr {([lindex $xs [expr {$count / 20}]] + [lindex $xs [expr {$count * 19 / 20}]]) / 2}]
}

set taps [dict create]
set trunk_nets [list [$core_net getName] [$trunk getName]]
foreach region {ingress sched txframe rxreturn} {
  set tap_x [register_middle $region]
  lassign [region_x $region] region_lx region_ux
  puts [format "Tap %s at x = %.2f um, span centre %.2f um" $region $tap_x [expr {($region_lx + $region_ux) / 2}]]
  set middle_x [expr {($root_x + $tap_x) / 2}]
  set tap [add_buffer clk_core_${region}_trunk_buffer $trunk_buffer_cell $middle_x $trunk_y $trunk clk_core_${region}_tap]
  lappend trunk_nets [$tap getName]
  dict set taps $region [list $tap_x $tap]
}

# Regional gates and enable flops
# Each gate sits beside its tap, and its enable flop beside the gate, on the
# region's ungated branch.
set gated_nets {}
set free_nets [dict create]
foreach region {ingress sched txframe rxreturn} {
  lassign [dict get $taps $region] tap_x tap
  set gate [$block findInst u_cg_${region}.u_icg]
  if {$gate eq "NULL"} {
    error "No regional gate u_cg_${region}.u_icg"
  }
  $gate swapMaster [$db findMaster $gate_cell]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $tap
  place_at $gate [expr {$tap_x + 2.0}] $trunk_y
  set gated [[$gate findITerm GCLK] getNet]
  if {[$block findNet clk_$region] eq "NULL"} {
    $gated rename clk_$region
  }
  $gated setSigType CLOCK
  lappend gated_nets [$gated getName]

  set free [add_buffer clk_core_${region}_free_buffer $clock_buffer_cell [expr {$tap_x - 2.0}] $trunk_y $tap clk_core_${region}_free]
  dict set free_nets $region $free

  set enable_flop [$block findInst u_clock_control.${region}_enable_reg]
  if {$enable_flop eq "NULL"} {
    error "No enable flop u_clock_control.${region}_enable_reg"
  }
  place_at $enable_flop [expr {$tap_x + 5.0}] $trunk_y
}

# Ungated clk_core sinks go to the ungated branch of the region that holds them.
set moved [dict create]
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set region ""
  if {[regexp {^u_clock_control\.(.*)_enable_reg$} [$inst getName] -> region]} {
  } else {
    lassign [$inst getLocation] x y
    foreach candidate {ingress sched txframe rxreturn} {
      lassign [region_x $candidate] region_lx region_ux
      if {[um $x] >= $region_lx} { set region $candidate }
    }
  }
  $iterm disconnect
  $iterm connect [dict get $free_nets $region]
  dict incr moved $region
}
dict for {region count} $moved {
  puts "Ungated branch $region: $count sinks"
}
if {[llength [$core_net getITerms]] != 1} {
  error "clk_core still drives [expr {[llength [$core_net getITerms]] - 1}] sinks besides the trunk"
}

# Trunk wiring at double spacing
# At double width the trunk's joints and vias leave shapes that are not
# rectangles, which M2 to M6 forbid: in run route-1 the router could not
# remove them (93 Rect Only markers, all on the trunk).
create_ndr -name clock_trunk -spacing {*2}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Legalize the trunk, gates and enable flops, then hold them there.
detailed_placement
set fixed {clk_core_root_buffer}
foreach region {ingress sched txframe rxreturn} {
  lappend fixed clk_core_${region}_trunk_buffer clk_core_${region}_free_buffer \
    u_cg_${region}.u_icg u_clock_control.${region}_enable_reg
}
foreach name $fixed {
  [$block findInst $name] setPlacementStatus FIRM
}

# Tap arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

foreach region {ingress sched txframe rxreturn} {
  puts [format "Tap %s: clock at the gate %.1f ps" $region [rise_arrival u_cg_${region}.u_icg/CLK]]
}

# Regional trees
# Below each gate we build three levels ourselves: spine buffers across the
# region, mid buffers, and leaf buffers at clusters of registers. The tree
# builder took the largest regions five levels deep. Sinks are split by count
# across the longer side of their box, so each buffer of a level drives about
# the same load over about the same area, and sits at the centre of its loads.
proc split_sinks {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set first [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $parts))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc centre {sinks} {
  set count [llength $sinks]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set tree_levels {spine mid leaf}
# A spine buffer serves at most this much of a region's length.
set tree_spine_reach 80.0
foreach region {ingress sched txframe rxreturn} {
  set gated [[[$block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list [um $x] [um $y] $iterm]
    $iterm disconnect
  }
  set leaves [expr {int(ceil([llength $sinks] / double($tree_leaf_sinks)))}]
  set mids [expr {int(ceil($leaves / double($tree_fanout)))}]
  set spines [expr {int(ceil($mids / double($tree_fanout)))}]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spines [expr {max($spines, int(ceil($extent / $tree_spine_reach)))}]
  set counts [dict create spine 0 mid 0 leaf 0]

  set groups [list [list $gated $sinks $spines]]
  foreach level $tree_levels {
    set next {}
    foreach group $groups {
      lassign $group input members parts
      foreach part [split_sinks $members $parts] {
        dict incr counts $level
        set index [dict get $counts $level]
        set name clk_${region}_${level}_$index
        lassign [centre $part] x y
        set output [add_buffer ${name}_buffer [dict get $tree_cells $level] $x $y $input $name]
        if {$level eq "leaf"} {
          foreach sink $part {
            [lindex $sink 2] connect $output
          }
        } else {
          set below [expr {$level eq "spine" ? int(ceil([llength $part] / double($tree_leaf_sinks * $tree_fanout)))
                                             : int(ceil([llength $part] / double($tree_leaf_sinks)))}]
          lappend next [list $output $part $below]
        }
      }
    }
    set groups $next
  }
  puts [format "Tree %s: %d sinks, %d spine, %d mid and %d leaf buffers" $region [llength $sinks] \
    [dict get $counts spine] [dict get $counts mid] [dict get $counts leaf]]
}

# Other trees
# Every ungated branch is named, or the tree builder would build nothing below
# it. The PHY and ring clocks get ordinary trees.
set free_tree_nets [concat [lmap net [dict values $free_nets] {$net getName}] clk_txphy clk_rxphy clk_ring]
clock_tree_synthesis -clk_nets $free_tree_nets \
  -root_buf $trunk_buffer_cell \
  -buf_list $clock_tree_cells \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none
set tree_nets [concat $gated_nets $free_tree_nets]

# SRAM clock pins on leaf buffers of their own
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } else {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $current }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry iterm gate
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [tree_leaves [[$gate findITerm GCLK] getNet]] {
    set driver [[driver_of $leaf] getInst]
    if {![string match clk_*_leaf_*_buffer [$driver getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  lassign $best leaf distance

  # Each SRAM gets a buffer of its own beside its clock pins. Hung on a shared
  # leaf, its large pins and their wire slowed that leaf's edge for the flops
  # on it too. Fed beside the leaves, its two large pins put its clock about
  # 25 ps after the flops', so it is fed one level higher, beside the mid
  # buffer above the nearest leaf.
  set mid [[driver_of [[[[driver_of $leaf] getInst] findITerm A] getNet]] getInst]
  set leaf_input [$mid findITerm A]
  set sram_name [[$iterm getInst] getName]
  set leaf_buffer_name [string map {. _} $sram_name]_clock_buffer
  set own [$block findNet ${leaf_buffer_name}_out]
  if {$own eq "NULL"} {
    set own [add_buffer $leaf_buffer_name $clock_buffer_cell [um $pin_x] [um $pin_y] [$leaf_input getNet] ${leaf_buffer_name}_out]
  }
  $iterm connect $own
  puts [format "SRAM clock %s/%s on its own leaf buffer, fed from %s, whose nearest leaf was %.1f um away" $sram_name \
    [[$iterm getMTerm] getName] [[$leaf_input getNet] getName] [um $distance]]
}

# Leaf outliers
# The clustering leaves a few registers far from their leaf buffer, and that
# long wire slowed the whole leaf's edge (up to 117 ps at SS). Registers more
# than the reach from their leaf driver move, in groups of neighbours, to a
# buffer of their own beside them, fed from the level above the leaf.
set leaf_reach 40.0
set group_reach 30.0
foreach root $tree_nets {
  foreach leaf [tree_leaves [$block findNet $root]] {
    set driver [driver_of $leaf]
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $leaf_reach} continue
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_x group_y members
        if {[um [expr {abs($x - $group_x) + abs($y - $group_y)}]] <= $group_reach} {
          lappend members $iterm
          lset groups $index [list $group_x $group_y $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    set count 0
    foreach group $groups {
      lassign $group group_x group_y members
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name [$leaf getName]_outlier_$count
      set output [add_buffer ${name}_buffer $clock_buffer_cell [um [expr {$sum_x / [llength $members]}]] \
        [um [expr {$sum_y / [llength $members]}]] [[[$driver getInst] findITerm A] getNet] $name]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      puts [format "Leaf %s: %d registers beyond %.0f um moved to %s" [$leaf getName] [llength $members] $leaf_reach ${name}_buffer]
      incr count
    }
  }
}

# Leaf feeds
# The sinks are split by count, so a mid buffer can serve two clusters of
# registers far apart and sit between them: in run release-1.2b one sat at
# x 210 um and drove leaves at x 128 to 132 um, whose registers were the
# block's latest (the mid buffer's wire cost them about 45 ps). A leaf buffer,
# or a leaf's outlier buffer, that lies farther than the reach from its mid
# buffer moves to the nearest mid buffer of its region, if that one is nearer
# and drives fewer than the cap. Every mid buffer whose loads changed then
# moves to the centre of its loads, or goes if it has none left.
set feed_reach 40.0
set feed_cap [expr {$tree_fanout + $tree_fanout / 2}]
proc buffer_xy {inst} {
  lassign [[$inst findITerm A] getAvgXY] found x y
  return [list [um $x] [um $y]]
}
proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
foreach region {ingress sched txframe rxreturn} {
  set mids {}
  foreach inst [$block getInsts] {
    if {[string match clk_${region}_mid_*_buffer [$inst getName]]} { lappend mids $inst }
  }
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_${region}_leaf_*_buffer $name]} continue
    set input [$inst findITerm A]
    set own [[driver_of [$input getNet]] getInst]
    if {[lsearch -exact $mids $own] < 0} continue
    lassign [buffer_xy $inst] x y
    lassign [buffer_xy $own] own_x own_y
    set own_distance [expr {abs($x - $own_x) + abs($y - $own_y)}]
    if {$own_distance <= $feed_reach} continue
    set best ""
    set best_distance $own_distance
    foreach mid $mids {
      if {$mid eq $own} continue
      if {[load_count [[$mid findITerm Y] getNet]] >= $feed_cap} continue
      lassign [buffer_xy $mid] mid_x mid_y
      set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
      if {$distance < $best_distance} {
        set best $mid
        set best_distance $distance
      }
    }
    if {$best eq ""} continue
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    dict set changed [$own getName] 1
    dict set changed [$best getName] 1
    puts [format "Leaf feed %s: from %s (%.1f um) to %s (%.1f um)" $name [$own getName] $own_distance \
      [$best getName] $best_distance]
  }
  foreach name [dict keys $changed] {
    set mid [$block findInst $name]
    set loads {}
    foreach iterm [[[$mid findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [um $x] [um $y]]
    }
    if {[llength $loads] == 0} {
      set output [[$mid findITerm Y] getNet]
      odb::dbInst_destroy $mid
      odb::dbNet_destroy $output
      puts "Mid buffer $name: no loads left, removed"
      continue
    }
    lassign [centre $loads] x y
    place_at $mid $x $y
    puts [format "Mid buffer %s: %d loads, moved to the centre of its loads at (%.1f, %.1f) um" $name [llength $loads] $x $y]
  }
}

# Ungated branch padding
# Each ungated branch has few sinks and so a shallow tree. Buffers go in
# ahead of it until its registers see the clock with the gated ones.
estimate_parasitics -placement

proc mean_arrival {net} {
  set times {}
  foreach leaf [tree_leaves $net] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      lappend times [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc add_pad {region free_buffer} {
  set count 1
  while {[[ord::get_db_block] findInst clk_core_${region}_pad_buffer_$count] ne "NULL"} { incr count }
  set free_input [$free_buffer findITerm A]
  set tap [$free_input getNet]
  lassign [$free_buffer getLocation] x y
  global pad_buffer_cell
  set pad_net [add_buffer clk_core_${region}_pad_buffer_$count $pad_buffer_cell [um $x] [um $y] $tap clk_core_${region}_pad_$count]
  $free_input disconnect
  $free_input connect $pad_net
}

# One pad is timed first, and the rest of the gap is filled at that rate.
foreach region {ingress sched txframe rxreturn} {
  set gated [[[$block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]
  set free_buffer [$block findInst clk_core_${region}_free_buffer]
  set free [[$free_buffer findITerm Y] getNet]
  set gated_time [mean_arrival $gated]
  set free_time [mean_arrival $free]
  set pads 0
  if {$gated_time - $free_time > $pad_tolerance_ps} {
    add_pad $region $free_buffer
    estimate_parasitics -placement
    set step [expr {max(1.0, [mean_arrival $free] - $free_time)}]
    set more [expr {min($max_pads - 1, int(round(($gated_time - $free_time) / $step)) - 1)}]
    for {set index 0} {$index < $more} {incr index} {
      add_pad $region $free_buffer
    }
    set pads [expr {1 + max(0, $more)}]
    estimate_parasitics -placement
    set free_time [mean_arrival $free]
    while {$gated_time - $free_time > $pad_tolerance_ps && $pads < $max_pads} {
      add_pad $region $free_buffer
      incr pads
      estimate_parasitics -placement
      set free_time [mean_arrival $free]
    }
  }
  puts [format "Ungated branch %s: %d pad buffers, mean clock %.1f ps against %.1f ps behind the gate" \
    $region $pads $free_time $gated_time]
}

# Region balance
# The earlier regions get pad buffers at their tap, ahead of the gate and the
# ungated branch, which delays both alike. A BUFx2 pad adds about 36 ps, more
# than most gaps between the regions, so each pad is chosen from several drive
# strengths by trying each one, and a pad that would leave the region further
# from the latest one than it was is not added.
proc add_tap_pad {region master} {
  global block
  set count 1
  while {[$block findInst clk_core_${region}_tap_pad_$count] ne "NULL"} { incr count }
  set gate [$block findInst u_cg_${region}.u_icg]
  set tap_net [[$gate findITerm CLK] getNet]
  set sinks {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  lassign [$gate getLocation] x y
  set pad_net [add_buffer clk_core_${region}_tap_pad_$count $master [um $x] [um $y] $tap_net \
    clk_core_${region}_tap_pad_${count}_out]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $pad_net
  }
  return clk_core_${region}_tap_pad_$count
}

proc remove_tap_pad {name} {
  global block
  set pad [$block findInst $name]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  odb::dbInst_destroy $pad
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc region_arrival {region} {
  global block
  return [mean_arrival [[[$block findInst u_cg_${region}.u_icg] findITerm GCLK] getNet]]
}

estimate_parasitics -placement
set region_times [dict create]
foreach region {ingress sched txframe rxreturn} {
  dict set region_times $region [region_arrival $region]
}
set latest [tcl::mathfunc::max {*}[dict values $region_times]]
foreach region {ingress sched txframe rxreturn} {
  set before [dict get $region_times $region]
  set arrival $before
  set pads {}
  while {$latest - $arrival > $pad_tolerance_ps && [llength $pads] < $max_pads} {
    set best ""
    set best_arrival $arrival
    foreach master $tap_pad_cells {
      set name [add_tap_pad $region $master]
      estimate_parasitics -placement
      set trial [region_arrival $region]
      remove_tap_pad $name
      if {abs($latest - $trial) < abs($latest - $best_arrival)} {
        set best $master
        set best_arrival $trial
      }
    }
    if {$best eq ""} break
    add_tap_pad $region $best
    lappend pads $best
    estimate_parasitics -placement
    set arrival [region_arrival $region]
  }
  puts [format "Region %s: tap pads {%s}, mean clock %.1f ps (was %.1f), latest region %.1f ps" \
    $region [join $pads] $arrival $before $latest]
}

# Legalize the tree
detailed_placement
check_placement
global_connect

checkpoint 7_cts
