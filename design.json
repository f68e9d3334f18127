{
  "top": "rbw_filter",
  "files": [
    "rtl/block_writer.sv",
    "rtl/butterfly.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/dechirp.sv",
    "rtl/fft_address.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_kernel_port.sv",
    "rtl/fft_round.sv",
    "rtl/fft_sequencer.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sine_table.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x32.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/sync_bit.sv",
    "rtl/twiddle_rom.sv",
    "rtl/rbw_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "tb/rbw_filter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/125mhz"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/125mhz",
      "+test=idle +cases=tests/cases/125mhz",
      "+test=quarter +cases=tests/cases/125mhz",
      "+test=regs +cases=tests/cases/125mhz",
      "+test=resets +cases=tests/cases/125mhz",
      "+test=sweeps +cases=tests/cases/125mhz",
      "+test=arm +cases=tests/cases/125mhz",
      "+test=kernel +cases=tests/cases/125mhz",
      "+test=stall +cases=tests/cases/125mhz",
      "+test=fullscale +cases=tests/cases/125mhz",
      "+test=queue +cases=tests/cases/125mhz",
      "+test=clips +cases=tests/cases/125mhz"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rbw_model.py",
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
