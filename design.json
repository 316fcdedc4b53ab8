{
  "top": "columnar_iso",
  "files": [
    "rtl/columnar_iso_pkg.sv",
    "rtl/columnar_iso.sv",
    "rtl/iso_adder_tree.sv",
    "rtl/iso_axi_slave.sv",
    "rtl/iso_bank_collar.sv",
    "rtl/iso_bist.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_cone_address.sv",
    "rtl/iso_config_copy.sv",
    "rtl/iso_control.sv",
    "rtl/iso_core_registers.sv",
    "rtl/iso_density.sv",
    "rtl/iso_deposit.sv",
    "rtl/iso_input_stage.sv",
    "rtl/iso_isolation.sv",
    "rtl/iso_mode_buffer.sv",
    "rtl/iso_occupancy.sv",
    "rtl/iso_output_stage.sv",
    "rtl/iso_readout.sv",
    "rtl/iso_sequencer.sv",
    "rtl/iso_sram.sv",
    "rtl/iso_weight_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "columnar_iso_tb",
    "files": [
      "tb/columnar_iso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_fail +sram_stuck=grid_bank[5]",
      "+test=bist_fail_candidate +sram_stuck=u_cand_collar",
      "+test=stream",
      "+test=grid",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=counters",
      "+test=bist_fail_bytes +sram_stuck=u_macro +sram_stuck_bit=5 +sram_stuck_step=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/columnar_iso_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc",
      "constraints/bist.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
