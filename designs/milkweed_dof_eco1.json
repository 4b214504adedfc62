{
  "top": "milkweed_dof",
  "files": [
    "build/eco1/src/rtl/dof_sync.v",
    "build/eco1/src/rtl/dof_reset_sync.v",
    "build/eco1/src/rtl/dof_clock_gate.v",
    "build/eco1/src/rtl/dof_sram.v",
    "build/eco1/src/rtl/dof_coeff_h.v",
    "build/eco1/src/rtl/dof_coeff_v.v",
    "build/eco1/src/rtl/dof_input.v",
    "build/eco1/src/rtl/dof_hfilt.v",
    "build/eco1/src/rtl/dof_linebuf.v",
    "build/eco1/src/rtl/dof_vfilt.v",
    "build/eco1/src/rtl/dof_output.v",
    "build/eco1/src/rtl/dof_passthru.v",
    "build/eco1/src/rtl/dof_ring.v",
    "build/eco1/src/rtl/dof_cfg_cdc.v",
    "build/eco1/src/rtl/milkweed_dof.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "milkweed_dof_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_256x256.v",
      "build/eco1/src/tb/models/ICGx1_ASAP7_75t_L.v",
      "build/eco1/src/tb/milkweed_dof_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=drain",
      "+test=lines",
      "+test=bins",
      "+test=commit_frame",
      "+test=protocol",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ring",
      "+test=classify"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dof_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/milkweed_dof.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}