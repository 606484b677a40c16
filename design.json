{
  "top": "elara_mc",
  "files": [
    "rtl/elara_pkg.sv",
    "rtl/elara_clock_control.sv",
    "rtl/elara_clock_gate.sv",
    "rtl/elara_crc32_256.sv",
    "rtl/elara_ingress.sv",
    "rtl/elara_mc.sv",
    "rtl/elara_packer.sv",
    "rtl/elara_read_return.sv",
    "rtl/elara_reset_sync.sv",
    "rtl/elara_reset_retime.sv",
    "rtl/elara_ring_core_side.sv",
    "rtl/elara_ring_node.sv",
    "rtl/elara_rx_fifo.sv",
    "rtl/elara_rx_parser.sv",
    "rtl/elara_scheduler.sv",
    "rtl/elara_sram_1p256x64.sv",
    "rtl/elara_sram_2p128x64.sv",
    "rtl/elara_sync.sv",
    "rtl/elara_tag_table.sv",
    "rtl/elara_tx_fifo.sv",
    "rtl/elara_tx_framer.sv",
    "rtl/elara_write_staging.sv"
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
      "model/elara_reference.sv",
      "tb/elara_link.sv",
      "tb/elara_dimm.sv",
      "tb/elara_mc_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/elara_reference.sv",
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
