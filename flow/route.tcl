# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/10_groute.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layer-$max_routing_layer

# Trunk wiring at double spacing only
# At double width the trunk's joints and vias leave shapes that are not
# rectangles, which M2 to M6 forbid, and the router could not remove them:
# 93 Rect Only markers, all on the trunk, stayed from the eighth iteration on.
create_ndr -name clock_trunk_spacing -spacing {*2}
set trunk_spacing [[ord::get_db_block] findNonDefaultRule clock_trunk_spacing]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $trunk_spacing
  }
}

detailed_route \
  -output_drc $out_dir/11_route.drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_iterations \
  -verbose 1

check_antennas
checkpoint 11_route
