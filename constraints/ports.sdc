source /opt/signoff/sdc.tcl

# INGRESS
set core [at_mean_arrival $core_clock]
set ingress_inputs [get_ports {in_valid in_sop in_eop in_empty* in_error in_data* in_ts*}]
set_input_delay {*}$core -max 450 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 450 [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit]

# PASS-THROUGH BUS
set_input_delay {*}$core -max 400 [get_ports bus_in_*]
set_input_delay {*}$core -min 0 [get_ports bus_in_*]
set_output_delay {*}$core -max 400 [get_ports bus_out_*]
set_output_delay {*}$core -min 0 [get_ports bus_out_*]

# OUTPUTS
set egress [at_mean_arrival $egress_clock]
set egress_outputs [get_ports {out*_valid out*_data* out*_last out*_bytes* out*_error out*_marker}]
set_output_delay {*}$egress -max 420 $egress_outputs
set_output_delay {*}$egress -min 0 $egress_outputs
set_input_delay {*}$egress -max 420 [get_ports out*_credit]
set_input_delay {*}$egress -min 0 [get_ports out*_credit]

# AHB-LITE
set register [at_mean_arrival $register_clock]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$register -max 2000 $ahb_inputs
set_input_delay {*}$register -min 0 $ahb_inputs
set_output_delay {*}$register -max 2000 $ahb_outputs
set_output_delay {*}$register -min 0 $ahb_outputs
