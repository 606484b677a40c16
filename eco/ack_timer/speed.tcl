# Setup round of the ECO: threshold-voltage swaps on extracted parasitics, no routing
#
# The plan session extracts the last round's database and picks the swaps in
# the functional mode, the edit session makes them on an untouched copy. A
# swap keeps the cell's footprint and pins, so no wire changes.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Release 1.0's worst setup slack at SS in func (run signoff-4), which a path
# through the ECO's cells may not fall under, and the margin that the plan
# keeps over it, since the check's extraction reads the same figures as the
# plan's (runs ack_timer-4 and signoff-5 gave the same +16.2 ps).
set ack_timer_release_setup_ps 17.7
set ack_timer_release_setup_margin_ps 0.5

set phase $::env(ECO_PHASE)
set edits_file $out_dir/round_3.edits

proc faster_flavour {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} { return "" }
  return [expr {$flavour eq "R" ? "${stem}L" : "${stem}SL"}]
}

if {$phase eq "plan"} {
  read_db $::env(ECO_INPUT)
  read_libraries
  extract_routed $::env(ECO_SPEF)
  read_constraints func
  report_figures "Round 3 start, func"

  # Slew
  # A logic cell whose net has pins over their slew limit goes one threshold
  # voltage faster at a time until the net is 3% inside the limit.
  set edits {}
  foreach violation [slew_violations] {
    lassign $violation pin_name limit slew
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set master [get_property [get_cells $name] ref_name]
      set faster [faster_flavour $master]
      while {$faster ne ""} {
        set worst [tcl::mathfunc::max {*}[lmap net_pin [get_pins -of_objects $net] {get_property $net_pin slew_max}]]
        if {$worst <= 0.97 * $limit} break
        replace_cell $name $faster
        lappend edits [list swap $name $faster]
        set faster [faster_flavour $faster]
      }
    }
  }

  # Swaps
  # Each logic cell on the worst setup path of a late endpoint, from the
  # endpoint back to its startpoint, goes one threshold voltage faster while
  # the endpoint is under the setup margin. A swap is taken back when it does not help the endpoint or
  # leaves hold at any pin of the cell under the hold margin.
  for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $ack_timer_setup_margin_ps \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set start [get_property $path_end startpoint]
      set pins [[$path_end path] pins]
      if {[lindex $pins 0] ne $endpoint} {
        set pins [lreverse $pins]
      }
      foreach pin [lrange $pins 1 end] {
        if {$pin eq $start} break
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set name [[$iterm getInst] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
        set faster [faster_flavour $master]
        if {$faster ne "" && [[ord::get_db] findMaster $faster] eq "NULL"} continue
        while {$faster ne "" && [get_property $endpoint slack_max] < $ack_timer_setup_margin_ps} {
          set before [get_property $endpoint slack_max]
          replace_cell $name $faster
          set hold 1e30
          foreach cell_pin [get_pins -of_objects [get_cells $name]] {
            set hold [expr {min($hold, [get_property $cell_pin slack_min])}]
          }
          if {[get_property $endpoint slack_max] <= $before || $hold < $ack_timer_hold_margin_ps} {
            replace_cell $name $master
            break
          }
          lappend edits [list swap $name $faster]
          incr swapped
          set master $faster
          set faster [faster_flavour $master]
        }
        if {[get_property $endpoint slack_max] >= $ack_timer_setup_margin_ps} break
      }
    }
    puts "ECO: setup pass $pass, $swapped cells one flavour faster"
    if {!$swapped} break
  }

  # Release setup
  # A path through a cell that the ECO added may not end slower than release
  # 1.0's worst setup slack. Each such path under that figure, with a margin,
  # gets the same swaps and take-back rule as above, with the ECO's own cells
  # first and the release's cells only after them, so that the release's cells
  # stay unchanged where the new ones suffice.
  set release_target [expr {$ack_timer_release_setup_ps + $ack_timer_release_setup_margin_ps}]
  for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $release_target \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set start [get_property $path_end startpoint]
      set pins [[$path_end path] pins]
      if {[lindex $pins 0] ne $endpoint} {
        set pins [lreverse $pins]
      }
      set new_cells {}
      set old_cells {}
      foreach pin [lrange $pins 1 end] {
        if {$pin eq $start} break
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        set name [[$iterm getInst] getName]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
        if {[string match $cone_prefix* $name]} {
          lappend new_cells $name
        } else {
          lappend old_cells $name
        }
      }
      if {![llength $new_cells]} continue
      foreach name [concat $new_cells $old_cells] {
        set master [get_property [get_cells $name] ref_name]
        set faster [faster_flavour $master]
        if {$faster ne "" && [[ord::get_db] findMaster $faster] eq "NULL"} continue
        while {$faster ne "" && [get_property $endpoint slack_max] < $release_target} {
          set before [get_property $endpoint slack_max]
          replace_cell $name $faster
          set hold 1e30
          foreach cell_pin [get_pins -of_objects [get_cells $name]] {
            set hold [expr {min($hold, [get_property $cell_pin slack_min])}]
          }
          if {[get_property $endpoint slack_max] <= $before || $hold < $ack_timer_hold_margin_ps} {
            replace_cell $name $master
            break
          }
          lappend edits [list swap $name $faster]
          puts [format "ECO: %s to %s for %s, %.1f ps" $name $faster [get_full_name $endpoint] \
                  [get_property $endpoint slack_max]]
          incr swapped
          set master $faster
          set faster [faster_flavour $master]
        }
        if {[get_property $endpoint slack_max] >= $release_target} break
      }
    }
    puts "ECO: release setup pass $pass, $swapped cells one flavour faster"
    if {!$swapped} break
  }

  set channel [open $edits_file w]
  foreach edit $edits { puts $channel $edit }
  close $channel
  foreach path_end [find_timing_paths -path_delay max -slack_max $ack_timer_setup_margin_ps \
                      -group_path_count 1000 -endpoint_path_count 1] {
    puts [format "ECO: %s stays at %.1f ps, under the setup margin" \
            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  puts "ECO: [llength $edits] swaps in round 3"
  report_figures "Round 3 planned, func"
  report_corner_figures

} elseif {$phase eq "edit"} {
  read_db $::env(ECO_INPUT)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps 0
  foreach edit [read_edits $edits_file] {
    lassign $edit kind name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
    $inst swapMaster [$db findMaster $cell]
    incr swaps
  }
  puts "ECO: round 3, $swaps swaps"
  checkpoint round_3

} else {
  error "ECO_PHASE is '$phase', not plan or edit"
}
