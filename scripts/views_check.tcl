# Read-back of the hand-off LEF and one netlist in OpenROAD
# Usage: VIEWS_DIR=build/views NETLIST=elara_mc.v|elara_mc.physical.v DEF=final.def
#        [LEF=file] openroad -exit scripts/views_check.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir [file normalize $::env(VIEWS_DIR)]
set netlist [file join $views_dir $::env(NETLIST)]
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$views_dir/$design_top.lef"}]

set failures {}
proc fail {item reason} {
  global failures
  lappend failures $item
  puts "FAIL $item: $reason"
}
proc pass {item detail} {
  puts "PASS $item: $detail"
}

read_kit_lefs
read_kit_libs SS
read_lef -library $lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

# Outline against the final DEF's die area
set master [$db findMaster $design_top]
if {$master eq "NULL"} {
  fail lef/macro "[file tail $lef] defines no macro $design_top"
  puts "VIEWS CHECK FAIL ([file tail $netlist]): the LEF gave no macro"
  exit 1
}
set channel [open $::env(DEF)]
set header [read $channel 100000]
close $channel
if {![regexp {DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $header -> die_lx die_ly die_ux die_uy] ||
    ![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $header -> def_units]} {
  fail lef/outline "no die area or units in $::env(DEF)"
} else {
  set width [expr {($die_ux - $die_lx) / double($def_units)}]
  set height [expr {($die_uy - $die_ly) / double($def_units)}]
  set lef_width [expr {[$master getWidth] / $dbu}]
  set lef_height [expr {[$master getHeight] / $dbu}]
  if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    fail lef/outline [format "%.3f x %.3f um, the die is %.3f x %.3f um" $lef_width $lef_height $width $height]
  } else {
    pass lef/outline [format "%.3f x %.3f um, as the die" $lef_width $lef_height]
  }
}

# Pins
# Signal pins lie on the outline on a signal layer, and the supply pins on the
# supply layer only.
set outline_width [$master getWidth]
set outline_height [$master getHeight]
set signal_pins [dict create]
set supply_pins [dict create]
set misplaced {}
set no_shape {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend layers [$layer getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $outline_width || [$box yMax] >= $outline_height} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    lappend no_shape $name
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins $name [list [$mterm getSigType] $layers]
    continue
  }
  dict set signal_pins $name [$mterm getIoType]
  set off_layers {}
  foreach layer $layers {
    if {$layer ni $signal_layers} { lappend off_layers $layer }
  }
  if {!$on_edge || [llength $off_layers]} {
    lappend misplaced "$name on $layers"
  }
}
if {[llength $no_shape]} {
  fail lef/pins "[llength $no_shape] pins have no shape, [lindex $no_shape 0] first"
}
if {![dict size $signal_pins]} {
  fail lef/pins "no signal pins"
} elseif {[llength $misplaced]} {
  fail lef/pins "[llength $misplaced] signal pins off the outline or off $signal_layers, [lindex $misplaced 0] first"
} else {
  pass lef/pins "[dict size $signal_pins] signal pins on the outline on [join $signal_layers {, }]"
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name]} {
    fail lef/supply "no $name pin"
  } elseif {[dict get $supply_pins $name] ne [list $type $supply_pin_layer]} {
    fail lef/supply "$name is [dict get $supply_pins $name], expected $type on $supply_pin_layer"
  } else {
    pass lef/supply "$name, $type on $supply_pin_layer"
  }
}

# Obstructions
# Each signal layer and the grid's layers are blocked over the whole outline.
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $outline_width && [$box yMax] >= $outline_height} {
    dict set blocked [$layer getName] 1
  }
}
set open_layers {}
foreach layer [concat $signal_layers M8 $supply_pin_layer] {
  if {![dict exists $blocked $layer]} { lappend open_layers $layer }
}
if {[llength $open_layers]} {
  fail lef/obstructions "not blocked over the outline: $open_layers"
} else {
  pass lef/obstructions "[join [concat $signal_layers M8 $supply_pin_layer] {, }] blocked over the outline"
}

# Netlist against the LEF pins
read_verilog $netlist
link_design $design_top
set block [ord::get_db_block]
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set physical [string match *physical* [file tail $netlist]]
set missing {}
set extra {}
set turned {}
dict for {name direction} $signal_pins {
  if {![dict exists $ports $name]} {
    lappend missing $name
  } elseif {[dict get $ports $name] ne $direction} {
    lappend turned "$name [dict get $ports $name] against $direction"
  }
}
dict for {name direction} $ports {
  if {[dict exists $signal_pins $name]} continue
  if {$physical && [dict exists $supply_pins $name]} continue
  lappend extra $name
}
set item netlist/[file rootname [file tail $netlist]]
if {[llength $missing] || [llength $extra] || [llength $turned]} {
  fail $item "[llength $missing] LEF pins missing ([lindex $missing 0]), [llength $extra] ports not in the LEF ([lindex $extra 0]), [llength $turned] turned ([lindex $turned 0])"
} else {
  pass $item "[dict size $ports] ports, every one a LEF pin of the same direction"
}

# Physical cells and supplies
# The physical netlist holds every DEF component, fill and taps included, and
# both supplies. The other holds no fill, tap or supply.
set physical_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical_cells }
}
set supplies {}
foreach name {VDD VSS} {
  if {[dict exists $ports $name]} { lappend supplies $name }
}
set components 0
set channel [open $::env(DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> components]} break
}
close $channel
set instances [llength [$block getInsts]]
if {$physical && ($physical_cells == 0 || [llength $supplies] != 2 || $instances != $components)} {
  fail $item/physical "$instances instances against $components DEF components, $physical_cells fill and tap cells, supply ports [list $supplies]"
} elseif {!$physical && ($physical_cells > 0 || [llength $supplies] > 0)} {
  fail $item/physical "$physical_cells fill and tap cells, supply ports [list $supplies], expected none"
} else {
  pass $item/physical "$instances instances, $physical_cells fill and tap cells, supply ports [list $supplies]"
}

if {[llength $failures]} {
  puts "VIEWS CHECK FAIL ([file tail $netlist]): [llength $failures] items"
  exit 1
}
puts "VIEWS CHECK PASS ([file tail $netlist])"
