# Fill, then the final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/$::env(FINAL_INPUT).odb

filler_placement $fill_cells
global_connect
check_placement

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/final.v
