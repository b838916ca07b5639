{
  "top": "sirsalis_chip",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/ram_sp_ports.sv",
    "rtl/ram_tp_ports.sv",
    "rtl/ram_tap0.sv",
    "rtl/ram_tap1.sv",
    "rtl/ram_dly0.sv",
    "rtl/ram_dly1.sv",
    "rtl/ram_surv0.sv",
    "rtl/ram_surv1.sv",
    "rtl/ram_ref0.sv",
    "rtl/ram_ref1.sv",
    "rtl/ram_cos.sv",
    "rtl/ram_sin.sv",
    "rtl/smp_capture.sv",
    "rtl/smp_fifo.sv",
    "rtl/sequencer.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_update.sv",
    "rtl/eq_window.sv",
    "rtl/eq_lms.sv",
    "rtl/derotator.sv",
    "rtl/bm_unit.sv",
    "rtl/acs_unit.sv",
    "rtl/acs_array.sv",
    "rtl/tentative.sv",
    "rtl/traceback.sv",
    "rtl/remod.sv",
    "rtl/carrier_loop.sv",
    "rtl/out_stage.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_check.sv",
    "rtl/mbist.sv",
    "rtl/demod_core.sv",
    "rtl/sirsalis_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sirsalis_tb",
    "files": [
      "tb/bit_port_monitor.sv",
      "tb/sirsalis_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slow_bursty",
      "+test=acquire_even",
      "+test=acquire_odd",
      "+test=regs",
      "+test=resets",
      "+test=overflow",
      "+test=late",
      "+test=bist",
      "+test=flip",
      "+test=limits",
      "+test=carrier"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/generate.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grade_115.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}