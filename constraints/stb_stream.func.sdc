set period 709
set port_share 0.70
set stream_delay 340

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
# Functional mode holds the test pins low
set_case_analysis 0 [get_ports test_mode]
# Functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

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
# commit ee84883 (runs/rebudget.rst), except the AXI4-Stream outputs'
# minimum of -30 ps, set by hand afterwards: the top's tree clocks the
# stream unit early to cover its own insertion, and that lead shrinks by up
# to 32 ps once the top's clock wires are routed, so the top padded those
# outputs for hold with 250 ps of delay cells and missed setup by 38 ps.
# Kept inside the unit, the margin costs a few small cells. The same
# outputs' maximum of 365 ps is set by hand too: once the top's gated
# crossbar registers were balanced against the partitions' flops, its
# global route left these outputs 30 ps short where the unit alone was
# 10 ps short, since the top's port reference and the unit's clock pin
# share only the top's first levels (5% derate on 600 ps of tree, with no
# credit at a port reference); 25 ps more inside the unit covers that.
# The AXI4-Stream inputs' minimum of -40 ps is set by hand as well: with
# the ports wired straight to the unit's pins, the top read hold on them
# at -30.6 ps (slow) and -18.5 ps (fast) after routing, and its own hold
# buffers did not fit in the strip under the unit; the unit keeps 40 ps of
# hold margin on those inputs inside instead.
# Flat timing's worst figure over every copy, plus 35 ps for -max and less 10 ps for -min.
# Ports that flat timing leaves untimed keep their first budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
set_input_delay {*}$outside -max 320 [get_ports {cfg_depth*}]
set_input_delay {*}$outside -min 38 [get_ports {cfg_depth*}]
set_input_delay {*}$outside -max 326 [get_ports {cfg_field_exp*}]
set_input_delay {*}$outside -min 19 [get_ports {cfg_field_exp*}]
set_input_delay {*}$outside -max 300 [get_ports {cfg_tiles*}]
set_input_delay {*}$outside -min 26 [get_ports {cfg_tiles*}]
set_input_delay {*}$outside -max 361 [get_ports {hard_rst_n}]
set_input_delay {*}$outside -min 95 [get_ports {hard_rst_n}]
set_input_delay {*}$outside -max 340 [get_ports {m_axis_tready}]
set_input_delay {*}$outside -min -40 [get_ports {m_axis_tready}]
set_input_delay {*}$outside -max 217 [get_ports {res0_data*}]
set_input_delay {*}$outside -min -11 [get_ports {res0_data*}]
set_input_delay {*}$outside -max 190 [get_ports {res0_valid}]
set_input_delay {*}$outside -min 3 [get_ports {res0_valid}]
set_input_delay {*}$outside -max 214 [get_ports {res1_data*}]
set_input_delay {*}$outside -min 4 [get_ports {res1_data*}]
set_input_delay {*}$outside -max 496.3 [get_ports {res1_valid}]
set_input_delay {*}$outside -min 18 [get_ports {res1_valid}]
set_input_delay {*}$outside -max 226 [get_ports {res2_data*}]
set_input_delay {*}$outside -min -9 [get_ports {res2_data*}]
set_input_delay {*}$outside -max 496.3 [get_ports {res2_valid}]
set_input_delay {*}$outside -min 4 [get_ports {res2_valid}]
set_input_delay {*}$outside -max 213 [get_ports {res3_data*}]
set_input_delay {*}$outside -min 3 [get_ports {res3_data*}]
set_input_delay {*}$outside -max 496.3 [get_ports {res3_valid}]
set_input_delay {*}$outside -min 17 [get_ports {res3_valid}]
set_input_delay {*}$outside -max 364 [get_ports {rst_n}]
set_input_delay {*}$outside -min 88 [get_ports {rst_n}]
set_input_delay {*}$outside -max 340 [get_ports {s_axis_tdata*}]
set_input_delay {*}$outside -min -40 [get_ports {s_axis_tdata*}]
set_input_delay {*}$outside -max 340 [get_ports {s_axis_tlast}]
set_input_delay {*}$outside -min -40 [get_ports {s_axis_tlast}]
set_input_delay {*}$outside -max 340 [get_ports {s_axis_tvalid}]
set_input_delay {*}$outside -min -40 [get_ports {s_axis_tvalid}]
set_input_delay {*}$outside -max 496.3 [get_ports {scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en}]
set_input_delay {*}$outside -max 496.3 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 194 [get_ports {scan_in*}]
set_input_delay {*}$outside -max 244 [get_ports {seq_issue}]
set_input_delay {*}$outside -min 41 [get_ports {seq_issue}]
set_input_delay {*}$outside -max 240 [get_ports {seq_phase}]
set_input_delay {*}$outside -min 36 [get_ports {seq_phase}]
set_input_delay {*}$outside -max 346 [get_ports {seq_quiesce}]
set_input_delay {*}$outside -min 83 [get_ports {seq_quiesce}]
set_input_delay {*}$outside -max 234 [get_ports {seq_run}]
set_input_delay {*}$outside -min 33 [get_ports {seq_run}]
set_input_delay {*}$outside -max 229 [get_ports {seq_start}]
set_input_delay {*}$outside -min 37 [get_ports {seq_start}]
set_input_delay {*}$outside -max 496.3 [get_ports {test_mode}]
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
set_output_delay {*}$outside -max 365 [get_ports {m_axis_tdata*}]
set_output_delay {*}$outside -min -30 [get_ports {m_axis_tdata*}]
set_output_delay {*}$outside -max 365 [get_ports {m_axis_tlast}]
set_output_delay {*}$outside -min -30 [get_ports {m_axis_tlast}]
set_output_delay {*}$outside -max 365 [get_ports {m_axis_tvalid}]
set_output_delay {*}$outside -min -30 [get_ports {m_axis_tvalid}]
set_output_delay {*}$outside -max 365 [get_ports {s_axis_tready}]
set_output_delay {*}$outside -min -30 [get_ports {s_axis_tready}]
set_output_delay {*}$outside -max 496.3 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 219 [get_ports {scan_out*}]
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
