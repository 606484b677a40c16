# Global routing on M2 to M7, judged for congestion and timing before detailed routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/9_timing.odb
define_corners ss ff
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty -corner ss $lib }
foreach lib [concat [cell_libs FF] $macro_libs] { read_liberty -corner ff $lib }
set_routing_rc
set_dont_use $dont_use_cells

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out_dir/10_groute.congestion.rpt -allow_congestion -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing; it runs
# so that a kit that has them is repaired here.
check_antennas

# The SDC follows the parasitics, with the port margin, which the figures
# of this stage include.
estimate_parasitics -global_routing
read_stage_sdc func 1
report_figures "Global route"
foreach corner {ss ff} {
  puts "Corner $corner:"
  report_checks -scenes $corner -path_delay min_max -format summary
}
# Repair on global-route parasitics
# The routed wires are longer than placement's estimate: the first route of
# this RTL missed setup by 62.8 ps on the PHY receive enable tree, a 145 ps
# wire behind one buffer. Both corners are repaired, and the moved and new
# cells legalized and routed again.
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/10_groute.congestion.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_figures "After repair"
foreach corner {ss ff} {
  puts "Corner $corner:"
  report_checks -scenes $corner -path_delay min_max -format summary
}
tee -file $out_dir/10_groute.timing.rpt {report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}}

checkpoint 10_groute
