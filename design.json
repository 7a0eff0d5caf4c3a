{
  "top": "ienc",
  "files": [
    "rtl/ienc_pkg.sv",
    "rtl/ienc_s1_pkg.sv",
    "rtl/ienc_cavlc.sv",
    "rtl/ienc_cavlc_accumulator.sv",
    "rtl/ienc_cavlc_analysis.sv",
    "rtl/ienc_cavlc_block_bits.sv",
    "rtl/ienc_cavlc_block_coder.sv",
    "rtl/ienc_cavlc_coeff_token.sv",
    "rtl/ienc_cavlc_exp_golomb.sv",
    "rtl/ienc_cavlc_level.sv",
    "rtl/ienc_cavlc_reader.sv",
    "rtl/ienc_cavlc_run_before.sv",
    "rtl/ienc_cavlc_total_zeros.sv",
    "rtl/ienc_chroma_path.sv",
    "rtl/ienc_clock_gate.sv",
    "rtl/ienc_complexity_maps.sv",
    "rtl/ienc_front.sv",
    "rtl/ienc_front_size_check.sv",
    "rtl/ienc_fwd8x8.sv",
    "rtl/ienc_isp_fifo.sv",
    "rtl/ienc_luma4x4_path.sv",
    "rtl/ienc_luma8x8_path.sv",
    "rtl/ienc_mb_input.sv",
    "rtl/ienc_mode_cost.sv",
    "rtl/ienc_mode_decision.sv",
    "rtl/ienc_packer.sv",
    "rtl/ienc_packer_bytes.sv",
    "rtl/ienc_packer_escape.sv",
    "rtl/ienc_packer_words.sv",
    "rtl/ienc_pingpong.sv",
    "rtl/ienc_preanalysis.sv",
    "rtl/ienc_pred8x8.sv",
    "rtl/ienc_pred8x8_filter.sv",
    "rtl/ienc_pred_chroma.sv",
    "rtl/ienc_rate_control.sv",
    "rtl/ienc_regs.sv",
    "rtl/ienc_reset_sync.sv",
    "rtl/ienc_s1_luma8x8_inverse.sv",
    "rtl/ienc_s1_luma8x8_quant.sv",
    "rtl/ienc_s1_pred4x4.sv",
    "rtl/ienc_sram_128x64.sv",
    "rtl/ienc_sram_256x64.sv",
    "rtl/ienc_sync.sv",
    "rtl/ienc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axil_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "isp_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "isp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ienc_tb",
    "files": [
      "tb/ienc_tb_pkg.sv",
      "tb/ienc_tb_axil_master.sv",
      "tb/ienc_tb_mb_source.sv",
      "tb/ienc_tb_isp_source.sv",
      "tb/ienc_tb_bs_monitor.sv",
      "tb/ienc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=flat",
      "+test=filler",
      "+test=pcm",
      "+test=lag105",
      "+test=lag190",
      "+test=lag050",
      "+test=guard",
      "+test=core_reset",
      "+test=side_reset",
      "+test=paced",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ienc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ienc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}