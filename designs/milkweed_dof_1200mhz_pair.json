{
  "top": "milkweed_dof_pair",
  "files": [
    "rtl/dof_sync.v",
    "rtl/dof_reset_sync.v",
    "rtl/dof_clock_gate.v",
    "rtl/dof_sram.v",
    "rtl/dof_coeff_h.v",
    "rtl/dof_coeff_v.v",
    "rtl/dof_input.v",
    "rtl/dof_hfilt.v",
    "rtl/dof_linebuf.v",
    "rtl/dof_vfilt.v",
    "rtl/dof_output.v",
    "rtl/dof_passthru.v",
    "rtl/dof_ring.v",
    "rtl/dof_cfg_cdc.v",
    "rtl/milkweed_dof.v",
    "rtl/milkweed_dof_pair.v"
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
      "tb/models/fakeram7_256x256.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/milkweed_dof_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=pair",
      "+test=west_reset",
      "+test=east_reset",
      "+test=filters_west",
      "+test=filters_east"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dof_model.py",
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