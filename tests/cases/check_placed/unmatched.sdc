# A false path to a register that the design does not have, which must be reported.
set_false_path -to [get_pins no_such_register/D]
