rtl/revision_rolloff.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_sp_256x64.sv
rtl/sram_tp_256x32.sv
rtl/fft_pkg.sv
rtl/fft_twiddle_rom.sv
rtl/cmul16.sv
rtl/iq_lane.sv
rtl/iq_correct.sv
rtl/window_mult.sv
rtl/fft_phase_counter.sv
rtl/fft_sdf_stage.sv
rtl/fft_twiddle8.sv
rtl/fft_cmul.sv
rtl/fft_lane128.sv
rtl/fft_exchange.sv
rtl/fft512.sv
rtl/fold_unwrap.sv
rtl/phase_correct.sv
rtl/rolloff_delay.sv
rtl/rolloff.sv
rtl/stream_framer.sv
rtl/aline_tracker.sv
rtl/reg_bridge.sv
rtl/reg_file.sv
rtl/coypu_demod.sv
