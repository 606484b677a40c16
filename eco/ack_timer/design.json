{
  "top": "elara_mc",
  "files": [
    "build/eco/ack_timer/src/rtl/elara_pkg.sv",
    "build/eco/ack_timer/src/rtl/elara_clock_control.sv",
    "build/eco/ack_timer/src/rtl/elara_clock_gate.sv",
    "build/eco/ack_timer/src/rtl/elara_crc32_256.sv",
    "build/eco/ack_timer/src/rtl/elara_ingress.sv",
    "build/eco/ack_timer/src/rtl/elara_mc.sv",
    "build/eco/ack_timer/src/rtl/elara_packer.sv",
    "build/eco/ack_timer/src/rtl/elara_read_return.sv",
    "build/eco/ack_timer/src/rtl/elara_reset_sync.sv",
    "build/eco/ack_timer/src/rtl/elara_ring_core_side.sv",
    "build/eco/ack_timer/src/rtl/elara_ring_node.sv",
    "build/eco/ack_timer/src/rtl/elara_rx_fifo.sv",
    "build/eco/ack_timer/src/rtl/elara_rx_parser.sv",
    "build/eco/ack_timer/src/rtl/elara_scheduler.sv",
    "build/eco/ack_timer/src/rtl/elara_sram_1p256x64.sv",
    "build/eco/ack_timer/src/rtl/elara_sram_2p128x64.sv",
    "build/eco/ack_timer/src/rtl/elara_sync.sv",
    "build/eco/ack_timer/src/rtl/elara_tag_table.sv",
    "build/eco/ack_timer/src/rtl/elara_tx_fifo.sv",
    "build/eco/ack_timer/src/rtl/elara_tx_framer.sv",
    "build/eco/ack_timer/src/rtl/elara_write_staging.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_txphy",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_rxphy",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_txphy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxphy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elara_mc_tb",
    "files": [
      "build/eco/ack_timer/src/model/elara_reference.sv",
      "build/eco/ack_timer/src/tb/elara_link.sv",
      "build/eco/ack_timer/src/tb/elara_dimm.sv",
      "build/eco/ack_timer/src/tb/elara_mc_tb.sv"
    ],
    "inc": [
      "build/eco/ack_timer/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordering +seed=1",
      "+test=cancel +seed=1",
      "+test=credits +seed=1",
      "+test=link +seed=1",
      "+test=drift +seed=1",
      "+test=resets +seed=1",
      "+test=sleep +seed=1",
      "+test=sweep +seed=1",
      "+test=config +seed=1",
      "+test=ring +seed=1",
      "+test=latency +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/ack_timer/src/model/elara_reference.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/elara_mc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}