# Flow settings for elara_mc, by stage

set design_top elara_mc
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize $::env(FLOW_BUILD)]
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 4}]

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# The first flavour gives the flops, ties and buffers of synthesis, and LVT
# suits the clock cells.
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}

set macro_masters {fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

proc cell_lefs {} {
  global platform flavours
  set lefs {}
  foreach flavour $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $lefs
}

# Standard cell Liberty of one corner (SS, TT or FF) for the flavours in use.
proc cell_libs {corner {flavours_used ""}} {
  global lib_dir flavours flavour_names
  if {$flavours_used eq ""} { set flavours_used $flavours }
  set libs {}
  foreach flavour $flavours_used {
    set vt [dict get $flavour_names $flavour]
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# Cells kept out of synthesis and repair. Fractional drives crowd the pins,
# DFFHQx4 has no scan twin, scan flops and clock gates are placed on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
set clock_period_ps 1250
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
# Distance in um between a tie cell and its load
set tie_separation 1.0
set buffer_cell BUFx2_ASAP7_75t_L
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# Floorplan
set start_utilization 0.52
set core_margin 1.08
set south_macro_height 33.6
set trunk_band 6.48
set north_macro_height 42.0
set macro_halo 1.0
set staging_gap 5.4
set pair_channel 10.8
set pair_gap 5.4

# Regions west to east, by unit
# The floorplan derives each region's span from its units' cells and macros
# and keeps it in the database, where the later stages read it.
set region_units {
  ingress  {u_ingress u_staging}
  sched    {u_sched u_tags}
  txframe  {u_txframe u_txfifo}
  rxreturn {u_rxfifo u_rxparse u_return}
}
# Nets with more pins than this (clocks, resets, scan enable, wide selects)
# carry no region from one cell to the next.
set region_net_limit 32

# Macros by master and instance pattern, with their region, edge, count and
# orientations from west to east (repeated). Their pins are on the west edge at
# R0: staging and tag SRAMs face east, replay pairs face each other.
set macro_groups {
  staging {fakeregfile_128x64 u_staging.* ingress south 5 {MY}}
  tags    {fakeregfile_128x64 u_tags.*    sched   south 1 {MY}}
  replay  {fakeram_256x64     u_txframe.* txframe north 4 {MY R0}}
}
set macro_orientations {R0 MY}

# Pins by interface: port patterns, edge and span. A span is a region, or
# "middle" for a short window at the middle of the edge, or "above_macros"
# for the side edges above the south macros.
set pin_groups {
  fabric_in    {{fab_cmd_* fab_wdat_* fab_cancel_*}                 top    ingress}
  core_clock   {{clk_core rst_core_n}                                top    middle}
  fabric_out   {{fab_rd_* fab_wr_done_*}                             top    rxreturn}
  phy_transmit {{phy_tx_* clk_txphy rst_txphy_n}                     bottom txframe}
  phy_receive  {{phy_rx_* clk_rxphy rst_rxphy_n}                     bottom rxreturn}
  ring_in      {{ring_in_* ring_node_id* clk_ring rst_ring_n scan_*} left   above_macros}
  ring_out     {{ring_out_*}                                         right  above_macros}
}
set middle_window 4.0
set pin_pitch_least 0.2

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Scan chains, by the clock of their flops
set scan_chain_clocks {
  clk_core  {0 1 2 3 4 5 6 7 8 9 10 11}
  clk_txphy {12}
  clk_rxphy {13 14}
  clk_ring  {15}
}
set port_buffer_cell BUFx2_ASAP7_75t_L
# Delay cells for the hops between clock leaves, shortest first. They are
# RVT and placed only by the chain stage, which is why repair may not use them.
set scan_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Placement
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layer M5
set setup_margin_ps 0
# At global route the setup repair keeps a margin for extraction: in run
# route-1 the worst PHY receive path read -5.4 ps on global-route parasitics
# and -65.9 ps at sign-off.
set route_setup_margin_ps 30

# Electrical repair keeps this share of the slew and capacitance limits in
# hand for the routed wires: in run route-1, repaired on estimates without
# one, 95 data pins ended 20 to 65 ps over the 320 ps slew limit at SS.
set slew_margin_percent 20
set cap_margin_percent 10

# Timing repair after the tree
# The hold margin covers most of the gap between placement parasitics and
# extracted ones, and the ECO closes the rest on extracted parasitics. A hop
# between two flops of one clock leaf has only 10 to 17 ps of hold slack at FF
# (run chains-1), so a 15 ps margin buffered one scan hop in ten.
set hold_margin_ps 10
# Input ports get more: the functional repairs read the SDC with every
# input's minimum delay this much lower. In release-1.2's routed database
# the port paths read 1 to 8 ps less hold slack at sign-off than on
# global-route parasitics, where flop-to-flop paths lost no more than the
# hold margin.
set port_hold_margin_ps 10

# ECO on the routed database
# Its extraction read hold within 3 ps of sign-off's in run eco-1, so it
# closes hold with a few ps over that. Its delay cells go shortest first.
set eco_hold_margin_ps 5
set eco_setup_margin_ps 5
set eco_hold_cells {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_passes 3

# Clock trees
# Clock buffers and gates are LVT. The regional gates are upsized from the
# RTL's ICGx2, which drove the root of its tree with a slow edge, to the
# strongest LVT gate: in run route-1 an ICGx4 still gave its tree's root
# buffer a 65 ps edge at SS, in the region that set the insertion of all four.
set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set gate_cell ICGx8DC_ASAP7_75t_L
set clock_buffer_cell BUFx12f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 40
set cts_cluster_diameter 60
# Regional trees are built by the tree stage in three levels below the gate.
set tree_cells {spine BUFx16f_ASAP7_75t_L mid BUFx16f_ASAP7_75t_L leaf BUFx12f_ASAP7_75t_L}
set tree_leaf_sinks 28
set tree_fanout 8
set pad_buffer_cell BUFx2_ASAP7_75t_L
set tap_pad_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set pad_tolerance_ps 8
set max_pads 12

# Routing
# M1 carries only cell pins. The adjustment keeps a quarter of each layer's
# tracks free for the detailed router, as the kit's own flow does.
set routing_adjustment 0.25
set route_iterations 64

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Readers shared by the OpenROAD stages
proc read_kit_lefs {} {
  global tech_lef macro_lefs
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  foreach lef $macro_lefs { read_lef $lef }
}

# The kit's Liberty has timing groups on output ports (STA-1212), harmless.
proc read_kit_libs {corner} {
  global macro_libs
  suppress_message STA 1212
  foreach lib [cell_libs $corner] { read_liberty $lib }
  foreach lib $macro_libs { read_liberty $lib }
}

# Both modes at SS and FF on a built tree, one scene each. The shift mode
# brings the hold checks of the scan chains, which the functional mode turns
# off through scan_en. The FF views of a few XOR and half-adder cells split
# their arcs differently from the SS views (STA-1111), which is harmless.
proc read_scenes {} {
  global macro_libs flow_root
  suppress_message STA 1111
  read_kit_libs SS
  foreach lib [cell_libs FF] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode $flow_root/constraints/elara_mc.$mode.sdc
  }
  set slow_libs [concat [cell_libs SS] $macro_libs]
  set fast_libs [concat [cell_libs FF] $macro_libs]
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
  }
}

proc report_figures {label} {
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

proc set_routing_rc {} {
  global platform clock_routing_layer min_routing_layer max_routing_layer
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
}

# Core outline of the open database, in um
proc core_box {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
}

# Span of a region in um, as the floorplan derived it
proc region_x {region} {
  set property [odb::dbStringProperty_find [ord::get_db_block] region_spans]
  if {$property eq "NULL"} {
    error "The database holds no region spans"
  }
  return [dict get [$property getValue] $region]
}

# Region of every cell and macro, as a dict by instance
# Registers and macros take the region of their unit, and a register named
# after a port (fab_rd_data[0]_reg) that of the port's pin group. Flat
# synthesis leaves the logic unnamed, so each other cell takes the region of
# the nearest register or macro through its nets.
proc cell_regions {} {
  global region_units pin_groups region_net_limit
  set block [ord::get_db_block]

  set port_regions [dict create]
  dict for {group rule} $pin_groups {
    lassign $rule patterns edge span
    if {![dict exists $region_units $span]} continue
    foreach name [group_ports $patterns] {
      regsub {\[[0-9]+\]$} $name {} base
      dict set port_regions $base $span
    }
  }

  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set region ""
    dict for {candidate units} $region_units {
      foreach unit $units {
        if {[string match $unit.* $name]} { set region $candidate }
      }
    }
    if {$region eq "" && [regexp {^([^.\[]+)(\[[0-9]+\])*_reg$} [string map {\\ {}} $name] -> base]
        && [dict exists $port_regions $base]} {
      set region [dict get $port_regions $base]
    }
    if {$region ne ""} {
      dict set found $inst $region
      lappend pending $inst
    }
  }

  # Nearest register or macro, level by level
  set visited [dict create]
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set region [dict get $found $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $visited $net] || [$net getSigType] in {POWER GROUND}} continue
        dict set visited $net 1
        set iterms [$net getITerms]
        if {[llength $iterms] > $region_net_limit} continue
        foreach other $iterms {
          set neighbour [$other getInst]
          if {![dict exists $found $neighbour]} {
            dict set found $neighbour $region
            lappend next $neighbour
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

proc pin_span {span} {
  global south_macro_height macro_halo middle_window
  lassign [core_box] core_lx core_ly core_ux core_uy
  switch $span {
    middle {
      set centre [expr {($core_lx + $core_ux) / 2.0}]
      return [list [expr {$centre - $middle_window / 2}] [expr {$centre + $middle_window / 2}]]
    }
    above_macros {
      return [list [expr {$core_ly + $south_macro_height + $macro_halo}] $core_uy]
    }
    default {
      return [region_x $span]
    }
  }
}

# Ports of a pin group, in bit order
proc group_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command bit_order $names]
}

proc bit_order {a b} {
  set pattern {^(.*?)(?:\[([0-9]+)\])?$}
  regexp $pattern $a -> a_base a_bit
  regexp $pattern $b -> b_base b_bit
  if {$a_base ne $b_base} { return [string compare $a_base $b_base] }
  if {$a_bit eq ""} { set a_bit -1 }
  if {$b_bit eq ""} { set b_bit -1 }
  return [expr {$a_bit - $b_bit}]
}

# The SDC of a mode, read after the parasitics
# Its port budgets count from the register nearest the clock's mean arrival,
# which the SDC picks when it is read. Picked without wires, in release-1.2's
# global route, it hid input hold misses of up to 8 ps at FF that the routed
# database then showed. With a margin, the functional repairs read a copy in
# the build folder whose input minimum delays are port_hold_margin_ps lower.
proc read_stage_sdc {mode {port_margin 0}} {
  global flow_root out_dir port_hold_margin_ps
  set sdc $flow_root/constraints/elara_mc.$mode.sdc
  if {$port_margin} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set expected [regexp -all -line {^\s*set_input_delay\s.*\s-min\s} $text]
    set changed [regsub -all -line {^(\s*set_input_delay\s.*\s-min)\s+0(\s.*)$} $text \
      "\\1 -$port_hold_margin_ps\\2" text]
    if {$changed == 0 || $changed != $expected} {
      error "read_stage_sdc: $changed of $expected input minimum delays of $sdc are 0 and lowered"
    }
    set sdc $out_dir/repair.$mode.sdc
    set channel [open $sdc w]
    puts -nonewline $channel $text
    close $channel
    puts "SDC $sdc: $changed input minimum delays lowered by $port_hold_margin_ps ps"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

proc checkpoint {name} {
  global out_dir
  write_db $out_dir/$name.odb
}
