set period 10000
set port_share 0.50

# CLOCK
# Test mode bypasses the divider, so the control registers shift on clk too
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode holds test mode on
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan enable on
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set inputs [get_ports {ctl_phase s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready test_mode scan_en scan_in*}]
set outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$port_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs

# RESET
# rst_n asserts asynchronously and is released through the reset
# synchronizer, so it has no clock. Its path to the synchronizer is bounded
# to one functional period and has no hold check.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
