# Speed grade at 175 MHz: ECO 1's patched sources, with the grade's own
# files from rtl/grade_175 for the modules that it changes
build/coypu_demod_rolloff_eco1/src/rtl/revision_rolloff.sv
build/coypu_demod_rolloff_eco1/src/rtl/sync_2ff.sv
build/coypu_demod_rolloff_eco1/src/rtl/reset_sync.sv
build/coypu_demod_rolloff_eco1/src/rtl/clock_gate.sv
build/coypu_demod_rolloff_eco1/src/rtl/sram_sp_256x64.sv
build/coypu_demod_rolloff_eco1/src/rtl/sram_tp_256x32.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_pkg.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_twiddle_rom.sv
rtl/grade_175/cmul16.sv
rtl/grade_175/iq_lane.sv
rtl/grade_175/iq_correct.sv
build/coypu_demod_rolloff_eco1/src/rtl/window_mult.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_phase_counter.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_sdf_stage.sv
rtl/grade_175/fft_twiddle8.sv
rtl/grade_175/fft_cmul.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_lane128.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft_exchange.sv
build/coypu_demod_rolloff_eco1/src/rtl/fft512.sv
build/coypu_demod_rolloff_eco1/src/rtl/fold_unwrap.sv
build/coypu_demod_rolloff_eco1/src/rtl/phase_correct.sv
build/coypu_demod_rolloff_eco1/src/rtl/rolloff_delay.sv
rtl/grade_175/rolloff.sv
build/coypu_demod_rolloff_eco1/src/rtl/stream_framer.sv
build/coypu_demod_rolloff_eco1/src/rtl/aline_tracker.sv
rtl/grade_175/reg_bridge.sv
rtl/grade_175/reg_file.sv
build/coypu_demod_rolloff_eco1/src/rtl/coypu_demod.sv
