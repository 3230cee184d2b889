{
 "top": "coypu_demod",
 "files": [
  "rtl/revision_base.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_sp_256x64.sv",
  "rtl/sram_tp_256x32.sv",
  "rtl/fft_pkg.sv",
  "rtl/fft_twiddle_rom.sv",
  "rtl/cmul16.sv",
  "rtl/iq_lane.sv",
  "rtl/iq_correct.sv",
  "rtl/window_mult.sv",
  "rtl/fft_phase_counter.sv",
  "rtl/fft_sdf_stage.sv",
  "rtl/fft_twiddle8.sv",
  "rtl/fft_cmul.sv",
  "rtl/fft_lane128.sv",
  "rtl/fft_exchange.sv",
  "rtl/fft512.sv",
  "rtl/fold_unwrap.sv",
  "rtl/phase_correct.sv",
  "rtl/rolloff_delay.sv",
  "rtl/stream_framer.sv",
  "rtl/aline_tracker.sv",
  "rtl/reg_bridge.sv",
  "rtl/reg_file.sv",
  "rtl/coypu_demod.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "reg_clk",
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
   "port": "reg_rst_n",
   "active": "low"
  }
 ],
 "bench": {
  "top": "coypu_demod_tb",
  "files": [
   "tb/coypu_tb_pkg.sv",
   "tb/register_host.sv",
   "tb/stream_source.sv",
   "tb/output_checker.sv",
   "tb/coypu_demod_tb.sv"
  ],
  "inc": [
   "."
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 5,
  "plusargs": [
   "+test=workload",
   "+test=calibration",
   "+test=gaps +part=1",
   "+test=gaps +part=2",
   "+test=holes",
   "+test=settings",
   "+test=fold",
   "+test=tables",
   "+test=resets",
   "+test=regs",
   "+test=enable",
   "+test=limits"
  ],
  "defines": [],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/coypu_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/coypu_demod_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_aline",
  "claimed": 128
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
