# Synthesized netlist as JSON, with the cells' pin directions (yosys -c)

yosys -import
source [file join [file dirname [info script]] ../../flow/settings.tcl]

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -top $design_top
write_json $::env(NETLIST_JSON)
