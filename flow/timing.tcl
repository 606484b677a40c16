# Timing repair on the built clock trees, at SS and FF: the functional mode
# first (TIMING_MODE=func), then scan-path hold in the shift mode (TIMING_MODE=shift)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set timing_mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
if {$timing_mode eq "func"} {
  read_db $out_dir/8_chains.odb
} else {
  read_db $out_dir/9_timing_func.odb
}

# Both corners in one mode
# Corners, not scenes: the port budgets take their reference pins from the
# SDC, which is read once, and every corner times them from its own arrival.
define_corners ss ff
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty -corner ss $lib }
foreach lib [concat [cell_libs FF] $macro_libs] { read_liberty -corner ff $lib }
set_routing_rc
set_dont_use $dont_use_cells

proc report_corner_figures {} {
  foreach corner {ss ff} {
    puts "Corner $corner:"
    report_checks -scenes $corner -path_delay min_max -format summary
  }
}

# The SDC follows the parasitics, so that the port budgets' reference
# register is picked with wires; the functional mode reads it with the port
# margin, which its figures below include.
estimate_parasitics -placement
read_stage_sdc $timing_mode [expr {$timing_mode eq "func"}]
report_figures "After the tree"
report_corner_figures

# Electrical, setup and hold repair
# The functional mode repairs all three at SS and FF. The shift mode, in a
# session of its own on the result, repairs only the hold of the scan paths,
# whose setup has the 10 ns period to spare.
if {$timing_mode eq "func"} {
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
  repair_timing -setup -setup_margin $setup_margin_ps
  report_figures "After setup repair"
}
repair_timing -hold -hold_margin $hold_margin_ps
report_figures "After hold repair"
report_corner_figures

# Hold buffers by what they feed
# A buffer counts as a scan input's when every pin at the end of its chain of
# hold buffers is a scan input, and as an SRAM input's when one is a macro pin.
set kinds [dict create scan 0 sram 0 functional 0]
set designed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_delay_* [$inst getName]]} { incr designed }
  if {![string match hold* [$inst getName]]} continue
  set kind scan
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] && $kind eq "scan"} { set kind functional }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set kind sram
      } elseif {[[$iterm getMTerm] getName] ne "SI" && $kind eq "scan"} {
        set kind functional
      }
    }
  }
  dict incr kinds $kind
}
puts [format "Hold buffers: %d on scan inputs, %d on SRAM inputs, %d functional; %d delay cells from the chain stage" \
  [dict get $kinds scan] [dict get $kinds sram] [dict get $kinds functional] $designed]

detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
report_figures "Placed"
report_corner_figures
tee -file $out_dir/9_timing.$timing_mode.timing.rpt {report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}}

if {$timing_mode eq "func"} {
  checkpoint 9_timing_func
} else {
  checkpoint 9_timing
}
