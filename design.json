{
  "top": "link_trainer",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/isolation_clamp.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane.sv",
    "rtl/crossbar.sv",
    "rtl/pivot.sv",
    "rtl/capture.sv",
    "rtl/pilot_generator.sv",
    "rtl/snr_estimator.sv",
    "rtl/sequencer.sv",
    "rtl/byte_receiver.sv",
    "rtl/train_control.sv",
    "rtl/trainer_registers.sv",
    "rtl/bist_repeater.sv",
    "rtl/memory_bist.sv",
    "rtl/trainer.sv",
    "rtl/register_port.sv",
    "rtl/tap_store.sv",
    "rtl/power_control.sv",
    "rtl/always_on.sv",
    "rtl/link_trainer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 5.8,
      "target_ns": 5.8
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_trn_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_trainer_tb",
    "files": [
      "tb/link_trainer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=power +verilator+rand+reset+1",
      "+test=bist",
      "+test=partner_sweep",
      "+test=isolation",
      "+test=tap_reset +seed=1",
      "+test=failures",
      "+test=iso_phase",
      "+test=survivors +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/link_trainer_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trainer_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_train_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
