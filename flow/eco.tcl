# Hold ECO on the routed database, in both modes at SS and FF on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set_thread_count $threads

# Extraction rewrites the wires of the database it runs on (run eco-2), so
# the ECO runs in sessions. The plan extracts the routed database and picks
# the edits, the edit session makes them on an untouched copy, and the check
# extracts the result. Only the edit session writes a database. The plan and
# the check take one mode a session, functional first, and the shift session
# reads the functional one's SPEF and edits.
set phase $::env(ECO_PHASE)
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# Both corners in one mode
# Corners, not scenes: the port budgets take their reference pins from the
# SDC, which is read once, and every corner times them from its own arrival.
# The SDC is read after the parasitics. Its port budgets count from the
# register nearest the clock's mean arrival, and chosen without wires that
# register was 15 ps late at FF, which hid three input-port hold misses that
# sign-off found (run route-3).
proc read_libraries {} {
  global macro_libs
  define_corners ss ff
  suppress_message STA 1212
  suppress_message STA 1111
  foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty -corner ss $lib }
  foreach lib [concat [cell_libs FF] $macro_libs] { read_liberty -corner ff $lib }
}

proc read_constraints {mode} {
  global flow_root dont_use_cells
  set ::clock_tree_built 1
  read_sdc $flow_root/constraints/elara_mc.$mode.sdc
  set_routing_rc
  set_dont_use $dont_use_cells
}

# Pins over their slew limit, with the limit, from the timer's report
proc slew_violations {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins [list $pin $limit $slew]
    }
  }
  return $pins
}

proc report_corner_figures {} {
  foreach corner {ss ff} {
    puts "Corner $corner:"
    report_checks -scenes $corner -path_delay min_max -format summary
  }
}

proc hold_slack {pin} {
  return [get_property $pin slack_min]
}

# Worst setup slack at any pin of a cell, and worst hold slack at its inputs
proc cell_slacks {name} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    if {[get_property $pin direction] eq "input"} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold]
}

proc short_endpoints {margin} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
      dict set short $pin $slack
    }
  }
  return $short
}

proc read_edits {file} {
  if {![file exists $file]} { return {} }
  set channel [open $file r]
  set edits [split [string trim [read $channel]] \n]
  close $channel
  return $edits
}

# Edits
# A swap gives a cell on a short path a slower threshold voltage. The
# flavours of a cell differ only in their implant layers, so a swap leaves
# every routed wire as it is. A delay cell in front of an endpoint is the
# last resort, because its nets must be routed again.
proc slower_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} { return "" }
  return [expr {$flavour eq "SL" ? "${stem}L" : "${stem}R"}]
}

proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
  return [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]
}

proc setup_slack {pin} {
  return [get_property $pin slack_max]
}

proc short_setup_endpoints {margin} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
      dict set short $pin $slack
    }
  }
  return $short
}

