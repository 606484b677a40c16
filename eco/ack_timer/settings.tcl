# Settings and shared readers of the ack_timer ECO stage (openroad)

source [file join [file dirname [info script]] ../../flow/settings.tcl]
source $flow_root/flow/parasitics.tcl

# Procedures of the release ECO stage
# Only its proc commands are evaluated, so that its phases do not run here.
set channel [open $flow_root/flow/eco.tcl r]
set command ""
set eco_procs {}
foreach line [split [read $channel] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^\s*proc\s+(\S+)} $command -> proc_name]} {
    uplevel #0 $command
    lappend eco_procs $proc_name
  }
  set command ""
}
close $channel
foreach proc_name {read_libraries read_constraints slew_violations report_corner_figures hold_slack
                   cell_slacks short_endpoints read_edits slower_flavour insert_delay} {
  if {$proc_name ni $eco_procs} {
    error "flow/eco.tcl has no procedure $proc_name"
  }
}

set cone_prefix eco_ack_timer_
set ack_timer_tap_cell BUFx4_ASAP7_75t_L
set ack_timer_full_route 0

# Margins
# The ECO's own target is hold at +6 ps in both modes at SS and FF. The flow's
# extraction read hold up to 0.5 ps away from sign-off's, so the plan repairs
# to 8 ps, by swaps first and then by a delay cell at each endpoint still
# under 8 ps. A swap or delay cell may not take setup under 15 ps, which keeps
# the release's +17.7 ps in reach.
set ack_timer_hold_target_ps 6
set ack_timer_hold_margin_ps 8
set ack_timer_setup_margin_ps 15

# Database names in odb escape the brackets of bit indices.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
