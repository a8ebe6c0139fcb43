{
  "top": "isc_pair",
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
    "rtl/isc_weight_scaler.sv",
    "rtl/isc_pair.sv"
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
    "port": "u0_core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "u1_core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "u0_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "u1_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "defines": {
    "ISC_LANES": "4"
  },
  "bench": {
    "top": "isc_pair_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/axi_master.sv",
      "tb/chain_sender.sv",
      "tb/chain_receiver.sv",
      "tb/nz_driver.sv",
      "tb/isc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=pair_basic",
      "+test=pair_reset",
      "+test=pair_middle",
      "+test=pair_window",
      "+test=pair_banks",
      "+test=pair_clear",
      "+test=pair_abort",
      "+test=pair_final"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/unit.py",
  "macros": [
    "fakeram_256x128",
    "isc_unit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair.mk",
    "sdc": [
      "constraints/isc_pair.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
