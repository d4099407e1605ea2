# Functional constraints with one query that matches nothing

source constraints/cma_top.func.sdc

# Names a register that the design lacks, so the global placement check must fail
set_max_delay 5.0 -to [get_pins u_no_such_register/D]
