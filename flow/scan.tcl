# Scan flop replacement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# OpenROAD's scan_replace crashes on ASAP7, so every DFFHQN flop is swapped
# for its SDFH twin here, keeping its name and connections. The asynchronous
# reset flops of the reset synchronizers have no twin and stay as they are.
# SE goes to scan_en, its final connection, so that the enable's buffer tree is
# built and timed from now on. SI is tied low until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# The cell and its net get distinct names, so that a netlist written between
# this stage and the chains reads back.
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low_cell]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind flavour]} {
    lappend flops $inst $kind $flavour
  }
}

set swapped [dict create]
foreach {inst kind flavour} $flops {
  if {![dict exists $scan_flop_map $kind]} {
    error "[$inst getName]: $kind has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  dict incr swapped [$scan_master getName]
}
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left DFFHQN flops were not swapped"
}
dict for {master count} $swapped {
  puts "Scan flops: $count $master"
}
puts "Scan flops: [expr {[llength $flops] / 3}] swapped, SI tied low, chains not stitched"

checkpoint 5_scan
