{
  "top": "pkda",
  "files": [
    "rtl/pkda_pkg.sv",
    "rtl/pkda.sv",
    "rtl/pkda_analyzer.sv",
    "rtl/pkda_banks.sv",
    "rtl/pkda_bridge.sv",
    "rtl/pkda_clock_buf.sv",
    "rtl/pkda_clock_gate.sv",
    "rtl/pkda_clock_mux.sv",
    "rtl/pkda_clocks.sv",
    "rtl/pkda_coef_table.sv",
    "rtl/pkda_cordic.sv",
    "rtl/pkda_correlator.sv",
    "rtl/pkda_delay_line.sv",
    "rtl/pkda_dft.sv",
    "rtl/pkda_divider.sv",
    "rtl/pkda_input.sv",
    "rtl/pkda_interp.sv",
    "rtl/pkda_lag_mac.sv",
    "rtl/pkda_ram_1p_256x32.sv",
    "rtl/pkda_ram_1p_64x64.sv",
    "rtl/pkda_ram_2p_256x32.sv",
    "rtl/pkda_ram_2p_512x16.sv",
    "rtl/pkda_realtime.sv",
    "rtl/pkda_regs.sv",
    "rtl/pkda_reset_sync.sv",
    "rtl/pkda_sine_table.sv",
    "rtl/pkda_snapshot.sv",
    "rtl/pkda_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pkda_tb",
    "files": [
      "tb/pkda_tb_pkg.sv",
      "tb/pkda_tb_model_pkg.sv",
      "tb/pkda_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=realtime",
      "+test=far",
      "+test=step",
      "+test=markers",
      "+test=harmonics",
      "+test=memwin",
      "+test=integrate",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=regs",
      "+test=resets +seed=2",
      "+test=realtime +seed=2 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/realtime.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "NEORV32 CPU co-processor, integer multiplier/divider unit, divider core"
    ]
  }
}
