# Power grid: rails, straps up to M9, macro grids

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $out_dir/3_taps.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M9 straps run under the bump sites, 40 um apart for each rail, and carry the
# block's supply pins. M8 ties them across the strip every 5 um for each rail,
# and M7 every 5.4 um down to the M5 and M6 mesh above the rails; with M8 every
# 20 um and M7 every 10.8 um, run signoff-1 dropped 10.6% on VDD. Each M9 strap
# carries its bump's current along the column, so it is as wide as the deck
# allows (2 um), centred on the bump column.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.5
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 10.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the
# deck's cut spacing, so their cut pitch is set here.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAM supply pins are M4 bars across the macro. M5 straps cross them and
# join the M6 straps above. The staging SRAMs fill the west corner, 25 um from
# the first VDD strap on M9, and take M5 straps four times as dense. Wider
# straps there get generated vias whose M4 breaks M4.W.3. With 1.6 um M9
# straps and one macro grid for all SRAMs, run signoff-2 dropped 22.5 mV
# (3.22%) on VDD at u_staging.u_data_0; an own analysis of route-2 with
# signoff-2's workload power reads the same there, and 18.5 mV with this grid.
lassign [dict get $macro_groups staging] staging_master staging_pattern
set staging_macros {}
set other_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # pdngen reads instance names as unanchored regular expressions.
  set name [$inst getName]
  set expression "^[string map [list . {\.} \[ {\[} \] {\]}] $name]\$"
  if {[string match $staging_pattern $name]} {
    lappend staging_macros $expression
  } else {
    lappend other_macros $expression
  }
}
if {[llength $staging_macros] == 0} { error "No staging SRAM matches $staging_pattern" }

define_pdn_grid -name staging_grid -voltage_domains CORE -macro -instances $staging_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid staging_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_connect -grid staging_grid -layers {M4 M5}
add_pdn_connect -grid staging_grid -layers {M5 M6}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -instances $other_macros \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

checkpoint 4_pdn
