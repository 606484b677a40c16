# Cells, flops and area of each unit, from a hierarchical synthesis (yosys -c)
#
# The flow's own synthesis is flat, so its netlist cannot say which unit a gate
# belongs to. This run maps the same RTL with the same cells and ABC target but
# keeps the module boundaries. Its totals differ from the flat run's by the
# logic that flattening merges across them, which the report prints beside it.

yosys -import
package require json
source [file join [file dirname [info script]] .. flow settings.tcl]
set report_dir [file join $out_dir unit_sizes]
file mkdir $report_dir

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}

set slang_args [list --top $design_top --keep-hierarchy]
if {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne ""} {
  lappend slang_args -G QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Same passes as the flow, without -flatten
yosys proc
yosys memory_dff
yosys memory_collect
yosys memory_map
synth -top $design_top -noabc
opt_clean -purge

set seq_lib [lindex [cell_libs SS [lindex $flavours 0]] 0]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraint_file $report_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib [cell_libs SS] {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

set stat_args {}
foreach lib [concat [cell_libs SS] $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/stat.json stat -json {*}$stat_args

# Module totals, submodules included. Every instance is a module of its own
# (named after its path), whose area in the statistics already counts its
# submodules, while its cell counts are its own.
proc read_json_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  # tee keeps the command's echo ahead of the JSON
  return [json::json2dict [string range $text [string first "\{" $text] end]]
}
set modules [dict create]
dict for {name figures} [dict get [read_json_file $report_dir/stat.json] modules] {
  dict set modules [string trimleft $name "\\"] $figures
}

proc is_flop {type} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $type]
}

set totals [dict create]
proc module_total {name} {
  global modules totals macro_masters
  if {[dict exists $totals $name]} { return [dict get $totals $name] }
  set figures [dict get $modules $name]
  set cells 0
  set flops 0
  set macros 0
  set macro_area 0.0
  dict for {type count} [dict get $figures num_cells_by_type] {
    set type [string trimleft $type "\\"]
    if {[dict exists $modules $type]} {
      lassign [module_total $type] sub_cells sub_flops sub_macros sub_area sub_macro_area
      incr cells [expr {$count * $sub_cells}]
      incr flops [expr {$count * $sub_flops}]
      incr macros [expr {$count * $sub_macros}]
      set macro_area [expr {$macro_area + $count * $sub_macro_area}]
    } elseif {[lsearch -exact $macro_masters $type] >= 0} {
      incr macros $count
      set macro_area [expr {$macro_area + [dict get $figures area]}]
    } else {
      incr cells $count
      if {[is_flop $type]} { incr flops $count }
    }
  }
  set cell_area [expr {[dict get $figures area] - $macro_area}]
  dict set totals $name [list $cells $flops $macros $cell_area $macro_area]
  return [list $cells $flops $macros $cell_area $macro_area]
}

proc instance_module {instance} {
  global modules design_top
  foreach name [dict keys $modules] {
    if {[string match "*\$$design_top.$instance" $name]} { return $name }
  }
  error "instance $instance not found in $design_top"
}

# Instances grouped by region
set regions {
  ingress  {u_ingress u_staging}
  sched    {u_sched u_tags}
  txframe  {u_txframe u_txfifo}
  rxreturn {u_rxfifo u_rxparse u_return}
  ring     {u_ring}
}

set report [open $report_dir/unit_sizes.txt w]
set depth [expr {[info exists ::env(QUEUE_DEPTH)] && $::env(QUEUE_DEPTH) ne "" ? $::env(QUEUE_DEPTH) : "default"}]
puts $report "Units of $design_top by hierarchical synthesis (scripts/unit_sizes.tcl), QUEUE_DEPTH $depth"
puts $report [format "%-10s %-12s %9s %8s %12s %7s" region instance cells flops "cell um2" macros]
set sum_cells 0
set sum_flops 0
set sum_area 0.0
dict for {region instances} $regions {
  foreach instance $instances {
    lassign [module_total [instance_module $instance]] cells flops macros cell_area
    puts $report [format "%-10s %-12s %9d %8d %12.1f %7d" $region $instance $cells $flops $cell_area $macros]
    incr sum_cells $cells
    incr sum_flops $flops
    set sum_area [expr {$sum_area + $cell_area}]
  }
}
lassign [module_total $design_top] all_cells all_flops all_macros all_area
puts $report [format "%-10s %-12s %9d %8d %12.1f %7s" top "(the rest)" [expr {$all_cells - $sum_cells}] \
  [expr {$all_flops - $sum_flops}] [expr {$all_area - $sum_area}] ""]
puts $report [format "%-10s %-12s %9d %8d %12.1f %7d" total "" $all_cells $all_flops $all_area $all_macros]
close $report
