{
  "top": "mtf_core",
  "files": [
    "rtl/mtf_pkg.sv",
    "rtl/mtf_apb.sv",
    "rtl/mtf_candbuild.sv",
    "rtl/mtf_clock_gate.sv",
    "rtl/mtf_core.sv",
    "rtl/mtf_dispatch.sv",
    "rtl/mtf_drift.sv",
    "rtl/mtf_fit.sv",
    "rtl/mtf_frontend.sv",
    "rtl/mtf_hitbuf.sv",
    "rtl/mtf_linker.sv",
    "rtl/mtf_linker_lane.sv",
    "rtl/mtf_momentum.sv",
    "rtl/mtf_regfile.sv",
    "rtl/mtf_reset_sync.sv",
    "rtl/mtf_segstore.sv",
    "rtl/mtf_sram_512x32.sv",
    "rtl/mtf_sync.sv",
    "rtl/mtf_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtf_core_tb",
    "files": [
      "tb/mtf_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle +cases=idle +test_mode_case=two_muons",
      "+test=replay +cases=two_muons,single_muon_all_stations,drift_spans,one_candidate,three_hit,stations_2_3,station_pairs,lane_pt,lane_entries,station_pairing,pairing_split_single,pairing_split_double,pairing_split_lone,copies_one_muon,copies_chain_kept",
      "+test=replay +cases=boundary_phase,link_queue,noise_partner,fit_limits,partner_edges,fit_sequence,two_muons_apart,pairing_chains,consecutive_crossings,store_last_crossing,lane1_wrong_pairing,copies_lane_chain,realign_traffic,realign_phase",
      "+test=replay +cases=drops,sync_errors,malformed,inverse_velocity,store_order,one_way_match,partner_below,builder_deadline,realign_backward,realign_forward",
      "+test=registers",
      "+test=tables +cases=workload,two_muons",
      "+test=reset_sweep_apb",
      "+test=reset_sweep_core",
      "+test=reset_traffic +cases=two_muons",
      "+test=reset_traffic +cases=drift_spans +seed=2",
      "+test=core_reset_orbit +cases=two_muons,single_muon_all_stations"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mtf_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
