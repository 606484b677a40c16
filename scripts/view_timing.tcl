# Timing views of the final netlist in one mode and corner: a Liberty model or a written SDC (sta)
# Usage: VIEWS_DIR=build/views MODE=func|shift CORNER=SS|FF [TREE=1|0]
#        LIBERTY=file | SDC_OUT=file  sta -exit scripts/view_timing.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

# The settings' readers are written for openroad, where suppress_msg is named
# suppress_message.
proc suppress_message {tool id} { suppress_msg $id }

set views_dir [file normalize $::env(VIEWS_DIR)]
set mode $::env(MODE)
set corner $::env(CORNER)
set tree [expr {[info exists ::env(TREE)] ? $::env(TREE) : 1}]

read_kit_libs $corner
read_verilog $views_dir/$design_top.v
link_design $design_top
if {$tree} {
  read_spef $views_dir/$design_top.spef
}

# A Liberty model counts the clock port's driving cell into every arc, which
# makes the block's hold look about 25 ps better at the top than flat timing
# shows. The model is therefore written from a copy of the SDC without it.
set sdc $flow_root/constraints/$design_top.$mode.sdc
if {[info exists ::env(LIBERTY)]} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set removed [regsub -all -line {^set_driving_cell .*$} $text "" text]
  if {$removed != 1} {
    error "expected one set_driving_cell line in $sdc, found $removed"
  }
  file mkdir $views_dir/logs
  set sdc $views_dir/logs/[file tail [file rootname $::env(LIBERTY)]].sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

set ::clock_tree_built $tree
read_sdc $sdc

if {[info exists ::env(LIBERTY)]} {
  write_timing_model -library_name ${design_top}_${mode}_$corner -cell_name $design_top $::env(LIBERTY)
} else {
  write_sdc -no_timestamp $::env(SDC_OUT)
}
