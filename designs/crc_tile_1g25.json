{
  "top": "crc_tile",
  "files": [
    "build/1g25/tree/rtl/crc_pkg.sv",
    "build/1g25/tree/rtl/crc_rx_input.sv",
    "build/1g25/tree/rtl/crc_lane_partial.sv",
    "build/1g25/tree/rtl/crc_combine_tree.sv",
    "build/1g25/tree/rtl/crc_channel_state.sv",
    "build/1g25/tree/rtl/crc_frame_check.sv",
    "build/1g25/tree/rtl/crc_rx_output.sv",
    "build/1g25/tree/rtl/crc_passthru.sv",
    "build/1g25/tree/rtl/crc_apb_regs.sv",
    "build/1g25/tree/rtl/crc_cfg_sync.sv",
    "build/1g25/tree/rtl/crc_iso_clamp.sv",
    "build/1g25/tree/rtl/crc_sync.sv",
    "build/1g25/tree/rtl/crc_reset_sync.sv",
    "build/1g25/tree/rtl/crc_clock_gate.sv",
    "build/1g25/tree/rtl/crc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guntur_crc_tb",
    "files": [
      "build/1g25/tree/rtl/crc_edge_reg.sv",
      "build/1g25/tree/rtl/crc_port_counters.sv",
      "build/1g25/tree/rtl/crc_apb_fabric.sv",
      "build/1g25/tree/rtl/crc_power_seq.sv",
      "build/1g25/tree/rtl/guntur_crc.sv",
      "build/1g25/tree/tb/guntur_crc_tb.sv"
    ],
    "inc": [
      "build/1g25/tree/tb"
    ],
    "instance": "dut.u_tile0",
    "seconds": 50,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8",
      "+test=mixes +clear=slow +grade=traffic +seed=2 +period_ns=0.8",
      "+test=mixes +part=long +seed=3 +period_ns=0.8",
      "+test=violations +gate=channels +seed=4 +period_ns=0.8",
      "+test=violations +part=config +grade=apply +seed=5 +period_ns=0.8",
      "+test=passthru +grade=resets +seed=6 +period_ns=0.8",
      "+test=apb +clear=traffic +seed=7 +period_ns=0.8",
      "+test=standby +part=drain +seed=8 +period_ns=0.8",
      "+test=standby +part=settle +gate=counters +seed=9 +period_ns=0.8",
      "+test=standby +part=wake +clear=standby +seed=10 +period_ns=0.8",
      "+test=resets +part=alone +clear=resets +seed=11 +period_ns=0.8",
      "+test=resets +part=handshakes +seed=12 +period_ns=0.8"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/guntur_model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/crc_tile/grade_config.mk",
    "sdc": [
      "constraints/crc_tile/func_1g25.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
