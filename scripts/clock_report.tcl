# Per-region clock report of a database with built trees, at one corner (openroad)
# Usage: DB=final.odb CORNER=SS|FF|TT [REPORT=file] openroad -exit scripts/clock_report.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set corner [setting CORNER SS]

# The report names the database by its path in the repository and its hash,
# never by where the build folder happens to lie on a machine.
set database_name $::env(DB)
if {[file pathtype $database_name] ne "relative"} {
  set root [file normalize $flow_root]/
  if {[string first $root [file normalize $database_name]] == 0} {
    set database_name [string range [file normalize $database_name] [string length $root] end]
  }
}
set database [file normalize $::env(DB)]
while {[file type $database] eq "link"} {
  set database [file normalize [file join [file dirname $database] [file readlink $database]]]
}
set report [file normalize [setting REPORT $out_dir/clock_report.$corner.txt]]
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set skew_limit [setting SKEW_LIMIT_PS 80]
set gated_share_target [setting GATED_SHARE 0.85]

# Clock-pin slew is sign-off's limit at TT, so it is judged only there.
set slew_limit [setting SLEW_LIMIT_PS 60]
set slew_corner TT

# The text goes to the log and to the report. The report is written under a
# temporary name and renamed only once complete, so that a run that stops
# half way never leaves a report that reads like a finished one.
set channel [open $report.partial w]
proc say {text} {
  global channel
  puts $text
  puts $channel $text
}

set failures {}
proc fail {item reason} {
  global failures
  lappend failures $item
  say "FAIL $item: $reason"
}

proc pass {item detail} {
  say "PASS $item: $detail"
}

set digest [string range [lindex [exec sha256sum $database] 0] 0 15]
say "# elara_mc clock report at $corner, written by scripts/clock_report.tcl from $database_name (sha256 $digest)"

read_db $database
read_kit_libs $corner
set ::clock_tree_built 1
read_sdc $flow_root/constraints/elara_mc.func.sdc
set_routing_rc

# A routed database is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source $flow_root/flow/parasitics.tcl
  extract_routed [file rootname $report].spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Where each clock net comes from
# A net is behind a regional gate, on an ungated branch, or on a trunk or
# ordinary tree from a clock port, with its depth in buffers below the gate
# or branch.
set net_info [dict create]
proc net_info {net} {
  global net_info
  set key [$net getName]
  if {[dict exists $net_info $key]} { return [dict get $net_info $key] }
  set info {trunk "" 0 ""}
  foreach bterm [$net getBTerms] {
    set info [list port "" 0 [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_cg_(.*)\.u_icg$} $name -> region]} {
      lassign [net_info [[$inst findITerm CLK] getNet]] - - - port
      set info [list gated $region 0 $port]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      lassign [net_info [[$inst findITerm A] getNet]] kind region depth port
      if {[regexp {^clk_core_(.*)_free_buffer$} $name -> region]} {
        set info [list ungated $region 0 $port]
      } else {
        set info [list $kind $region [expr {$depth + 1}] $port]
      }
    }
  }
  dict set net_info $key $info
  return $info
}

# Sinks: every register and SRAM clock pin
# An entry holds the late arrival, the midpoint of early and late arrival
# (which sign-off's mean uses), slew, depth, macro flag, instance and place.
set clock_pins {CLK clk wclk rclk}
set groups [dict create]
set sinks [dict create]
set flops [dict create]
set unclocked [dict create]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [net_info $net] kind region depth port
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      dict lappend unclocked $port [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set place [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    set entry [list $late [expr {($late + $early) / 2}] $slew $depth [$master isBlock] [$inst getName] $place]
    dict lappend groups $port $entry
    dict set sinks [$inst getName] [list $port $entry]
    if {$kind in {gated ungated}} {
      dict lappend groups "$port $kind $region" $entry
      dict lappend groups "$port $region" $entry
      if {![$master isBlock]} { dict incr flops "$port $kind" }
    } elseif {![$master isBlock]} {
      dict incr flops "$port other"
    }
  }
}
dict for {port names} $unclocked {
  fail clock/$port "[llength $names] sinks have no clock arrival, [lindex $names 0] first"
}
if {[dict exists $groups ""]} {
  set untraced [dict get $groups ""]
  fail clock/untraced "[llength $untraced] sinks lead to no clock port through buffers and regional gates, [lindex $untraced 0 5] first"
}

