# Hold, setup and slew plan of one ECO round in one mode, on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Like the release ECO, a session that extracts writes no database. The
# functional session reads or extracts the round's SPEF, and the shift session
# reads it and starts from the functional session's edits.
set mode $::env(ECO_MODE)
set round $::env(ECO_ROUND)
set spef $::env(ECO_SPEF)

read_db $::env(ECO_INPUT)
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[file exists $spef] && $::env(ECO_EXTRACT) eq "0"} {
  read_routed_spef $spef
} else {
  extract_routed $spef
}
read_constraints $mode
report_figures "Round $round start, $mode"
report_corner_figures

set edits {}
if {$mode ne "func"} {
  foreach edit [read_edits $out_dir/round_$round.func.edits] {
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
# The driver of a net with a pin over its slew limit steps up its buffer
# ladder until every pin of the net is 3% inside the limit.
set resizes 0
set buffer_ladder {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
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
  set master [[[$block findInst $name] getMaster] getName]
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
  foreach cell [lrange $ladder [expr {$start + 1}] end] {
    replace_cell $name $cell
    set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
    if {$worst <= 0.97 * $limit} break
  }
  lappend edits [list resize $name $cell]
  incr resizes
  puts [format "ECO: %s from %s to %s, worst slew on its net %.1f ps against %.1f ps" $name $master $cell $worst $limit]
}

# Swaps
# Each cell on the worst hold path of a short endpoint, from the endpoint back
# to its startpoint, goes one threshold voltage slower while the endpoint is
# under the margin. A swap is taken back when it does not help the endpoint,
# takes the cell's setup slack under its margin, or leaves hold at the cell's
# own inputs under the margin and worse than before.
set swaps 0
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set swapped 0
  dict for {endpoint slack} [short_endpoints $ack_timer_hold_margin_ps] {
    set path_end [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set start [get_property $path_end startpoint]
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        set master [[[$iterm getInst] getMaster] getName]
        set slower [slower_flavour $master]
        while {$slower ne "" && [hold_slack $endpoint] < $ack_timer_hold_margin_ps} {
          set before [hold_slack $endpoint]
          set input_hold [lindex [cell_slacks $name] 1]
          replace_cell $name $slower
          lassign [cell_slacks $name] setup hold
          if {[hold_slack $endpoint] <= $before || $setup < $ack_timer_setup_margin_ps
              || $hold < min($input_hold, $ack_timer_hold_margin_ps)} {
            replace_cell $name $master
            break
          }
          lappend edits [list swap $name $slower]
          incr swapped
          set master $slower
          set slower [slower_flavour $master]
        }
      }
      if {$pin eq $start || [hold_slack $endpoint] >= $ack_timer_hold_margin_ps} break
    }
  }
  puts "ECO: swap pass $pass in $mode, $swapped cells one flavour slower"
  incr swaps $swapped
  if {!$swapped} break
}

# Delay cells
# An endpoint that the swaps left under the margin gets a delay cell in front
# of it, at its register, which steps up the ladder until the endpoint clears
# the margin. A step that takes setup under its margin is taken back. In run
# ack_timer-2, delay cells only under the 6 ps target left ten scan enable
# pins of one buffer's net at 3 to 5 ps in shift, round after round.
# A delay cell gives the net it splits estimated wires, which moves the other
# pins of that net, so the endpoints are read again up to three times.
set delays {}
set delayed [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set added 0
  dict for {endpoint slack} [short_endpoints $ack_timer_hold_margin_ps] {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL"} {
      error "Hold endpoint [get_full_name $endpoint] is a port, which the ECO cannot delay"
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $delayed $name]} continue
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_delay $name [lindex $eco_hold_cells 0] $location 1]
    lappend delays [list $name $buffer 0 $location]
    dict set delayed $name 1
    incr added
  }
  if {!$added} break
}
foreach step [lrange $eco_hold_cells 1 end] {
  set grown 0
  for {set index 0} {$index < [llength $delays]} {incr index} {
    lassign [lindex $delays $index] name buffer level
    set pin [get_pins $name]
    if {$level < 0 || $level + 1 >= [llength $eco_hold_cells] || [hold_slack $pin] >= $ack_timer_hold_margin_ps} continue
    replace_cell $buffer [lindex $eco_hold_cells [expr {$level + 1}]]
    if {[get_property $pin slack_max] < $ack_timer_setup_margin_ps} {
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

set channel [open $out_dir/round_$round.$mode.edits w]
foreach edit $edits { puts $channel $edit }
close $channel
set left [short_endpoints [expr {$ack_timer_hold_margin_ps - 0.001}]]
dict for {endpoint slack} $left {
  puts [format "ECO: %s stays at %.1f ps, under the margin" [get_full_name $endpoint] [hold_slack $endpoint]]
}
puts "ECO: $resizes resized buffers, $swaps swaps and [llength $delays] delay cells in $mode, [llength $edits] edits in all, [dict size $left] endpoints still under the margin"
report_figures "Round $round planned, $mode"
report_corner_figures
