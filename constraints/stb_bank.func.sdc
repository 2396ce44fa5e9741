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
# The upper banks' results cross a lower bank on about 196 um of M7 to the
# stream unit, whose own resistance (2.6 to 3.1 kohm) and capacitance
# (47 fF) the lumped load above leaves out. Sign-off of build O1b read up to
# 349 ps of slew at the far end, against 320 ps, behind the BUFx3 drivers
# that a 320 ps limit at the pin allows. With 120 ps at the pin the driver's
# share of the far end's slew falls by half (runs/slew.rst, round O). One
# bank serves all four places, so every copy's results take it.
set_max_transition 120 [get_ports res_data*]

# PORT BUDGETS
# Written by scripts/apply_budgets.py from the flat timing of the layout at
# commit ee84883 (runs/rebudget.rst).
# Flat timing's worst figure over every copy, plus 35 ps for -max and less 10 ps for -min.
# Ports that flat timing leaves untimed keep their first budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set_input_delay {*}$outside -max 269 [get_ports {cfg_address*}]
set_input_delay {*}$outside -min 14 [get_ports {cfg_address*}]
set_input_delay {*}$outside -max 496.3 [get_ports {cfg_bank*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_bank*}]
set_input_delay {*}$outside -max 331 [get_ports {cfg_data*}]
set_input_delay {*}$outside -min 6 [get_ports {cfg_data*}]
set_input_delay {*}$outside -max 226 [get_ports {cfg_write}]
set_input_delay {*}$outside -min 27 [get_ports {cfg_write}]
set_input_delay {*}$outside -max 282 [get_ports {cw_data*}]
set_input_delay {*}$outside -min 16 [get_ports {cw_data*}]
set_input_delay {*}$outside -max 249 [get_ports {cw_valid}]
set_input_delay {*}$outside -min 38 [get_ports {cw_valid}]
set_input_delay {*}$outside -max 400 [get_ports {rst_n}]
set_input_delay {*}$outside -min 59 [get_ports {rst_n}]
set_input_delay {*}$outside -max 496.3 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en}]
set_input_delay {*}$outside -max 496.3 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 32 [get_ports {scan_in*}]
set_input_delay {*}$outside -max 171 [get_ports {seq_issue}]
set_input_delay {*}$outside -min -1 [get_ports {seq_issue}]
set_input_delay {*}$outside -max 150 [get_ports {seq_phase}]
set_input_delay {*}$outside -min 0 [get_ports {seq_phase}]
set_input_delay {*}$outside -max 152 [get_ports {seq_run}]
set_input_delay {*}$outside -min 0 [get_ports {seq_run}]
set_input_delay {*}$outside -max 155 [get_ports {seq_start}]
set_input_delay {*}$outside -min 0 [get_ports {seq_start}]
set_input_delay {*}$outside -max 496.3 [get_ports {test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode}]
set_input_delay {*}$outside -max 244 [get_ports {xi_data*}]
set_input_delay {*}$outside -min -5 [get_ports {xi_data*}]

# Outputs
set_output_delay {*}$outside -max 262 [get_ports {res_data*}]
set_output_delay {*}$outside -min 19 [get_ports {res_data*}]
set_output_delay {*}$outside -max 199 [get_ports {res_valid}]
set_output_delay {*}$outside -min 48 [get_ports {res_valid}]
set_output_delay {*}$outside -max 496.3 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 72 [get_ports {scan_out*}]
set_output_delay {*}$outside -max 512 [get_ports {sts_saturated}]
set_output_delay {*}$outside -min 105 [get_ports {sts_saturated}]
set_output_delay {*}$outside -max 421 [get_ports {xo_data*}]
set_output_delay {*}$outside -min 46 [get_ports {xo_data*}]
