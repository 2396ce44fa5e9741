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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Streams
set_input_delay {*}$outside -max $stream_delay $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $stream_delay $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Banks and sequencer
set_input_delay {*}$outside -max [expr {$port_share * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {$port_share * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
