# Next-state comparison of two syntheses cut at their registers (yosys -c)
#
# Without the changed registers the two cut netlists must be equal, and with
# only them they must differ.

yosys -import
source [file join [file dirname [info script]] ../../flow/settings.tcl]

proc read_pair {gold gate} {
  foreach lib [cell_libs SS] {
    read_liberty -ignore_miss_func $lib
  }
  read_verilog $gold $gate
  miter -equiv -flatten gold gate miter
  hierarchy -top miter
  flatten
  delete {t:$scopeinfo}
  chtype -map {$eqx} {$eq}
  aigmap
  opt_clean
}

proc prove {aiger} {
  write_aiger -zinit $aiger
  set result [exec yosys-abc -c "read_aiger $aiger; strash; iprove" 2>@1]
  puts $result
  if {[regexp {(^|\n)UNSATISFIABLE} $result]} { return 1 }
  if {[regexp {(^|\n)SATISFIABLE} $result]} { return 0 }
  error "REGISTERS FAIL: no verdict from ABC"
}

# Every other register, macro and clock gate input and output port
read_pair $::env(GOLD_REST) $::env(GATE_REST)
if {![prove $out_dir/registers.rest.aig]} {
  error "REGISTERS FAIL: the registers outside the changed set are not proved unchanged"
}
puts "REGISTERS: the registers outside the changed set, the macro and clock gate inputs and the outputs are unchanged"
design -reset

# The changed registers
read_pair $::env(GOLD_CHANGED) $::env(GATE_CHANGED)
if {[prove $out_dir/registers.changed.aig]} {
  error "REGISTERS FAIL: the changed registers keep their next state"
}
puts "REGISTERS PASS: every register outside the changed set keeps its next state, and the set takes a new one"
