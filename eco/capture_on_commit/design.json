{
  "top": "trona_dpd",
  "files": [
    "build/eco/capture_on_commit/rtl/dpd_pkg.sv",
    "build/eco/capture_on_commit/rtl/dpd_apb_slave.sv",
    "build/eco/capture_on_commit/rtl/dpd_capture.sv",
    "build/eco/capture_on_commit/rtl/dpd_capture_ram.sv",
    "build/eco/capture_on_commit/rtl/dpd_clock_gate.sv",
    "build/eco/capture_on_commit/rtl/dpd_commit.sv",
    "build/eco/capture_on_commit/rtl/dpd_core_regs.sv",
    "build/eco/capture_on_commit/rtl/dpd_input_stage.sv",
    "build/eco/capture_on_commit/rtl/dpd_mbist_ctrl.sv",
    "build/eco/capture_on_commit/rtl/dpd_mbist_march.sv",
    "build/eco/capture_on_commit/rtl/dpd_output_stage.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_adder.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_bist_compare.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_booth_encode.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_booth_rows.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_complex_multiply.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_csa_tree.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_gain_sum.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_half_select.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_macro_inputs.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_observe.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_parity.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_round.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_saturate.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_tap_sum.sv",
    "build/eco/capture_on_commit/rtl/dpd_phase_window.sv",
    "build/eco/capture_on_commit/rtl/dpd_reset_sync.sv",
    "build/eco/capture_on_commit/rtl/dpd_staging_ram.sv",
    "build/eco/capture_on_commit/rtl/dpd_sync.sv",
    "build/eco/capture_on_commit/rtl/dpd_table_ram.sv",
    "build/eco/capture_on_commit/rtl/dpd_tap_network.sv",
    "build/eco/capture_on_commit/rtl/trona_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "trona_dpd_tb",
    "files": [
      "build/eco/capture_on_commit/tb/dpd_tb_model.sv",
      "build/eco/capture_on_commit/tb/trona_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_vectors/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=commit +seed=2",
      "+test=commit +seed=10",
      "+test=capture +seed=3",
      "+test=apb +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=mbist +seed=7",
      "+test=mbist_fault +seed=8 +mbist_fault=u_phase2.u_tap1_gain",
      "+test=mbist_fault +seed=11 +mbist_fault=u_capture1",
      "+test=mbist_abort +seed=9",
      "+test=capture_commit +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "dpd_phase",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trona_dpd/config.mk",
    "sdc": [
      "constraints/trona_dpd/func.sdc"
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
