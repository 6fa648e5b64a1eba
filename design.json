{
  "top": "trona_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_apb_slave.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_capture_ram.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_commit.sv",
    "rtl/dpd_core_regs.sv",
    "rtl/dpd_input_stage.sv",
    "rtl/dpd_mbist_ctrl.sv",
    "rtl/dpd_mbist_march.sv",
    "rtl/dpd_output_stage.sv",
    "rtl/dpd_phase.sv",
    "rtl/dpd_phase_adder.sv",
    "rtl/dpd_phase_bist_compare.sv",
    "rtl/dpd_phase_booth_encode.sv",
    "rtl/dpd_phase_booth_rows.sv",
    "rtl/dpd_phase_complex_multiply.sv",
    "rtl/dpd_phase_csa_tree.sv",
    "rtl/dpd_phase_gain_sum.sv",
    "rtl/dpd_phase_half_select.sv",
    "rtl/dpd_phase_macro_inputs.sv",
    "rtl/dpd_phase_observe.sv",
    "rtl/dpd_phase_parity.sv",
    "rtl/dpd_phase_round.sv",
    "rtl/dpd_phase_saturate.sv",
    "rtl/dpd_phase_tap_sum.sv",
    "rtl/dpd_phase_window.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_staging_ram.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_table_ram.sv",
    "rtl/dpd_tap_network.sv",
    "rtl/trona_dpd.sv"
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
      "tb/dpd_tb_model.sv",
      "tb/trona_dpd_tb.sv"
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
      "+test=mbist_fault +seed=8 +mbist_fault=u_tap1_gain",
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