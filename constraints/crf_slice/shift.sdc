# Slice constraints, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift on, so that every flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the register file's derate to 10%, because its Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port drivers and loads
set slice_inputs [get_ports {clk rst_n cl_req_valid cl_req_data[*] cl_rsp_credit tl_req_credit tl_atomic_credit tl_rsp_valid tl_rsp_id[*] tl_rsp_data[*] cfg_quiesce scan_en scan_in[*]}]
set slice_outputs [get_ports {cl_req_credit cl_rsp_valid cl_rsp_group[*] cl_rsp_data[*] tl_req_valid tl_req_id[*] tl_req_data[*] evt_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $slice_inputs
set_load 5 $slice_outputs

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster link
# Functional ports keep their functional budgets, which shift passes with room. The top gives its cluster pins 445 ps, and the slice stands right above them, so 45 ps more covers the top's port buffer and the short wire up to the slice edge.
set cluster_inputs [get_ports {cl_req_valid cl_req_data[*] cl_rsp_credit}]
set cluster_outputs [get_ports {cl_req_credit cl_rsp_valid cl_rsp_group[*] cl_rsp_data[*]}]
set_input_delay {*}$outside -max 490 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 490 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Top link
# Both ends of the top link are registered, so the slice and the top each take half of the 1111 ps cycle.
set top_inputs [get_ports {tl_req_credit tl_atomic_credit tl_rsp_valid tl_rsp_id[*] tl_rsp_data[*]}]
set top_outputs [get_ports {tl_req_valid tl_req_id[*] tl_req_data[*]}]
set_input_delay {*}$outside -max 555 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 555 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Reset, configuration and events
# The top drives reset and configuration from registers and registers the events, so they take the same half cycle.
set control_inputs [get_ports {rst_n cfg_quiesce}]
set control_outputs [get_ports {evt_*}]
set_input_delay {*}$outside -max 555 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 555 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan
# The chain ends reach the top's west edge through its scan wiring, so they take half of the 10000 ps shift cycle.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
