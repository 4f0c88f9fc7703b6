source constraints/flow.sdc

# A register that the design does not have.
set_multicycle_path 2 -setup -to [get_pins u_core.u_regs.no_such_register/D]
