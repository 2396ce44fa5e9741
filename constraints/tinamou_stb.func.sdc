set period 709
set ctl_period [expr {2 * $period}]
set stream_delay 320
set control_delay 710
set port_share 0.50

# CLOCKS
create_clock -name clk -period $period [get_ports clk]
# The divided clock is made on the test-mode clock mux after the divider
# register, because the tree builder fails on a clock made at a register output.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 2 [get_pins u_clock_div.u_clock_mux/Y]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Functional mode holds the test pins low
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set control_inputs [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set other_inputs [get_ports {ctl_phase test_mode scan_en scan_in*}]
set other_outputs [get_ports {scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $control_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $other_inputs
set_load 5 $stream_outputs
set_load 5 $control_outputs
set_load 5 $other_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Streams
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $stream_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Control phase and test pins
set_input_delay {*}$outside -max [expr {$port_share * $period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# AXI4-Lite
set outside [at_mean_arrival clk_ctl]
set_input_delay {*}$outside -max $control_delay $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_delay $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# RESET
# rst_n asserts asynchronously and is released through the reset
# synchronizer, so it has no clock. Its path to the synchronizer is bounded
# to one period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# SCAN PORTS
# scan_en is held at 0 here, so a scan_in bit reaches only scan-flop SI pins
# behind a closed select and never a register's state, and scan_out carries
# no function; the shift mode times both at 10 ns. Setup is cut across the
# die, hold is kept.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