# insert_buffer appends a number to the names it is given, so the new cell
# is found as the driver of its endpoint. The timer drops the extracted wires
# of a net whose pins change, which made the other loads of a scan enable
# net look faster than they are, so in the plan both nets get estimated
# wires instead.
proc insert_delay {name cell location {estimate 0}} {
  set pin [get_pins $name]
  set original [get_nets -of_objects $pin]
  insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold_ \
    -net_name eco_hold_net_ -location $location
  if {$estimate} {
    est::estimate_parasitic_net $original
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "No delay cell in front of $name"
}

if {$phase eq "plan"} {
  read_db $out_dir/11_route.odb
  read_libraries
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  if {$mode eq "func"} {
    extract_routed $out_dir/12_eco.routed.spef
  } else {
    read_routed_spef $out_dir/12_eco.routed.spef
  }
  read_constraints $mode
  report_figures "Routed, $mode"
  report_corner_figures

  set edits {}
  if {$mode ne "func"} {
    foreach edit [read_edits $out_dir/12_eco.func.edits] {
      lassign $edit kind name cell location
      if {$kind in {swap resize}} {
        replace_cell $name $cell
      } else {
        insert_delay $name $cell $location 1
      }
      lappend edits $edit
    }
  }

  # Slew
  # A buffer whose net leaves a pin over its slew limit steps up the drive
  # ladder of its flavour until every pin of the net is 3% inside the limit.
  # In run route-3 one BUFx5 drove 49 loads at up to 327.8 ps against 320.
  # A larger cell is wider, so the edit session legalizes it and routes its
  # nets again.
  set resizes 0
  set buffer_ladder {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  if {$mode eq "func"} {
    set drivers [dict create]
    foreach violation [slew_violations] {
      lassign $violation pin_name limit slew
      set net [get_nets -of_objects [get_pins $pin_name]]
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          dict set drivers [get_full_name [get_cells -of_objects $pin]] [list $net $limit]
        }
      }
    }
    dict for {name entry} $drivers {
      lassign $entry net limit
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^BUFx([0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        puts "ECO: $name ($master) drives pins over their slew limit and is no buffer, left alone"
        continue
      }
      set ladder [lmap size $buffer_ladder {string cat BUFx $size _ASAP7_75t_ $flavour}]
      set start [lsearch -exact $ladder $master]
      if {$start < 0 || $start + 1 >= [llength $ladder]} {
        puts "ECO: $name ($master) has no larger buffer on the ladder, left alone"
        continue
      }
      set worst 1e30
      foreach cell [lrange $ladder [expr {$start + 1}] end] {
        replace_cell $name $cell
        set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
        if {$worst <= 0.97 * $limit} break
      }
      lappend edits [list resize $name $cell]
      incr resizes
      puts [format "ECO: %s from %s to %s, worst slew on its net %.1f ps against %.1f ps" $name $master $cell $worst $limit]
    }
  }

  # Setup swaps
  # The routed wires can take a path's setup slack under the margin that the
  # global-route repair left (run release-1.2: the worst clk_core path lost
  # 18 ps from global route to extraction). Each endpoint under the setup
  # margin has the cells of its worst path, from the endpoint back to its
  # launching register, go one flavour faster while it stays under. A swap is
  # taken back when it does not help, or when it takes the worst hold slack
  # through the cell under the hold margin, or under where it stood. Like the
  # hold swaps, it leaves every routed wire as it is. These come first, so
  # that the hold swaps below see them and keep the setup margin.
  set setup_swaps 0
  if {$mode eq "func"} {
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
      set swapped 0
      dict for {endpoint slack} [short_setup_endpoints $eco_setup_margin_ps] {
        set path_end [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
        set start [get_property $path_end startpoint]
        foreach pin [lrange [[$path_end path] pins] 1 end] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set faster [faster_flavour $master]
            while {$faster ne "" && [setup_slack $endpoint] < $eco_setup_margin_ps} {
              set before [setup_slack $endpoint]
              set input_hold [lindex [cell_slacks $name] 1]
              replace_cell $name $faster
              set hold [lindex [cell_slacks $name] 1]
              if {[setup_slack $endpoint] <= $before || $hold < min($input_hold, $eco_hold_margin_ps)} {
                replace_cell $name $master
                break
              }
              lappend edits [list swap $name $faster]
              incr swapped
              set master $faster
              set faster [faster_flavour $master]
            }
          }
          if {$pin eq $start || [setup_slack $endpoint] >= $eco_setup_margin_ps} break
        }
      }
      puts "ECO: setup swap pass $pass in $mode, $swapped cells one flavour faster"
      incr setup_swaps $swapped
      if {!$swapped} break
    }
    dict for {endpoint slack} [short_setup_endpoints [expr {$eco_setup_margin_ps - 0.001}]] {
      puts [format "ECO: %s stays at %.1f ps of setup slack, short of the margin" [get_full_name $endpoint] [setup_slack $endpoint]]
    }
  }

  # Swaps
  # The cells of each short endpoint's worst path, from the endpoint back to
  # its launching register, each go one flavour slower while the endpoint
  # stays short. A swap is taken back when it does not help, when it takes
  # the worst setup slack at the cell under its margin, or when it makes the
  # hold at the cell's own inputs worse than the margin or than before.
  set swaps 0
  for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set swapped 0
    dict for {endpoint slack} [short_endpoints $eco_hold_margin_ps] {
      set path_end [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
      set start [get_property $path_end startpoint]
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          set name [$inst getName]
          set master [[$inst getMaster] getName]
          set slower [slower_flavour $master]
          while {$slower ne "" && [hold_slack $endpoint] < $eco_hold_margin_ps} {
            set before [hold_slack $endpoint]
            set input_hold [lindex [cell_slacks $name] 1]
            replace_cell $name $slower
            lassign [cell_slacks $name] setup hold
            if {[hold_slack $endpoint] <= $before || $setup < $eco_setup_margin_ps
                || $hold < min($input_hold, $eco_hold_margin_ps)} {
              replace_cell $name $master
              break
            }
            lappend edits [list swap $name $slower]
            incr swapped
            set master $slower
            set slower [slower_flavour $master]
          }
        }
        if {$pin eq $start || [hold_slack $endpoint] >= $eco_hold_margin_ps} break
      }
    }
    puts "ECO: swap pass $pass in $mode, $swapped cells one flavour slower"
    incr swaps $swapped
    if {!$swapped} break
  }

  # Delay cells
  # A delay cell needs its nets routed again, and the detailed router took
  # more memory on this block than a share of the build machine (run eco-2),
  # so only an endpoint that the swaps left under 0 ps gets one. It goes in
  # front of the endpoint, at its register, and steps up the ladder until it
  # clears the margin. A step that takes its setup slack under the margin is
  # taken back.
  set delays {}
  dict for {endpoint slack} [short_endpoints 0] {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL"} {
      error "Hold endpoint [get_full_name $endpoint] is a port, which the ECO cannot delay"
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_delay $name [lindex $eco_hold_cells 0] $location 1]
    lappend delays [list $name $buffer 0 $location]
  }
  foreach step [lrange $eco_hold_cells 1 end] {
    set grown 0
    for {set index 0} {$index < [llength $delays]} {incr index} {
      lassign [lindex $delays $index] name buffer level
      set pin [get_pins $name]
      if {$level < 0 || $level + 1 >= [llength $eco_hold_cells] || [hold_slack $pin] >= $eco_hold_margin_ps} continue
      replace_cell $buffer [lindex $eco_hold_cells [expr {$level + 1}]]
      if {[get_property $pin slack_max] < $eco_setup_margin_ps} {
        replace_cell $buffer [lindex $eco_hold_cells $level]
        lset delays $index 2 -1
        continue
      }
      lset delays $index 2 [expr {$level + 1}]
      incr grown
    }
    if {!$grown} break
  }
  foreach delay $delays {
    lassign $delay name buffer level location
    lappend edits [list delay $name [[[$block findInst $buffer] getMaster] getName] $location]
  }

  set channel [open $out_dir/12_eco.$mode.edits w]
  foreach edit $edits { puts $channel $edit }
  close $channel
  set left [short_endpoints [expr {$eco_hold_margin_ps - 0.001}]]
  dict for {endpoint slack} $left {
    puts [format "ECO: %s stays at %.1f ps, short of the margin" [get_full_name $endpoint] [hold_slack $endpoint]]
  }
  puts "ECO: $resizes resized buffers, $setup_swaps setup swaps, $swaps hold swaps and [llength $delays] delay cells in $mode, [llength $edits] edits in all, [dict size $left] endpoints still under the hold margin"
  report_figures "Planned, $mode"
  report_corner_figures

} elseif {$phase eq "edit"} {
  read_db $out_dir/11_route.odb
  read_kit_libs SS
  set db [ord::get_db]
  set block [ord::get_db_block]
  set edits [read_edits $out_dir/12_eco.shift.edits]

  set delays {}
  set resized {}
  foreach edit $edits {
    lassign $edit kind name cell location
    if {$kind eq "swap"} {
      [$block findInst $name] swapMaster [$db findMaster $cell]
    } elseif {$kind eq "resize"} {
      lappend resized $edit
    } else {
      lappend delays $edit
    }
  }
  puts "ECO: [expr {[llength $edits] - [llength $delays] - [llength $resized]}] swaps, [llength $resized] resized buffers, [llength $delays] delay cells"

  # Delay cells, resized buffers and their routing
  # The global router follows the edits from here, so that it routes only
  # the nets that change. Only the new and resized cells move in legalization.
  if {[llength $delays] || [llength $resized]} {
    global_route -start_incremental
    set touched [dict create]
    set movable [dict create]
    foreach edit $resized {
      lassign $edit kind name cell
      set inst [$block findInst $name]
      $inst swapMaster [$db findMaster $cell]
      dict set movable $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    foreach edit $delays {
      lassign $edit kind name cell location
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      dict set touched [[$iterm getNet] getName] 1
      insert_delay $name $cell $location
      dict set touched [[$iterm getNet] getName] 1
    }

    set held {}
    foreach inst [$block getInsts] {
      if {[string match eco_hold_* [$inst getName]] || [dict exists $movable [$inst getName]]
          || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    # A pin that the router found without an access point in an earlier try
    # (DRT-1231, on untouched nets beside the edits) has its net routed again too.
    if {[file exists $out_dir/12_eco.access_pins]} {
      set channel [open $out_dir/12_eco.access_pins]
      foreach pin [split [string trim [read $channel]] "\n"] {
        set pin [string trim $pin]
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "ECO: pin $pin of an earlier routing try is not in the database"
        }
        dict set touched [[$iterm getNet] getName] 1
        puts "ECO: net [[$iterm getNet] getName] routed again for pin $pin"
      }
      close $channel
    }

    # Every net whose pins changed loses its wires and is routed again.
    foreach name [dict keys $touched] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO: [dict size $touched] nets to route"
    global_route -end_incremental -congestion_report_file $out_dir/12_eco.congestion.rpt

    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
    detailed_route \
      -output_drc $out_dir/12_eco.drc.rpt \
      -droute_end_iter $route_iterations \
      -verbose 1
    set violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas]
    if {$violations || $antenna_nets} {
      error "ECO routing left $violations violations and $antenna_nets antenna nets"
    }
  }
  checkpoint 12_eco

} elseif {$phase eq "check"} {
  read_db $out_dir/12_eco.odb
  read_libraries
  if {$mode eq "func"} {
    extract_routed $out_dir/12_eco.spef
  } else {
    read_routed_spef $out_dir/12_eco.spef
  }
  read_constraints $mode
  report_figures "After the ECO, $mode"
  report_corner_figures
  tee -file $out_dir/12_eco.$mode.timing.rpt {report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}}

  set setup_failures [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_failures [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set slew_failures [llength [slew_violations]]
  if {$setup_failures || $hold_failures || $slew_failures} {
    puts "ECO CHECK FAIL ($mode): $setup_failures setup and $hold_failures hold endpoints under 0 ps, $slew_failures pins over their slew limit"
  } else {
    puts "ECO CHECK PASS ($mode)"
  }

} else {
  error "ECO_PHASE is '$phase', not plan, edit or check"
}
