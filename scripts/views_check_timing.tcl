# Read-back of the hand-off SPEF, SDC and Liberty views in OpenSTA (sta)
# Usage: VIEWS_DIR=build/views [SPEF=file] [LIBERTY_SS=file] [LIBERTY_FF=file] sta -exit scripts/views_check_timing.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

# The settings' readers are written for openroad, where suppress_msg is named
# suppress_message.
proc suppress_message {tool id} { suppress_msg $id }

set views_dir [file normalize $::env(VIEWS_DIR)]
proc view {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { return $::env($variable) }
  return $default
}

set failures {}
proc fail {item reason} {
  global failures
  lappend failures $item
  puts "FAIL $item: $reason"
}
proc pass {item detail} {
  puts "PASS $item: $detail"
}

# Warnings and errors of one command, which is run in any case
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { append text "\nError: $message" }
  return [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
}

read_kit_libs SS
read_verilog $views_dir/$design_top.v
link_design $design_top
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# SPEF: every net with a load annotated
# A driver whose net has no load, such as the tree's dummy loads and unused
# SRAM outputs, has no wire to extract.
set spef [view SPEF $views_dir/$design_top.spef]
set complaints [quietly {read_spef $spef}]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_nets {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend open_nets $name
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend open_nets $name
  } else {
    incr unloaded
  }
}
if {[llength $complaints]} {
  fail spef "[llength $complaints] warnings reading [file tail $spef], [lindex $complaints 0]"
} elseif {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
          ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail spef "no count of unannotated drivers from report_parasitic_annotation"
} elseif {[llength $open_nets] || $partial > 0 || $unannotated != [llength $open_nets] + $unloaded} {
  fail spef "[llength $open_nets] drivers of loaded nets without parasitics ([lindex $open_nets 0]), $partial partly annotated, in [file tail $spef]"
} else {
  pass spef "[file tail $spef] annotates every net with a load ($unloaded drivers without a load left out)"
}

# SDC: each file read in a mode of its own, with no warning, and with all
# four clocks and a delay on every port but the clocks
set clock_ports {clk_core clk_txphy clk_rxphy clk_ring}
foreach file [lsort [glob -nocomplain $views_dir/$design_top.*.sdc]] {
  set name [file tail $file]
  if {[string match *.lib.sdc $name]} continue
  set mode [string map {. _} [file rootname $name]]
  set complaints [quietly {read_sdc -mode $mode $file}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set clocks [regexp -all -line {^create_clock } $text]
  set delayed [dict create]
  foreach {- command listed} [regexp -all -inline -line {^(set_input_delay|set_output_delay) .*\[get_ports \{(.*)\}\]$} $text] {
    foreach port $listed { dict set delayed $port 1 }
  }
  set bare {}
  dict for {port direction} $ports {
    if {$port ni $clock_ports && ![dict exists $delayed $port]} { lappend bare $port }
  }
  if {[llength $complaints]} {
    fail sdc/$name "[llength $complaints] warnings, [lindex $complaints 0]"
  } elseif {$clocks != 4 || [llength $bare]} {
    fail sdc/$name "$clocks clocks, [llength $bare] ports without a delay ([lindex $bare 0])"
  } else {
    pass sdc/$name "read cleanly, 4 clocks, every port delayed"
  }
  lappend sdc_files $name
}
if {![info exists sdc_files] || [llength $sdc_files] != 4} {
  fail sdc "expected four SDC views, found [expr {[info exists sdc_files] ? [llength $sdc_files] : 0}]"
}

# Liberty models
# Each has every port of the netlist with its direction, a setup and a hold
# check on every budgeted input, an arc to every output from a clock, and the
# insertion of every clock pin. The resets are bounded without a hold check,
# and scan_en is held in this mode. The fast model must be faster than the
# slow one, or it was written with the slow corner loaded.
set unbudgeted {scan_en}
set resets {rst_core_n rst_txphy_n rst_rxphy_n rst_ring_n}
set clock_to_output [dict create]
foreach corner {SS FF} {
  set file [view LIBERTY_$corner $views_dir/$design_top.func.$corner.lib]
  set item liberty/$corner
  set complaints [quietly {read_liberty $file}]
  if {[llength $complaints]} {
    fail $item "[llength $complaints] warnings reading [file tail $file], [lindex $complaints 0]"
    continue
  }
  set cell [lindex [get_lib_cells -quiet ${design_top}_func_$corner/$design_top] 0]
  if {$cell eq ""} {
    fail $item "[file tail $file] has no cell ${design_top}_func_$corner/$design_top"
    continue
  }
  set model_ports [dict create]
  foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_ports [get_name $member] [get_property $port direction]
      }
      $members finish
    } else {
      dict set model_ports [get_name $port] [get_property $port direction]
    }
  }
  set missing {}
  dict for {port direction} $ports {
    if {![dict exists $model_ports $port] || [dict get $model_ports $port] ne $direction} { lappend missing $port }
  }
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set to [get_name [$arc_set to]]
    set role [$arc_set role]
    dict lappend roles $to $role
  }
  set unchecked {}
  set undriven {}
  set no_insertion {}
  dict for {port direction} $ports {
    set port_roles [expr {[dict exists $roles $port] ? [dict get $roles $port] : {}}]
    if {$port in $clock_ports} {
      if {"min clock tree path" ni $port_roles || "max clock tree path" ni $port_roles} { lappend no_insertion $port }
    } elseif {$direction eq "input"} {
      if {$port in $unbudgeted} continue
      if {"setup" ni $port_roles || ("hold" ni $port_roles && $port ni $resets)} { lappend unchecked $port }
    } elseif {"Reg Clk to Q" ni $port_roles} {
      lappend undriven $port
    }
  }
  if {[llength $missing] || [llength $unchecked] || [llength $undriven] || [llength $no_insertion]} {
    fail $item "[llength $missing] ports missing or turned ([lindex $missing 0]), [llength $unchecked] inputs without setup and hold ([lindex $unchecked 0]), [llength $undriven] outputs without a clock arc ([lindex $undriven 0]), [llength $no_insertion] clocks without insertion ([lindex $no_insertion 0])"
  } else {
    pass $item "[dict size $model_ports] ports, setup and hold on every budgeted input, setup on the resets, every output from a clock, insertion on the four clocks"
  }

  # Late insertion of clk_core, as written in the model
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {pin\("clk_core"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    dict set insertions $corner $insertion
  }
}

if {![info exists insertions] || [dict size $insertions] != 2} {
  fail liberty/corners "no clk_core insertion read from both models"
} elseif {[dict get $insertions FF] >= [dict get $insertions SS]} {
  fail liberty/corners "clk_core insertion [dict get $insertions FF] ps at FF, not below [dict get $insertions SS] ps at SS"
} else {
  pass liberty/corners [format "clk_core insertion %.1f ps at SS, %.1f ps at FF" [dict get $insertions SS] [dict get $insertions FF]]
}

if {[llength $failures]} {
  puts "VIEWS CHECK FAIL (timing views): [llength $failures] items"
  exit 1
}
puts "VIEWS CHECK PASS (timing views)"
