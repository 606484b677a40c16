# Hand-off views from the final database: LEF abstract, netlists and SPEF (openroad)
# Usage: DB=final.odb VIEWS_DIR=build/views openroad -exit scripts/views.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
source $flow_root/flow/parasitics.tcl

set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir
read_db $::env(DB)

# Parasitics, read back by the timer as they are written
# Extraction comes first, since it may give nets that share a cell's name a
# suffix, and the netlists must then carry the names that the SPEF uses.
read_kit_libs SS
extract_routed $views_dir/$design_top.spef

# LEF abstract
# Every layer that the block uses is blocked over the whole outline, since
# signals are routed everywhere on M1 to M7 and the grid covers M8 and M9.
# The pins cut through the blockage.
write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

# Netlists
# The physical netlist keeps fill, taps and the supply connections for LVS
# and for placement tools. The other leaves them out for simulation and
# equivalence.
write_verilog -include_pwr_gnd $views_dir/$design_top.physical.v
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views_dir/$design_top.v
