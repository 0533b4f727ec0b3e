{
  "top": "fluke_rx",
  "files": [
    "rtl/sram_sp.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clk_rst.v",
    "rtl/smp_capture.v",
    "rtl/cdc_fifo.v",
    "rtl/decimator.v",
    "rtl/burst_buffer.v",
    "rtl/acq_rssi.v",
    "rtl/acq_ctrl.v",
    "rtl/fft_cos_rom.v",
    "rtl/fft_cmul.v",
    "rtl/fft.v",
    "rtl/demod_mult.v",
    "rtl/demod_sincos.v",
    "rtl/demod_tone_sincos.v",
    "rtl/viterbi_sincos.v",
    "rtl/nco_rotator.v",
    "rtl/matched_filter.v",
    "rtl/viterbi.v",
    "rtl/framer.v",
    "rtl/frame_fifo.v",
    "rtl/out_port.v",
    "rtl/reg_ring.v",
    "rtl/mbist.v",
    "rtl/fluke_rx_core.v",
    "rtl/fluke_rx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_smp",
      "period_ns": 101.7,
      "target_ns": 101.7
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fluke_rx_tb",
    "files": [
      "tb/fluke_rx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench_fir_taps.hex",
      "tests/cases/bench_fft_cos.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=single",
      "+test=all",
      "+test=virus",
      "+test=recovery",
      "+test=shift",
      "+test=estimate",
      "+test=tracking",
      "+test=tracking +loop_kp=2 +loop_ki=0 +conformance",
      "+test=search",
      "+test=chip_len",
      "+test=disable",
      "+test=flush"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fluke_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}