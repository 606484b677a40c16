# Setup and hold slack at each regional gate's enable, one mode and corner a session (sta)
# Usage: NETLIST=final.v SPEF=corner.spef MODE=func|shift CORNER=SS|FF sta -exit scripts/gate_enables.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]
proc suppress_message {tool id} { suppress_msg $id }

set mode $::env(MODE)
set corner $::env(CORNER)
foreach name {NETLIST SPEF} {
  if {![file exists $::env($name)]} { error "$name $::env($name) does not exist" }
}

read_kit_libs $corner
read_verilog $::env(NETLIST)
link_design $design_top
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow_root/constraints/$design_top.$mode.sdc

# Each gate's worst path in each direction: slack, start point and the cells
# on the way from the start point's clock pin to ENA.
set failures 0
foreach region {ingress sched txframe rxreturn} {
  set pin [get_pins -quiet u_cg_${region}.u_icg/ENA]
  if {![llength $pin]} { error "no enable pin on u_cg_${region}.u_icg" }
  set row [list $region]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
      puts "GATE FAIL $mode $corner $region: no $delay path to the enable"
      incr failures
      continue
    }
    set slack [expr {[get_property $path slack]}]
    set start [get_full_name [get_property $path startpoint]]
    set pins [lmap path_pin [[$path path] pins] {get_full_name $path_pin}]
    set launch [lsearch -exact $pins $start]
    set capture [lsearch -exact $pins [get_full_name $pin]]
    if {$launch < 0 || $capture < 0} { error "no start or end pin in the path to $region's enable" }
    set cells [expr {(abs($capture - $launch) - 1) / 2}]
    lappend row [format "%.1f" $slack] $start $cells
    if {$slack < 0} { incr failures }
  }
  lassign $row region setup setup_start setup_cells hold hold_start hold_cells
  puts [format "GATE %-5s %-2s %-9s setup %8s ps  hold %8s ps  from %s, %s cells between" \
    $mode $corner $region $setup $hold $setup_start $setup_cells]
}
puts [expr {$failures ? "GATE ENABLES FAIL ($mode $corner): $failures misses" : "GATE ENABLES PASS ($mode $corner)"}]
exit [expr {$failures ? 1 : 0}]
