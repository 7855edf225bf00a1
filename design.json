{
  "top": "muscari_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_regs_pkg.sv",
    "rtl/fec_sync_bit.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/fec_sync_depuncture.sv",
    "rtl/fec_sync_node.sv",
    "rtl/fec_sync_search.sv",
    "rtl/fec_sync_lock.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_viterbi_butterfly.sv",
    "rtl/fec_viterbi_traceback.sv",
    "rtl/fec_viterbi.sv",
    "rtl/fec_deint.sv",
    "rtl/fec_rs_gf_mul.sv",
    "rtl/fec_rs_gf_scale.sv",
    "rtl/fec_rs_gf_square.sv",
    "rtl/fec_rs_syndrome.sv",
    "rtl/fec_rs_erasure_list.sv",
    "rtl/fec_rs_decoder.sv",
    "rtl/fec_rs.sv",
    "rtl/fec_pass_framing.sv",
    "rtl/fec_pass.sv",
    "rtl/fec_feedback.sv",
    "rtl/fec_delay_segment.sv",
    "rtl/fec_delay.sv",
    "rtl/fec_regs.sv",
    "rtl/fec_config_cdc.sv",
    "rtl/fec_status_cdc.sv",
    "rtl/fec_counters.sv",
    "rtl/fec_output.sv",
    "rtl/muscari_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "muscari_fec_tb",
    "files": [
      "tb/tb_apb_master.sv",
      "tb/tb_symbol_source.sv",
      "tb/tb_ts_scoreboard.sv",
      "tb/muscari_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=acquisition +cases=acq_r12_m5,acq_r12_m2,search_r78 +shifted=workload",
      "+test=acquisition +cases=acq_r23_m1,acq_r34_m4,acq_r56_m5,acq_r78_m3,search_r23,search_r34,search_r56",
      "+test=acquisition +cases=acq_dss67,dss_offset554,dss_phi2,dss_phi3,dss_phi4,dss_phi5,search_dss67 +search_order",
      "+test=multipass +cases=pinning_gain,erasure_s1_dvbs,erasure_s1_dss +idle=10",
      "+test=multipass +cases=dss_pinning,erasure_r34,erasure_r4_dvbs,erasure_r4_dss",
      "+test=group_sync",
      "+test=config_change +part=1",
      "+test=config_change +part=2",
      "+test=resets",
      "+test=reset_sweep +crossing",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
