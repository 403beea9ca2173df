# Top constraints, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off, so that every flop captures its functional data
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the register file's derate to 10%, because its Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port drivers and loads
set top_inputs [all_inputs]
set top_outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $top_inputs
set_load 5 $top_outputs

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Cluster links
set cluster_inputs [get_ports {cl?_req_valid cl?_req_data[*] cl?_rsp_credit}]
set cluster_outputs [get_ports {cl?_req_credit cl?_rsp_valid cl?_rsp_group[*] cl?_rsp_data[*]}]
set_input_delay {*}$outside -max 445 $cluster_inputs
set_input_delay {*}$outside -min 0 $cluster_inputs
set_output_delay {*}$outside -max 445 $cluster_outputs
set_output_delay {*}$outside -min 0 $cluster_outputs

# Coprocessor ports
set coprocessor_inputs [get_ports {cp?_req_credit cp?_rsp_valid cp?_rsp_tag[*] cp?_rsp_data[*]}]
set coprocessor_outputs [get_ports {cp?_req_valid cp?_req_tag[*] cp?_req_data[*] cp?_rsp_credit}]
set_input_delay {*}$outside -max 610 $coprocessor_inputs
set_input_delay {*}$outside -min 0 $coprocessor_inputs
set_output_delay {*}$outside -max 610 $coprocessor_outputs
set_output_delay {*}$outside -min 0 $coprocessor_outputs

# AHB-Lite slave and reset
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_n}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 555 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 555 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Scan
# The tester holds the chain ends steady while scan_en is 0, so in this mode they get a tenth of the cycle. That keeps them timed without charging the long wires from the west edge to the far slices against the functional cycle.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 111 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 111 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
