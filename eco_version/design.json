{
  "top": "rbw_filter",
  "files": [
    "build/version/src/rtl/block_writer.sv",
    "build/version/src/rtl/butterfly.sv",
    "build/version/src/rtl/clock_gate.sv",
    "build/version/src/rtl/complex_multiplier.sv",
    "build/version/src/rtl/dechirp.sv",
    "build/version/src/rtl/fft_address.sv",
    "build/version/src/rtl/fft_engine.sv",
    "build/version/src/rtl/fft_kernel_port.sv",
    "build/version/src/rtl/fft_round.sv",
    "build/version/src/rtl/fft_sequencer.sv",
    "build/version/src/rtl/reg_bridge.sv",
    "build/version/src/rtl/reg_file.sv",
    "build/version/src/rtl/reset_sync.sv",
    "build/version/src/rtl/sine_table.sv",
    "build/version/src/rtl/sram_2p_512x32.sv",
    "build/version/src/rtl/sram_sp_256x32.sv",
    "build/version/src/rtl/sram_sp_512x32.sv",
    "build/version/src/rtl/stream_in.sv",
    "build/version/src/rtl/stream_out.sv",
    "build/version/src/rtl/sync_bit.sv",
    "build/version/src/rtl/twiddle_rom.sv",
    "build/version/src/rtl/rbw_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rbw_filter_tb",
    "files": [
      "build/version/src/tb/rbw_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/version/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/version/src/tests/cases",
      "+test=idle +cases=build/version/src/tests/cases",
      "+test=quarter +cases=build/version/src/tests/cases",
      "+test=regs +cases=build/version/src/tests/cases",
      "+test=resets +cases=build/version/src/tests/cases",
      "+test=sweeps +cases=build/version/src/tests/cases",
      "+test=arm +cases=build/version/src/tests/cases",
      "+test=kernel +cases=build/version/src/tests/cases",
      "+test=stall +cases=build/version/src/tests/cases",
      "+test=fullscale +cases=build/version/src/tests/cases",
      "+test=queue +cases=build/version/src/tests/cases",
      "+test=clips +cases=build/version/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/version/src/model/rbw_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
