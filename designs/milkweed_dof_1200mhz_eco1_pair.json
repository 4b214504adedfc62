{
  "top": "milkweed_dof_pair",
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
    "build/eco1/src/rtl/milkweed_dof.v",
    "build/eco1/src/rtl/milkweed_dof_pair.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "p0_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "p1_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "milkweed_dof_pair_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_256x256.v",
      "build/eco1/src/tb/models/ICGx1_ASAP7_75t_L.v",
      "build/eco1/src/tb/milkweed_dof_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=pair",
      "+test=west_reset",
      "+test=east_reset",
      "+test=filters_west",
      "+test=filters_east",
      "+test=one_sided",
      "+test=error_w1c",
      "+test=error_ring_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/dof_model.py",
  "macros": [
    "milkweed_dof",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/milkweed_dof_pair.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
