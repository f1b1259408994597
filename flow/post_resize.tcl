# SETUP REPAIR
# Global placement and repair_design leave the long nets slow: the domain resets and scan_en
# reach thousands of flops across the die. Both corners are loaded, so both are repaired.
repair_timing_helper -setup
