{
  "top": "bindweed_iqs",
  "files": [
    "build/respin/src/rtl/iqs_sync2.sv",
    "build/respin/src/rtl/iqs_reset_sync.sv",
    "build/respin/src/rtl/iqs_clock_gate.sv",
    "build/respin/src/rtl/iqs_clock_or.sv",
    "build/respin/src/rtl/iqs_clock_mux.sv",
    "build/respin/src/rtl/iqs_regfile_128x64.sv",
    "build/respin/src/rtl/iqs_gear_mux.sv",
    "build/respin/src/rtl/iqs_clocks.sv",
    "build/respin/src/rtl/iqs_reg_bridge.sv",
    "build/respin/src/rtl/iqs_apb_regs.sv",
    "build/respin/src/rtl/iqs_fe_capture.sv",
    "build/respin/src/rtl/iqs_coef_table.sv",
    "build/respin/src/rtl/iqs_resampler.sv",
    "build/respin/src/rtl/iqs_compressor.sv",
    "build/respin/src/rtl/iqs_packer.sv",
    "build/respin/src/rtl/iqs_carrier_fifo.sv",
    "build/respin/src/rtl/iqs_crc32.sv",
    "build/respin/src/rtl/iqs_framer.sv",
    "build/respin/src/rtl/iqs_replay_ring.sv",
    "build/respin/src/rtl/iqs_link_tracker.sv",
    "build/respin/src/rtl/iqs_transmitter.sv",
    "build/respin/src/rtl/bindweed_iqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_hs",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "lclk_ls",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "dfe_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqs_tb",
    "files": [
      "build/respin/src/tb/iqs_gate_watch.sv",
      "build/respin/src/tb/iqs_tb.sv",
      "build/respin/src/tb/iqs_modem.sv",
      "build/respin/src/tb/iqs_frontend.sv",
      "build/respin/src/tb/iqs_apb_master.sv",
      "build/respin/src/tb/iqs_clock_monitor.sv"
    ],
    "inc": [],
    "data": [
      "build/respin/src/tests/cases"
    ],
    "defines": [
      "REGFILE_GATE_CHECK"
    ],
    "timescale": "1ns/10fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowgear",
      "+test=gearswitch +testmode +gearcut",
      "+test=resets +corners",
      "+test=replay",
      "+test=blocks",
      "+test=protocol +symbols",
      "+test=replay +seed=2 +lostframe",
      "+test=blocks +seed=3",
      "+test=lowgear +seed=4",
      "+test=bchange +busy +clockstop +bkeep",
      "+test=registers +saturate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/respin/src/model/iqs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "speed/constraints/func_hs.sdc",
      "speed/constraints/func_ls.sdc",
      "speed/constraints/shift.sdc",
      "speed/constraints/capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RapidIO IP Library, RioPacketBufferWindow and PacketBufferContinousWindow"
    ]
  }
}
