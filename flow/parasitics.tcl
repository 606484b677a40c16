# Extraction of a routed database for the flow's own timing (openroad)
#
# extract_parasitics leaves the timer without wires: its result reaches the
# timer only through a SPEF written and read back. Without that, a clock
# report of the routed database read every clock 100 to 180 ps early.
#
# Extraction also rewrites the routed wires of the database in the session
# (run eco-2: route-2's routed wires came back in other shapes on M2 to M6),
# so a session that extracts must never write the database that goes on to
# fill and the GDS.

# Via resistances in ohms, as the kit's RC settings give them (V9 as V8).
# The technology LEF has none, and the extractor reads them from the database.
set via_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {spef} {
  global platform via_resistances
  set tech [ord::get_db_tech]
  foreach {layer ohms} $via_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  name_nets_apart
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# SPEF of this database written by another session
proc read_routed_spef {spef} {
  name_nets_apart
  read_spef $spef
}

# A net named as a cell, as the tree stage named the trunk's pad buffers'
# outputs, reads back from the SPEF as that cell's pins and loses its wires,
# so such nets get a suffix first.
proc name_nets_apart {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}
