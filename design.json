{
  "top": "pagosa_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_axil_regs.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_banks.sv",
    "rtl/acq_code_mult.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_fft_bf2i.sv",
    "rtl/acq_fft_bf2ii.sv",
    "rtl/acq_fft_delay.sv",
    "rtl/acq_fft_twiddle.sv",
    "rtl/acq_fft_twiddle_rom.sv",
    "rtl/acq_fold.sv",
    "rtl/acq_frame_input.sv",
    "rtl/acq_frame_output.sv",
    "rtl/acq_peak_sorter.sv",
    "rtl/acq_report_out.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_sram_1p_256x32.sv",
    "rtl/acq_sram_1p_512x32.sv",
    "rtl/acq_sram_2p_256x32.sv",
    "rtl/acq_sram_2p_512x32.sv",
    "rtl/acq_stream_in.sv",
    "rtl/pagosa_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pagosa_acq_tb",
    "files": [
      "tb/pagosa_acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=starve +seed=3",
      "+test=clip +seed=4",
      "+test=length",
      "+test=codes",
      "+test=core_reset +seed=6",
      "+test=reg_reset",
      "+test=both_reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=offset +aclk_offset_ps=0",
      "+test=offset +aclk_offset_ps=1000",
      "+test=codes +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Générateur de bruit blanc sur FPGA pour le test des performances des décodeurs LDPC (master thesis, Université Saad Dahlab de Blida, 2020)"
    ]
  }
}
