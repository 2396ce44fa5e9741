# LAYERS
set top_layer M7

# VIEWS
# One bank abstract serves all four copies.
set partitions {stb_bank stb_stream}

# SCAN
set scan_ports {{scan_in[28] scan_out[28]}}
set sync_first_pattern {*_sync.first_stage*}
# The clk_ctl divider register is left out of the chains. Its output is the
# source of the divided clock, so a shift path from it cannot take hold
# buffers, and it stands early on the clk tree (see CLOCK TREE). Test mode
# bypasses it, so no test needs its state.
set scan_excluded {{u_clock_div.divider$_DFF_P_}}

# CLOCK TREE
# The crossbar's clock gate, whose 960 registers came 120 ps after the
# ungated leaves and 47 ps after the partitions' flops (see
# balance_gated_clocks)
set gated_clocks {u_xbar.u_gate.u_cell}
# Divider register and clock mux of clk_ctl, and the clk registers that
# the clk_ctl registers exchange data with
set divided_clock {{u_clock_div.divider$_DFF_P_} u_clock_div.u_clock_mux}
set divided_clock_peers {u_ctrl.*}
# Port registers stay within this distance of the clk mean, inside sign-off's
# 35.45 ps (5% of the period), with room for the routed wires
set port_skew_bound 15.0
set untimed_inputs {clk rst_n test_mode scan_en scan_in*}
# The stream unit's clock pin comes one clock buffer late (see
# delay_partition_clocks). On the routed clock that buffer takes the size
# that brings the unit's flops nearest the offset below from the top's
# mean (ps). With a BUFx12 they stood 24 ps before it (build R1a), and
# flat timing read 4.8 ps of setup and 19.5 ps of hold on m_axis_tready,
# the tightest AXI4-Stream input; a BUFx4 (19 ps before it) gave 8.9 and
# 17.7 ps. The offset splits that spare evenly, and a second lag buffer
# put the flops 4 to 8 ps after the mean, past it.
set partition_clock_lags {u_stream 1}
set partition_clock_targets {u_stream -15}
set partition_lag_masters {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# TIMING REPAIR
# Shift-mode hold is repaired too, since test mode moves the clk_ctl
# registers onto clk. Slew is repaired with a margin, because the nets
# between partitions that cross a lower bank routed with far more
# capacitance than the global route's estimate (56 fF on a 196 um net).
set shift_hold_margin 10.0
set slew_margin 30
# Nets between partitions with more slew (ps) than this at global route get
# a buffer at their driver, and one at each load over 170 um away (see
# buffer_partition_nets)
set partition_net_slew {200 170}
# The ECO repairs setup to 30 ps, since sign-off's extraction and port
# references read the top's paths up to 19 ps worse than the flow's (build
# P3: +9.0 ps in the flow, -9.9 ps at sign-off on a bank-to-stream path).
# Sign-off read the slew on the nets between partitions 25% over the
# flow's extraction (428 against 344 ps), so its slew repair aims 30% low.
set eco_setup_margin 30.0
set eco_slew_margin 30
# Final figures one corner to a session (see final_timing.tcl)
set final_corner_sessions 1
# Supply pins left bare by the floorplan's cut straps go (see final.tcl)
set drop_bare_supply_pins 1

# PLACEMENT
# Each AXI4-Stream port has its own buffer, held over the port in the two
# rows under the stream unit (see detail_place.tcl and the floorplan's port
# buffer rows). The unit's registered boundary leaves room for the buffer's
# delay on those ports.
set direct_partition_ports 0
set held_port_buffers 1
# The stream unit stands low in the margin under it, and the gap to the
# lower banks (1.92 um before) gains what it gives up: the 1,720
# stream-to-bank nets climb from M5 to M7 in that gap. With 1.92 um the
# router left 57 M7 shorts over the lower banks after the ECO's routes, with
# 4.08 um none (trials at global route and ECO).
set stream_drop 2.16
set placement_density 0.60
set partition_halo 0.54

# POWER
set strap_pitch 10.8

# ROUTING
# The top's wiring runs in channels with few cells, where little pin access
# needs tracks held back.
set layer_adjustment 0.10
# Layer values for the estimates on the global routes, resistance (kohm/um)
# and capacitance (fF/um). The platform's values read the top's clock nets
# 26% over sign-off's extraction in capacitance and 13% in resistance, and
# put the mean clock arrival 43 ps late at SS. These are sign-off's values
# per layer, fitted over the 5,508 top-level nets of its extraction of the
# final layout, with the capacitance then lowered by 7%, which brought the
# mean arrival within 1 ps of sign-off's. The estimate also prices pin
# access (41% more M2 on the clock nets than their route segments hold),
# which a fit to the routed layers cannot see.
set routed_layer_rc {
    M2 {3.079E-02 1.533E-01}
    M3 {3.220E-02 1.155E-01}
    M4 {1.845E-02 1.468E-01}
    M5 {1.941E-02 1.512E-01}
    M6 {1.212E-02 1.500E-01}
    M7 {1.259E-02 1.220E-01}
}
# Slew and setup are repaired on the platform's values all the same. The
# partition nets' buffering (partition_net_slew) and the slew margin were
# set on them, and the fitted values read those nets' slew a third lower
# (271 against 413 ps at the worst partition input): only 24 nets got their
# buffers, against 133, and the route kept 142 violations, most of them M7
# shorts over the lower banks (trial R0). Sign-off's worst slew, 304.7 ps
# against 320 ps in release 1.1, leaves no room for fewer buffers.
set platform_rc_for_slew 1

# The mouth of the east gap takes the x-tap wires of both east banks and
# is over its tracks, so the top's detailed route is bounded in time and
# its violations stand in the report.
set route_time_limit 1800
