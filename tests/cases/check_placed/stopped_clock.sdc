# Cuts the egress clock at OCC B's output, so every egress register loses its clock.
set_disable_timing [get_cells u_occ_b.u_clk_or]
