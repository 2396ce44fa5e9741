set period 10000
set port_share 0.70
set stream_delay 7000

# CLOCK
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
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set inputs [get_ports {rst_n hard_rst_n test_mode scan_en scan_in* res* seq_run seq_phase seq_issue seq_start seq_quiesce cfg_*}]
set outputs [get_ports {scan_out* cw* seq_slots_ready seq_room sts_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
if {![info exists ::env(VIEW_SDC)]} {
    # Views are written without the clock driver, which would count into every arc
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 $stream_outputs
# Cell words run up to about 300 um of top wire on M7 (0.15 fF/um) to the
# banks, and the rest as far to the control block and sequencer.
set_load 45 $outputs

# PORT BUDGETS
# Written by scripts/apply_budgets.py from the flat timing of the layout at
# commit ee84883 (runs/rebudget.rst). The minimums of cfg_*, hard_rst_n,
# res0_*, res2_*, seq_issue, seq_phase and seq_run follow the flat timing
# of build P11 by the same rule, as in the functional mode, whose repair
# also serves this mode.
# Flat timing's worst figure over every copy, plus 35 ps for -max and less 10 ps for -min.
# Ports that flat timing leaves untimed keep their first budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set_input_delay {*}$outside -max 320 [get_ports {cfg_depth*}]
set_input_delay {*}$outside -min 51 [get_ports {cfg_depth*}]
set_input_delay {*}$outside -max 326 [get_ports {cfg_field_exp*}]
set_input_delay {*}$outside -min 44 [get_ports {cfg_field_exp*}]
set_input_delay {*}$outside -max 300 [get_ports {cfg_tiles*}]
set_input_delay {*}$outside -min 59 [get_ports {cfg_tiles*}]
set_input_delay {*}$outside -max 361 [get_ports {hard_rst_n}]
set_input_delay {*}$outside -min 107 [get_ports {hard_rst_n}]
set_input_delay {*}$outside -max 7000 [get_ports {m_axis_tready}]
set_input_delay {*}$outside -min 0 [get_ports {m_axis_tready}]
set_input_delay {*}$outside -max 217 [get_ports {res0_data*}]
set_input_delay {*}$outside -min 11 [get_ports {res0_data*}]
set_input_delay {*}$outside -max 190 [get_ports {res0_valid}]
set_input_delay {*}$outside -min 15 [get_ports {res0_valid}]
set_input_delay {*}$outside -max 214 [get_ports {res1_data*}]
set_input_delay {*}$outside -min 4 [get_ports {res1_data*}]
set_input_delay {*}$outside -max 7000 [get_ports {res1_valid}]
set_input_delay {*}$outside -min 18 [get_ports {res1_valid}]
set_input_delay {*}$outside -max 226 [get_ports {res2_data*}]
set_input_delay {*}$outside -min 13 [get_ports {res2_data*}]
set_input_delay {*}$outside -max 7000 [get_ports {res2_valid}]
set_input_delay {*}$outside -min 17 [get_ports {res2_valid}]
set_input_delay {*}$outside -max 213 [get_ports {res3_data*}]
set_input_delay {*}$outside -min 3 [get_ports {res3_data*}]
set_input_delay {*}$outside -max 7000 [get_ports {res3_valid}]
set_input_delay {*}$outside -min 17 [get_ports {res3_valid}]
set_input_delay {*}$outside -max 364 [get_ports {rst_n}]
set_input_delay {*}$outside -min 88 [get_ports {rst_n}]
set_input_delay {*}$outside -max 7000 [get_ports {s_axis_tdata*}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tdata*}]
set_input_delay {*}$outside -max 7000 [get_ports {s_axis_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tlast}]
set_input_delay {*}$outside -max 7000 [get_ports {s_axis_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {s_axis_tvalid}]
set_input_delay {*}$outside -max 7000 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en}]
set_input_delay {*}$outside -max 5706 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 194 [get_ports {scan_in*}]
set_input_delay {*}$outside -max 244 [get_ports {seq_issue}]
set_input_delay {*}$outside -min 65 [get_ports {seq_issue}]
set_input_delay {*}$outside -max 240 [get_ports {seq_phase}]
set_input_delay {*}$outside -min 68 [get_ports {seq_phase}]
set_input_delay {*}$outside -max 346 [get_ports {seq_quiesce}]
set_input_delay {*}$outside -min 83 [get_ports {seq_quiesce}]
set_input_delay {*}$outside -max 234 [get_ports {seq_run}]
set_input_delay {*}$outside -min 66 [get_ports {seq_run}]
set_input_delay {*}$outside -max 229 [get_ports {seq_start}]
set_input_delay {*}$outside -min 37 [get_ports {seq_start}]
set_input_delay {*}$outside -max 7000 [get_ports {test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode}]

# Outputs
set_output_delay {*}$outside -max 304 [get_ports {cw0_data*}]
set_output_delay {*}$outside -min 66 [get_ports {cw0_data*}]
set_output_delay {*}$outside -max 251 [get_ports {cw0_valid}]
set_output_delay {*}$outside -min 81 [get_ports {cw0_valid}]
set_output_delay {*}$outside -max 287 [get_ports {cw1_data*}]
set_output_delay {*}$outside -min 49 [get_ports {cw1_data*}]
set_output_delay {*}$outside -max 235 [get_ports {cw1_valid}]
set_output_delay {*}$outside -min 64 [get_ports {cw1_valid}]
set_output_delay {*}$outside -max 326 [get_ports {cw2_data*}]
set_output_delay {*}$outside -min 78 [get_ports {cw2_data*}]
set_output_delay {*}$outside -max 269 [get_ports {cw2_valid}]
set_output_delay {*}$outside -min 95 [get_ports {cw2_valid}]
set_output_delay {*}$outside -max 286 [get_ports {cw3_data*}]
set_output_delay {*}$outside -min 53 [get_ports {cw3_data*}]
set_output_delay {*}$outside -max 250 [get_ports {cw3_valid}]
set_output_delay {*}$outside -min 75 [get_ports {cw3_valid}]
set_output_delay {*}$outside -max 7000 [get_ports {m_axis_tdata*}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tdata*}]
set_output_delay {*}$outside -max 7000 [get_ports {m_axis_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tlast}]
set_output_delay {*}$outside -max 7000 [get_ports {m_axis_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_tvalid}]
set_output_delay {*}$outside -max 7000 [get_ports {s_axis_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s_axis_tready}]
set_output_delay {*}$outside -max 5605 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 218 [get_ports {scan_out*}]
set_output_delay {*}$outside -max 337 [get_ports {seq_room}]
set_output_delay {*}$outside -min 101 [get_ports {seq_room}]
set_output_delay {*}$outside -max 363 [get_ports {seq_slots_ready}]
set_output_delay {*}$outside -min 107 [get_ports {seq_slots_ready}]
set_output_delay {*}$outside -max 345 [get_ports {sts_done}]
set_output_delay {*}$outside -min 101 [get_ports {sts_done}]
set_output_delay {*}$outside -max 334 [get_ports {sts_framing_error}]
set_output_delay {*}$outside -min 95 [get_ports {sts_framing_error}]
set_output_delay {*}$outside -max 390 [get_ports {sts_input_saturated}]
set_output_delay {*}$outside -min 120 [get_ports {sts_input_saturated}]
set_output_delay {*}$outside -max 411 [get_ports {sts_quiet}]
set_output_delay {*}$outside -min 121 [get_ports {sts_quiet}]
