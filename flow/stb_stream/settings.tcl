# LAYERS
set top_layer M5

# VIEWS
set partitions {}

# SCAN
set scan_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
set sync_first_pattern {*_sync.first_stage*}

# PINS
# The top reaches the north pins from M6, and the M5 enclosure of that via
# stands 27 nm past the cut. A control pin of 0.192 um holds a whole via on
# at least one M6 track (0.080 um pitch). The word pins keep their size,
# centred on the edge.
set north_pin_length 0.192
set word_pin_width 0.024
set word_pin_length 0.084

# PLACEMENT
# With a target density of 0.75 the placer packed the unit's west third
# (x 100 to 160 um) to where the global route left 2,000 congested edges
# there and the detailed route 38 violations at the strap stacks; 0.70
# spreads it.
set placement_density 0.70
set max_wire_length 80                ;# um, input flops stand up to 125 um from their pins

# POWER
set strap_pitch 5.4

# CLOCK TREE AND HOLD
# Ends that meet the hold margin get no padding. By default the repair also
# pads those to keep slack in hand: in build P11, 3,133 of the unit's 3,995
# register-to-register hold cells sat on paths whose hold slack exceeded the
# margin by more than the cell's own delay (runs/hold_sources.rst).
set hold_missed_only 1

# ROUTED WIRES
# Layer values for the estimates on the global routes, fitted to sign-off's
# extraction of the top (see flow/tinamou_stb/settings.tcl). With the
# platform's values the unit's mean clock arrival read 22.6 ps later than
# sign-off's extraction at SS (388.4 against 365.8 ps, build P11), and the
# global route's hold repair paid for the difference; with these it read
# 365.8 ps.
set routed_layer_rc {
    M2 {3.079E-02 1.533E-01}
    M3 {3.220E-02 1.155E-01}
    M4 {1.845E-02 1.468E-01}
    M5 {1.941E-02 1.512E-01}
}

# ECO
# Sign-off read the m_axis_tready select tree 6.4 ps worse than the flow
# (-2.8 against +3.6 ps at the slow corner), so the ECO repairs setup to
# 10 ps in the flow's reading.
set eco_setup_margin 10.0

# PORT BUFFERS
# The cell words to the upper banks (cw2, cw3) cross a lower bank on about
# 196 um of M7, whose own resistance (2.6 to 3.1 kohm) and capacitance
# (47 fF) the lumped port load leaves out. Sign-off of build O1b read up to
# 349 ps of slew at their far ends, against 320 ps, behind the BUFx3 port
# buffers that a 320 ps limit at the pin allows. Their buffers are BUFx12f
# from placement on, a quarter of the BUFx3's drive resistance
# (runs/slew.rst, round P). Sized by a 120 ps limit in the SDC (P1), the
# unit's route kept 12 violations; swapped by the ECO (P3, P6), they moved
# up to 5,245 cells.
set port_buffer_masters {{cw2_data* cw3_data*} BUFx12f_ASAP7_75t_L}

# PORT REGISTERS
# The AXI4-Stream registers stand over their pins on the south edge, in
# rows 6 to 29 (see port_registers.tcl); the port buffers and the input
# hold cells keep the rows below. With the band from row 4, the routes of
# builds P1 and P8 kept violations, among them shorts and spacing faults in
# rows 4 to 6.
set held_port_registers {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}
set held_register_rows {6 24}
