{
  "top": "lfc_quadrant",
  "files": [
    "rtl/lfc_pkg.sv",
    "rtl/lfc_latch_hi.sv",
    "rtl/lfc_latch_lo.sv",
    "rtl/lfc_clock_gate.sv",
    "rtl/lfc_sync.sv",
    "rtl/lfc_reset_sync.sv",
    "rtl/lfc_cfg_sram.sv",
    "rtl/lfc_write_lock.sv",
    "rtl/lfc_tile.sv",
    "rtl/lfc_tile_row.sv",
    "rtl/lfc_lane_assembly.sv",
    "rtl/lfc_quad_config.sv",
    "rtl/lfc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lfc_cluster_tb",
    "files": [
      "rtl/lfc_fold_feed.sv",
      "rtl/lfc_pin_port.sv",
      "rtl/lfc_global_switch.sv",
      "rtl/lfc_fold_sequencer.sv",
      "rtl/lfc_loader.sv",
      "rtl/lfc_top_config.sv",
      "rtl/lfc_cluster.sv",
      "tb/lfc_model_pkg.sv",
      "tb/lfc_image_pkg.sv",
      "tb/lfc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 100,
    "instance": "dut.u_quad_nw",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=load_run_halt +seed=2",
      "+test=repair +seed=3",
      "+test=resets +seed=4",
      "+test=sync +seed=5",
      "+test=routing +seed=6",
      "+test=latency +seed=7",
      "+test=shift +seed=8",
      "+test=lanes +seed=9",
      "+test=random +seed=10",
      "+test=config_pattern +seed=11",
      "+test=crossing_race +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lfc_model_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lfc_quadrant.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fault-Tolerant FPGA Architecture for SoC IP Cores"
    ]
  }
}
