# Global and detailed placement with timing repair at SS

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/5_scan.odb
read_kit_libs SS
read_sdc $flow_root/constraints/elara_mc.func.sdc
set_routing_rc
set_dont_use $dont_use_cells

# The SI tie stays one net until the chains are stitched.
set_dont_touch [get_nets scan_tie_low]

# Synthesis buffers are dropped and rebuilt from placement.
remove_buffers

# Global placement
# Fences hold each region's cells within its span, so that each regional tree
# stays small, but the paths between regions then lost about 280 ps of setup
# at placement (run place-3). Without them the placer is timing driven
# throughout, and the registers of a large region spread into its neighbours.
set region_fences 0
if {$region_fences} {
  # Region fences
  # Every cell joins the group of its region, so that each region's registers
  # stay within its span. A cell that reaches no register or macro (a tie or a
  # port-to-port buffer) joins the region of its port, or the middle one. The
  # placer sees only a fence's own members, so macros and taps join the fence
  # they stand in, or it would place cells over them.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set regions [cell_regions]
  set fences [dict create]
  foreach region [dict keys $region_units] {
    lassign [region_x $region] region_lx region_ux
    set fence [odb::dbRegion_create $block $region]
    odb::dbBox_create $fence [expr {round($region_lx * $dbu)}] [$core yMin] [expr {round($region_ux * $dbu)}] [$core yMax]
    dict set fences $region [odb::dbGroup_create $fence $region]
  }
  set middle ""
  foreach region [dict keys $region_units] {
    lassign [region_x $region] region_lx region_ux
    if {$region_lx * $dbu <= ([$core xMin] + [$core xMax]) / 2} { set middle $region }
  }
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      set box [$inst getBBox]
      foreach region [dict keys $region_units] {
        lassign [region_x $region] region_lx region_ux
        if {[$box xMin] + [$box xMax] >= 2 * $region_lx * $dbu} { set fixed_region $region }
      }
      [dict get $fences $fixed_region] addInst $inst
      continue
    }
    if {[dict exists $regions $inst]} {
      set region [dict get $regions $inst]
    } else {
      set region $middle
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
          dict for {group rule} $pin_groups {
            lassign $rule patterns edge span
            if {[dict exists $region_units $span] && [lsearch -exact [group_ports $patterns] [$bterm getName]] >= 0} {
              set region $span
            }
          }
        }
      }
    }
    [dict get $fences $region] addInst $inst
    dict incr counts $region
  }
  dict for {region count} $counts {
    puts "Fence $region: $count cells"
  }

  # Placement within fences is by wire length and density alone. The timing
  # mode's buffers join no fence, and with fences they doubled the wire
  # length. The fences go before repair, because repair buffers join no group
  # and the legalizer would push them out of every fence.
  global_placement -density $place_density
  foreach region [dict keys $region_units] {
    set group [dict get $fences $region]
    set fence [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $fence
  }
} else {
  global_placement -density $place_density -timing_driven -routability_driven
}

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
detailed_placement
check_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
optimize_mirroring
check_placement

# Repair buffers join the supply nets
global_connect

checkpoint 6_place
write_verilog $out_dir/6_place.v

# Reports
estimate_parasitics -placement
report_design_area
tee -file $out_dir/6_place.timing.rpt {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}}

set figures $out_dir/6_place.figures
set channel [open $figures w]
foreach group {clk_core clk_txphy clk_rxphy clk_ring} {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $channel [format "%-10s wns %s ps  tns %.1f ps  failing %d" $group $wns $tns [llength $paths]]
}
puts $channel [format "all        wns %.1f ps  tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flavour_count [dict create L 0 R 0 SL 0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavour_count $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $channel [format "cells %d  cell area %.1f um2  macro area %.1f um2  core %.1f um2  utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $channel [format "flavours LVT %d  RVT %d  SLVT %d (%.1f%% SLVT)" \
  [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] \
  [expr {100.0 * [dict get $flavour_count SL] / $cells}]]
close $channel
puts [exec cat $figures]
