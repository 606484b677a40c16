# One ECO round on the routed database: the new cones, the sweep, the planned
# hold and slew edits, placement of the new cells and incremental routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
read_kit_libs SS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cone_edits [expr {$::env(ECO_CONE) ne "" ? [read_edits $::env(ECO_CONE)] : {}}]
set edits [read_edits $::env(ECO_EDITS)]
set delays [lsearch -all -inline -index 0 $edits delay]
set resized [lsearch -all -inline -index 0 $edits resize]

# Swaps
# A swap changes only implant layers and needs no routing.
set swaps 0
foreach edit [lsearch -all -inline -index 0 $edits swap] {
  lassign $edit kind name cell
  [$block findInst $name] swapMaster [$db findMaster $cell]
  incr swaps
}
puts "ECO: round $round, [expr {[llength $cone_edits] ? "new cones" : "no cones"}], $swaps swaps, [llength $resized] resized buffers, [llength $delays] delay cells"

if {[llength $cone_edits] || [llength $delays] || [llength $resized]} {
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  # The global router follows the edits from here, so that it routes only
  # the nets that change.
  global_route -start_incremental
  set touched [dict create]
  set movable [dict create]

  # Cones
  # A reused logic net reaches the new cells through a buffer of its own. In
  # run ack_timer-2 one AOI221x1 drove its old loads and eight new cells at a
  # 303 ps slew, and the timer's bit 0 missed setup by 75 ps.
  proc source_net {kind name pin} {
    global db block cone_prefix touched ack_timer_tap_cell new_cells taps
    switch $kind {
      flop - macro - cell {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $name ([[$inst getMaster] getName]) has no pin $pin" }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block ${cone_prefix}[$inst getId]_$pin]
          $iterm connect $net
        }
        if {$kind eq "cell"} {
          if {![dict exists $taps $name/$pin]} {
            set tap [odb::dbInst_create $block [$db findMaster $ack_timer_tap_cell] ${cone_prefix}tap_[dict size $taps]]
            set tapped [odb::dbNet_create $block [$tap getName]_net]
            [$tap findITerm A] connect $net
            [$tap findITerm Y] connect $tapped
            lappend new_cells $tap
            dict set taps $name/$pin $tapped
            dict set touched [$net getName] 1
          }
          set net [dict get $taps $name/$pin]
        }
      }
      port {
        # A port is taken after its input buffer, never from the port's own net.
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { set bterm [$block findBTerm [db_name $name]] }
        if {$bterm eq "NULL"} { error "ECO: no port $name" }
        set buffers {}
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers [$iterm getInst]
          }
        }
        if {[llength $buffers] != 1} { error "ECO: port $name has [llength $buffers] input buffers, not one" }
        set net [[[lindex $buffers 0] findITerm Y] getNet]
      }
      tie {
        set inst [odb::dbInst_create $block [$db findMaster $name] ${cone_prefix}tie_[incr ::tie_count]]
        set net [odb::dbNet_create $block [$inst getName]_net]
        [$inst findITerm $pin] connect $net
        lappend ::new_cells $inst
        return $net
      }
      net {
        return [$block findNet $name]
      }
      default {
        error "ECO: unknown source kind $kind"
      }
    }
    dict set touched [$net getName] 1
    return $net
  }

  set new_cells {}
  set taps [dict create]
  set tie_count 0
  set old_nets {}
  set registers {}
  foreach edit $cone_edits {
    switch [lindex $edit 0] {
      net {
        odb::dbNet_create $block [lindex $edit 1]
      }
      cell {
        lassign $edit kind name master
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} { error "ECO: cannot create $name ($master)" }
        lappend new_cells $inst
      }
      pin {
        lassign $edit kind name pin source_kind source_name source_pin
        [[$block findInst $name] findITerm $pin] connect [source_net $source_kind $source_name $source_pin]
      }
      register {
        lassign $edit kind name pin source_kind source_name source_pin
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "ECO: no register $name in the database" }
        set iterm [$inst findITerm $pin]
        lappend old_nets [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [source_net $source_kind $source_name $source_pin]
        lappend registers $inst
      }
    }
  }
  foreach inst $new_cells {
    dict set movable [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  puts "ECO: [llength $new_cells] cells added for [llength $registers] registers"

  # Sweep
  # A cell of the old cones whose outputs drive nothing goes, and then the
  # cells that drove only it. Registers, macros, clock cells, taps and port
  # buffers stay, whatever they drive.
  proc removable {inst} {
    global existing
    set master [$inst getMaster]
    if {![dict exists $existing [$inst getName]] || [$master getType] ne "CORE"
        || [regexp {^(SDF|DFF|ICG|TAP|FILL|DHL|DLL)} [$master getName]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { return 0 }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { return 0 }
        }
      }
    }
    return 1
  }
  set removed {}
  set pending [lmap net $old_nets {$net getName}]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads || [llength $drivers] != 1 || ![removable [lindex $drivers 0]]} continue
    set inst [lindex $drivers 0]
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getName] ne [$net getName] && [$other getSigType] eq "SIGNAL"} {
        lappend pending [$other getName]
        dict set touched [$other getName] 1
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
  # Input nets of removed cells that lost every pin go too.
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
    } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      dict unset touched $name
    }
  }
  set channel [open $out_dir/round_$round.removed w]
  foreach entry $removed { puts $channel $entry }
  close $channel
  puts "ECO: [llength $removed] cells swept"

  # Resized buffers and delay cells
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
    dict set movable [insert_delay $name $cell $location] 1
    dict set touched [[$iterm getNet] getName] 1
  }

  # Placement
  # Each new cone cell starts at the mean of its neighbours: the cells on its
  # new nets and the drivers of the nets it takes from the old logic. Legalizing
  # then puts it into free sites nearby, with every other cell locked.
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $registers]} {
    set start [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
  }
  set neighbours [dict create]
  foreach inst $new_cells {
    $inst setLocation {*}$start
    $inst setPlacementStatus PLACED
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[string match $cone_prefix* [$net getName]] || [$other isOutputSignal]} {
          lappend list [$other getInst]
        }
      }
    }
    dict set neighbours $inst $list
  }
  for {set step 0} {$step < 50} {incr step} {
    dict for {inst list} $neighbours {
      if {![llength $list]} continue
      set sum_x 0
      set sum_y 0
      foreach other $list {
        lassign [$other getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $inst setLocation [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]
    }
  }

  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || ![dict exists $existing [$inst getName]]
        || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  # New cells keep a free site on each side. Legalized against the timer's
  # neighbours, cone cells twice took the access point of the scan input of
  # u_txfifo.storage[2][35]_reg, and the router stopped with DRT-1231 (runs
  # ack_timer-1 and ack_timer-3).
  set_placement_padding -instances [get_cells [dict keys $movable]] -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Routing
  # Every net whose pins changed or moved loses its wires and gets new guides.
  # With whole cones of 187 cells copied, the detailed router stopped twice in
  # its third iteration with DRT-1231 (a pin without access point), on scan
  # pins of nets both touched and untouched, up to 70 um from any change.
  # With ack_timer_full_route set, every signal net is routed again from its
  # guides, and only the clock nets keep their wires.
  foreach name [dict keys $movable] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set channel [open $out_dir/round_$round.nets w]
  foreach name [lsort [dict keys $touched]] { puts $channel $name }
  close $channel
  global_route -end_incremental -congestion_report_file $out_dir/round_$round.congestion.rpt

  set rerouted [dict size $touched]
  if {[llength $cone_edits] && $ack_timer_full_route} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "ECO: [dict size $movable] cells placed, [dict size $touched] nets changed, $rerouted nets to route"

  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer
  detailed_route \
    -output_drc $out_dir/round_$round.drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $route_iterations \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas]
  puts "ECO: round $round routed, $violations violations, $antenna_nets antenna nets"
  if {$violations || $antenna_nets} {
    error "ECO routing left $violations violations and $antenna_nets antenna nets"
  }
}
checkpoint round_$round
