# A final database that the clock report can't fully measure: the sched
# region's gate renamed, so that its region and enable are not found, and the
# wiring of the rxreturn gate's output net removed, so that net has no
# parasitics (openroad)

read_db $::env(DB)
set block [ord::get_db_block]

set gate [$block findInst u_cg_sched.u_icg]
$gate rename u_sched_gate

set net [[[$block findInst u_cg_rxreturn.u_icg] findITerm GCLK] getNet]
odb::dbWire_destroy [$net getWire]

write_db $::env(OUT)
