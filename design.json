{
  "top": "bindweed_iqs",
  "files": [
    "rtl/iqs_sync2.sv",
    "rtl/iqs_reset_sync.sv",
    "rtl/iqs_clock_gate.sv",
    "rtl/iqs_clock_or.sv",
    "rtl/iqs_clock_mux.sv",
    "rtl/iqs_regfile_128x64.sv",
    "rtl/iqs_gear_mux.sv",
    "rtl/iqs_clocks.sv",
    "rtl/iqs_reg_bridge.sv",
    "rtl/iqs_apb_regs.sv",
    "rtl/iqs_fe_capture.sv",
    "rtl/iqs_coef_table.sv",
    "rtl/iqs_resampler.sv",
    "rtl/iqs_compressor.sv",
    "rtl/iqs_packer.sv",
    "rtl/iqs_carrier_fifo.sv",
    "rtl/iqs_crc32.sv",
    "rtl/iqs_framer.sv",
    "rtl/iqs_replay_ring.sv",
    "rtl/iqs_link_tracker.sv",
    "rtl/iqs_transmitter.sv",
    "rtl/bindweed_iqs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk_hs",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/iqs_gate_watch.sv",
      "tb/iqs_tb.sv",
      "tb/iqs_modem.sv",
      "tb/iqs_frontend.sv",
      "tb/iqs_apb_master.sv",
      "tb/iqs_clock_monitor.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lowgear",
      "+test=gearswitch +testmode",
      "+test=resets +corners",
      "+test=registers",
      "+test=replay",
      "+test=blocks",
      "+test=protocol +symbols",
      "+test=replay +seed=2",
      "+test=blocks +seed=3",
      "+test=lowgear +seed=4",
      "+test=bchange +busy +clockstop"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_hs.sdc",
      "constraints/func_ls.sdc",
      "constraints/shift.sdc"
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
