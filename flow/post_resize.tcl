# LONG NETS
# A small driver across half the die passes repair on the placement estimate, whose wire
# figures are those of the middle layers. Signal nets are buffered at MAX_WIRE_LENGTH.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SETUP REPAIR
# Global placement and repair_design leave the long nets slow: the domain resets and scan_en
# reach thousands of flops across the die. Both corners are loaded, so both are repaired.
repair_timing_helper -setup
