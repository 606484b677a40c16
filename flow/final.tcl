# Fill, then the final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/$::env(FINAL_INPUT).odb

# Netlist readers refuse a cell and a net of one name, as the tree stage gave
# the trunk's pad buffers and their outputs. Such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Each threshold voltage's rows take its own fillers.
set fillers {}
foreach flavour $flavours {
  foreach cell $fill_cells {
    lappend fillers [string map [list _75t_L _75t_$flavour] $cell]
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $out_dir/final.v
