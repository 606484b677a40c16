# Flat netlist of elara_mc with explicit enables and resets, for reset_enables.py (yosys -c)

yosys -import
source [file join [file dirname [info script]] .. flow settings.tcl]

# Clock gate and macros as black boxes
read_liberty -lib [lindex [cell_libs SS [lindex $flavours 0]] 0] {*}$macro_libs

read_slang --top $design_top {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Arrays become flops word by word, as in synthesis. A register's own wire is
# marked before the netlist is flattened, so that its flops are named after it
# and not after a port wire that aliases it.
yosys proc
yosys memory_dff
yosys memory_collect
yosys memory_map
setattr -set register_bits 1 {t:$*dff*} {%co:+[Q]} w:* %i
flatten

# Enables and synchronous resets out of the feedback muxes
opt_expr
opt_clean
opt_dff
opt_clean
stat

write_json $::env(NETLIST_JSON)
