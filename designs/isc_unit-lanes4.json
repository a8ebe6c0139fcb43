{
  "top": "isc_unit",
  "files": [
    "rtl/isc_pkg.sv",
    "rtl/isc_axi_regs.sv",
    "rtl/isc_bcast_port.sv",
    "rtl/isc_chain_rx.sv",
    "rtl/isc_chain_tx.sv",
    "rtl/isc_clock_divider.sv",
    "rtl/isc_clock_gate.sv",
    "rtl/isc_link.sv",
    "rtl/isc_m31_add.sv",
    "rtl/isc_m31_mul.sv",
    "rtl/isc_nz_input.sv",
    "rtl/isc_product_engine.sv",
    "rtl/isc_reset_sync.sv",
    "rtl/isc_round_engine.sv",
    "rtl/isc_rsum_port.sv",
    "rtl/isc_scatter_accumulate.sv",
    "rtl/isc_sequencer.sv",
    "rtl/isc_sram.sv",
    "rtl/isc_sync.sv",
    "rtl/isc_unit.sv",
    "rtl/isc_weight_loader.sv",
    "rtl/isc_weight_scaler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "ISC_LANES": "4"
  },
  "bench": {
    "top": "isc_unit_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/axi_master.sv",
      "tb/chain_sender.sv",
      "tb/chain_receiver.sv",
      "tb/nz_driver.sv",
      "tb/isc_unit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=east_end",
      "+test=empty",
      "+test=conflict",
      "+test=tags",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +seed=7",
      "+test=links"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/isc_unit.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_random_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
