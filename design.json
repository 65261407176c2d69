{
  "top": "pcl_slice",
  "files": [
    "rtl/pcl_sync.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sram_node.sv",
    "rtl/pcl_sram_rule.sv",
    "rtl/pcl_node_decode.sv",
    "rtl/pcl_leaf_engine.sv",
    "rtl/pcl_pipe.sv",
    "rtl/pcl_w_clamp.sv",
    "rtl/pcl_pwr_ctrl.sv",
    "rtl/pcl_axi_slave.sv",
    "rtl/pcl_csr.sv",
    "rtl/pcl_key_in.sv",
    "rtl/pcl_rob.sv",
    "rtl/pcl_pool.sv",
    "rtl/pcl_sched.sv",
    "rtl/pcl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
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
  "bench": {
    "top": "pcl_slice_tb",
    "files": [
      "tb/pcl_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=w_off",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=core_reset",
      "+test=reset_ports",
      "+test=axi_reset",
      "+test=w_power",
      "+test=w_ack_loss",
      "+test=registers",
      "+test=result_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcl_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Efficient Random Forest Acceleration for Edge Computing Platforms with FPGA Technology"
    ]
  }
}