# A parasitic missing on a clock net would make the figures early by its wire
# delay, so every net from a clock port to the sinks must be annotated.
if {$routed} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    fail parasitics "no count of unannotated drivers in report_parasitic_annotation"
  }
  set clock_nets_open {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL" && [dict exists $net_info [$net getName]]} { lappend clock_nets_open [$net getName] }
  }
  if {[llength $clock_nets_open]} {
    fail parasitics "[llength $clock_nets_open] clock nets have no parasitics, [lindex $clock_nets_open 0] first"
  }
}

proc summary {entries} {
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set slews [lmap entry $entries {lindex $entry 2}]
  set depths [lmap entry $entries {lindex $entry 3}]
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  return [list [llength $entries] $minimum $maximum [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [expr {$maximum - $minimum}] [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$depths]]
}

set regions {ingress sched txframe rxreturn}
set clocks {clk_core clk_txphy clk_rxphy clk_ring}

# Insertion, skew and slew by clock and region
say ""
say "Clock report at $corner, $parasitics, func mode (ps; insertion is the clock's late arrival at the pin)"
say [format "  %-26s %6s %8s %8s %8s %7s %9s %6s" group sinks min max mean skew "max slew" depth]
set rows {}
foreach port $clocks {
  lappend rows $port
  if {$port eq "clk_core"} {
    foreach region $regions { lappend rows "$port $region" }
  }
  foreach kind {gated ungated} {
    foreach region $regions {
      if {[dict exists $groups "$port $kind $region"]} { lappend rows "$port $kind $region" }
    }
  }
}
set measured [dict create]
foreach row $rows {
  if {![dict exists $groups $row]} {
    fail clock/$row "no sinks found"
    continue
  }
  lassign [summary [dict get $groups $row]] count minimum maximum mean skew slew depth
  say [format "  %-26s %6d %8.1f %8.1f %8.1f %7.1f %9.1f %6d" $row $count $minimum $maximum $mean $skew $slew $depth]
  dict set measured $row [list $maximum $skew $slew]
}

# Register bounding box of each region, gated and ungated sinks together
say ""
say "Register bounding box of each clk_core region (um)"
say [format "  %-10s %6s %8s %8s %8s %8s %7s %7s" region sinks "x min" "x max" "y min" "y max" width height]
foreach region $regions {
  if {![dict exists $groups "clk_core $region"]} {
    fail region/$region "no registers found"
    continue
  }
  set places [lmap entry [dict get $groups "clk_core $region"] {lindex $entry 6}]
  set x_min [tcl::mathfunc::min {*}[lmap place $places {lindex $place 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap place $places {lindex $place 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap place $places {lindex $place 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap place $places {lindex $place 3}]]
  say [format "  %-10s %6d %8.2f %8.2f %8.2f %8.2f %7.2f %7.2f" $region [llength $places] \
    $x_min $x_max $y_min $y_max [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}

# Regional gates: loads, sinks, depth, slew below the gate and enable slack
say ""
say "Regional gates at $corner, func mode (enable slack at the gate's ENA pin)"
say [format "  %-10s %6s %6s %6s %9s %12s %12s" gate loads sinks depth "max slew" "enable setup" "enable hold"]
foreach region $regions {
  set gate u_cg_${region}.u_icg
  set key "clk_core gated $region"
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    fail enable/$region "no regional gate $gate"
    continue
  }
  if {![dict exists $groups $key]} {
    fail enable/$region "no sinks behind $gate"
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  lassign [summary [dict get $groups $key]] count - - - - slew depth
  set enable [get_pins $gate/ENA]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail enable/$region "the enable of $gate is not timed"
    continue
  }
  say [format "  %-10s %6d %6d %6d %9.1f %12.1f %12.1f" $region $loads $count $depth $slew $setup $hold]
  if {$setup < 0 || $hold < 0} {
    fail enable/$region [format "setup %.1f ps, hold %.1f ps at %s" $setup $hold $corner]
  } else {
    pass enable/$region [format "setup %.1f ps, hold %.1f ps at %s" $setup $hold $corner]
  }
}

# clk_core trunk
# Every buffer from the clk_core pin down to the regional gates and the
# ungated branch buffers, with its cell, place and late arrival at its output.
say ""
say "clk_core trunk at $corner (place of the cell's origin in um, late arrival and slew at its output in ps)"
say [format "  %-34s %-22s %8s %8s %8s %7s" instance cell x y arrival slew]
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}
set trunk_cells 0
set clock_bterm [$block findBTerm clk_core]
set frontier [expr {$clock_bterm eq "NULL" ? {} : [list [$clock_bterm getNet]]}]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set gate [regexp {^u_cg_.*\.u_icg$} $name]
      if {!$gate && ![regexp {^(BUF|CKINV|INV)} $master]} continue
      set output [output_pin $inst]
      if {$output eq "NULL"} continue
      set pin [get_pins $name/[[$output getMTerm] getName]]
      lassign [$inst getLocation] x y
      say [format "  %-34s %-22s %8.2f %8.2f %8.1f %7.1f" $name $master [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
      incr trunk_cells
      if {!$gate && ![regexp {_free_buffer$} $name] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
    }
  }
  set frontier $next
}
if {!$trunk_cells} { fail trunk "no buffer or gate found below the clk_core pin" }

# Segments of each region: pin to the gate's clock input, the gate, and
# below the gate to the latest register or SRAM
say ""
say "clk_core segments at $corner (late arrival, ps)"
say [format "  %-10s %12s %12s %12s %12s %12s" region "gate CLK" "gate GCLK" "latest sink" "gate delay" "below gate"]
foreach region $regions {
  set gate u_cg_${region}.u_icg
  set key "clk_core gated $region"
  if {[$block findInst $gate] eq "NULL" || ![dict exists $groups $key]} {
    fail segments/$region "no regional gate or no sinks behind it"
    continue
  }
  set clock_in [get_property [get_pins $gate/CLK] arrival_max_rise]
  set clock_out [get_property [get_pins $gate/GCLK] arrival_max_rise]
  set latest [lindex [summary [dict get $groups $key]] 2]
  say [format "  %-10s %12.1f %12.1f %12.1f %12.1f %12.1f" $region $clock_in $clock_out $latest \
    [expr {$clock_out - $clock_in}] [expr {$latest - $clock_out}]]
}

# Port registers against their clock's mean arrival
# Each register of a port path is held within sign-off's window of its clock's
# mean arrival: 5% of the period, and at least 30 ps. The mean and each
# register's arrival are the midpoints of early and late, as sign-off takes
# them. scan_en (held by case analysis) and the resets (bounded without clock
# latency) have no port budget in this mode.
set unbudgeted {scan_en rst_core_n rst_txphy_n rst_rxphy_n rst_ring_n}
set budgeted_inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ni $clocks && $name ni $unbudgeted} { lappend budgeted_inputs $port }
}
set port_registers [dict create]
foreach inst [concat [get_fanout -from $budgeted_inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat -only_cells]] {
  set register [sta::sta_to_db_inst $inst]
  if {$register ne "NULL"} { dict set port_registers [$register getName] 1 }
}
proc mean_clock_arrival {clock} {
  global groups
  set midpoints {}
  foreach entry [dict get $groups $clock] {
    if {![lindex $entry 4]} { lappend midpoints [lindex $entry 1] }
  }
  if {![llength $midpoints]} { error "no registers on $clock" }
  return [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
}
set offsets [dict create]
foreach name [dict keys $port_registers] {
  if {![dict exists $sinks $name]} continue
  lassign [dict get $sinks $name] port entry
  dict lappend offsets $port [list [lindex $entry 1] $name]
}
say ""
say "Port registers against their clock's mean arrival at $corner (ps)"
say [format "  %-10s %9s %8s %8s %8s %8s  %s" clock registers mean earliest latest window "farthest register"]
foreach clock $clocks {
  if {![dict exists $offsets $clock]} {
    fail port/$clock "no port registers found"
    continue
  }
  set mean [mean_clock_arrival $clock]
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set earliest 0.0
  set latest 0.0
  set farthest ""
  set worst -1.0
  foreach item [dict get $offsets $clock] {
    lassign $item arrival name
    set offset [expr {$arrival - $mean}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {abs($offset) > $worst} {
      set worst [expr {abs($offset)}]
      set farthest [string map {\\ {}} $name]
    }
  }
  say [format "  %-10s %9d %8.1f %+8.1f %+8.1f %8.1f  %s" $clock [llength [dict get $offsets $clock]] \
    $mean $earliest $latest $window $farthest]
  set detail [format "%d registers within %+.1f and %+.1f ps of the mean, window %.1f ps" \
    [llength [dict get $offsets $clock]] $earliest $latest $window]
  if {$worst > $window} {
    fail port/$clock $detail
  } else {
    pass port/$clock $detail
  }
}

# Insertion, skew and slew over each whole clock
# The ring's 10 ns clock has no insertion or skew target.
say ""
foreach port {clk_core clk_txphy clk_rxphy} {
  if {![dict exists $measured $port]} continue
  lassign [dict get $measured $port] maximum skew
  if {$maximum > $insertion_limit} {
    fail insertion/$port [format "%.1f ps, limit %s ps" $maximum $insertion_limit]
  } else {
    pass insertion/$port [format "%.1f ps, limit %s ps" $maximum $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail skew/$port [format "%.1f ps, limit %s ps" $skew $skew_limit]
  } else {
    pass skew/$port [format "%.1f ps, limit %s ps" $skew $skew_limit]
  }
}
foreach port $clocks {
  if {![dict exists $measured $port]} continue
  set slew [lindex [dict get $measured $port] 2]
  set detail [format "%.1f ps at %s, limit %s ps at %s" $slew $corner $slew_limit $slew_corner]
  if {$corner ne $slew_corner} {
    say "NOTE slew/$port: $detail, judged in the $slew_corner report"
  } elseif {$slew > $slew_limit} {
    fail slew/$port $detail
  } else {
    pass slew/$port $detail
  }
}

# Gating share: clk_core flops behind a regional gate over all clk_core flops
set gated [expr {[dict exists $flops "clk_core gated"] ? [dict get $flops "clk_core gated"] : 0}]
set total 0
foreach key {"clk_core gated" "clk_core ungated" "clk_core other"} {
  if {[dict exists $flops $key]} { incr total [dict get $flops $key] }
}
set share [expr {$total ? double($gated) / $total : 0.0}]
set detail [format "%d of %d clk_core flops behind a regional gate, %.1f%%, target %.0f%%" \
  $gated $total [expr {100 * $share}] [expr {100 * $gated_share_target}]]
if {$share < $gated_share_target} {
  fail gating $detail
} else {
  pass gating $detail
}

if {[llength $failures]} {
  say "CLOCK REPORT FAIL ($corner): [llength $failures] targets missed"
} else {
  say "CLOCK REPORT PASS ($corner)"
}
close $channel
file rename -force $report.partial $report
exit [expr {[llength $failures] ? 1 : 0}]
