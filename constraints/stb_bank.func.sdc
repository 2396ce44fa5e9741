set period 709
set port_share 0.70

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their instances take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# TEST PINS
# Functional mode holds the test pins low
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set inputs [get_ports {rst_n test_mode scan_en scan_in* seq_* cw_* xi_* cfg_*}]
set outputs [get_ports {scan_out* res_* xo_* sts_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
if {![info exists ::env(VIEW_SDC)]} {
    # Views are written without the clock driver, which would count into every arc
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
# Outputs to the stream unit and the control block run up to about 300 um
# of top wire on M7 (0.15 fF/um). The x-tap outputs end at the hub.
set_load 45 [get_ports {scan_out* res_* sts_*}]
set_load 12 [get_ports xo_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$port_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
