c2c_sync.sv
c2c_regs.sv
reset_hold_harness.sv
--top reset_hold_harness
