# Threshold-voltage mix of the standard cells against the SLVT limit (openroad)
# Usage: DB=design.odb [SLVT_LIMIT_PCT=35] openroad -exit scripts/cell_report.tcl

set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

read_db $::env(DB)
set block [ord::get_db_block]

# Kind of a cell, from its master and the names the tools give their buffers
proc cell_kind {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} { return flop }
  if {[regexp {^ICG} $cell]} { return "clock gate" }
  if {[regexp {^TIE} $cell]} { return tie }
  if {[regexp {^hold[0-9]} $name]} { return "hold buffer" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return "clock buffer"
    }
  }
  if {[regexp {^(clkbuf|clkload|trunk|cts|delaybuf)} $name]} { return "clock buffer" }
  if {[regexp {^(rebuffer|split|wire|load_slew|max_cap|max_length|place|input|output|scan_)[a-z_]*[0-9]*} $name] && [regexp {^(BUF|INV|HB)} $cell]} {
    return "repair or port buffer"
  }
  return logic
}

# count by flavour and kind
array set count {L 0 R 0 SL 0 other 0}
array set kinds {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set kind [cell_kind $inst $master]
  if {![info exists kinds($kind)]} { set kinds($kind) 0 }
  incr kinds($kind)
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
  incr total
}

if {$total == 0} {
  puts "CELL REPORT FAIL: no standard cells in $::env(DB)"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
foreach kind [lsort [array names kinds]] {
  puts [format "  %-24s %7d" $kind $kinds($kind)]
}
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d" $total $count(L) $count(R) $count(SL) $count(other)]
puts [format "SLVT share %.1f%%, limit %.1f%%" $share $limit]
if {$count(other) > 0} {
  puts "CELL REPORT FAIL: $count(other) cells of no known flavour"
  exit 1
}
if {$share > $limit} {
  puts "CELL REPORT FAIL: SLVT share over the limit"
  exit 1
}
puts "CELL REPORT PASS"
