rtl/clock_monitor.sv
rtl/reset_control.sv
rtl/record_fifo.sv
rtl/clock_gate.sv
rtl/host_output.sv
rtl/host_path.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_bypass.sv
rtl/sram_2p_256x32.sv
tests/record_path/adc_capture_model.sv
tests/record_path/record_path_tb.sv
