# Timing and slew of an ECO database in one mode, on its own extraction

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set mode $::env(ECO_MODE)
set spef $::env(ECO_SPEF)
read_db $::env(ECO_INPUT)
read_libraries
if {$mode eq "func"} {
  extract_routed $spef
} else {
  read_routed_spef $spef
}
read_constraints $mode
report_figures "ECO check, $mode"
report_corner_figures
tee -file $out_dir/check.$mode.timing.rpt {report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}}

# Worst slack per corner, and the counts against the targets
set failures 0
foreach corner {ss ff} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
  set short [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $ack_timer_hold_target_ps \
                        -group_path_count 100000 -endpoint_path_count 1]]
  set late [llength [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
                       -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "ECO figures, %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d setup endpoints under 0 ps, %d hold endpoints under %d ps" \
          $mode $corner $setup $hold $late $short $ack_timer_hold_target_ps]
  incr failures [expr {$short + $late}]
}
set slews [slew_violations]
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set caps [regexp -all {VIOLATED} $text]
puts "ECO figures, $mode: [llength $slews] pins over their slew limit, $caps slew and capacitance violations in all"
if {$failures || [llength $slews] || $caps} {
  puts "ECO CHECK FAIL ($mode)"
} else {
  puts "ECO CHECK PASS ($mode)"
}
