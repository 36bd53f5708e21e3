// ---------------------------------------------------------------------------
// files.f : RTL source list, leaves first and top last
// ---------------------------------------------------------------------------

rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/isolation_clamp.sv
rtl/sram_256x32.sv
rtl/lane.sv
rtl/crossbar.sv
rtl/pivot.sv
rtl/capture.sv
rtl/pilot_generator.sv
rtl/snr_estimator.sv
rtl/sequencer.sv
rtl/byte_receiver.sv
rtl/train_control.sv
rtl/trainer_registers.sv
rtl/bist_repeater.sv
rtl/memory_bist.sv
rtl/trainer.sv
rtl/register_port.sv
rtl/tap_store.sv
rtl/power_control.sv
rtl/always_on.sv
rtl/link_trainer.sv
