--top discard_harness
--blackboxed-module c2c_sram_512x32
--blackboxed-module c2c_sram_512x64
--blackboxed-module c2c_clock_gate
c2c_sync.sv
c2c_clock_gate.sv
c2c_sram_512x32.sv
c2c_sram_512x64.sv
c2c_config_slice.sv
c2c_linebuf.sv
c2c_regs.sv
kit_stubs.sv
discard_harness.sv
