include = "signoff/stb_stream.limits.toml"
design = "designs/stb_stream.json"

[files]
synth = "build/synth/stb_stream/stb_stream.v"
def = "build/layout/stb_stream/final.def"
gds = "build/layout/stb_stream/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stb_stream.func.sdc", "constraints/scan_lockup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_stream.shift.sdc"]

# FLAT BUDGETS, written by scripts/apply_budgets.py from scripts/rebudget.py.
# The minimums of cfg_*, hard_rst_n, res0_*, res2_*, seq_issue, seq_phase and
# seq_run follow the flat timing of build P11 by the same rule, written in by
# hand as in the SDC.
[[timing.port]]
name = ["cfg_depth*"]
modes = ["func"]
input_ns = [0.051, 0.320]

[[timing.port]]
name = ["cfg_field_exp*"]
modes = ["func"]
input_ns = [0.044, 0.326]

[[timing.port]]
name = ["cfg_tiles*"]
modes = ["func"]
input_ns = [0.059, 0.300]

[[timing.port]]
name = ["hard_rst_n"]
modes = ["func"]
input_ns = [0.107, 0.361]

[[timing.port]]
name = ["res0_data*"]
modes = ["func"]
input_ns = [0.011, 0.217]

[[timing.port]]
name = ["res0_valid"]
modes = ["func"]
input_ns = [0.015, 0.190]

[[timing.port]]
name = ["res1_data*"]
modes = ["func"]
input_ns = [0.004, 0.214]

[[timing.port]]
name = ["res1_valid"]
modes = ["func"]
input_ns = [0.018, 0.496]

[[timing.port]]
name = ["res2_data*"]
modes = ["func"]
input_ns = [0.013, 0.226]

[[timing.port]]
name = ["res2_valid"]
modes = ["func"]
input_ns = [0.017, 0.496]

[[timing.port]]
name = ["res3_data*"]
modes = ["func"]
input_ns = [0.003, 0.213]

[[timing.port]]
name = ["res3_valid"]
modes = ["func"]
input_ns = [0.017, 0.496]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.088, 0.364]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.194, 0.496]

[[timing.port]]
name = ["seq_issue"]
modes = ["func"]
input_ns = [0.065, 0.244]

[[timing.port]]
name = ["seq_phase"]
modes = ["func"]
input_ns = [0.068, 0.240]

[[timing.port]]
name = ["seq_quiesce"]
modes = ["func"]
input_ns = [0.083, 0.346]

[[timing.port]]
name = ["seq_run"]
modes = ["func"]
input_ns = [0.066, 0.234]

[[timing.port]]
name = ["seq_start"]
modes = ["func"]
input_ns = [0.037, 0.229]

[[timing.port]]
name = ["cw0_data*"]
modes = ["func"]
output_ns = [0.066, 0.304]

[[timing.port]]
name = ["cw0_valid"]
modes = ["func"]
output_ns = [0.081, 0.251]

[[timing.port]]
name = ["cw1_data*"]
modes = ["func"]
output_ns = [0.049, 0.287]

[[timing.port]]
name = ["cw1_valid"]
modes = ["func"]
output_ns = [0.064, 0.235]

[[timing.port]]
name = ["cw2_data*"]
modes = ["func"]
output_ns = [0.078, 0.326]

[[timing.port]]
name = ["cw2_valid"]
modes = ["func"]
output_ns = [0.095, 0.269]

[[timing.port]]
name = ["cw3_data*"]
modes = ["func"]
output_ns = [0.053, 0.286]

[[timing.port]]
name = ["cw3_valid"]
modes = ["func"]
output_ns = [0.075, 0.250]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.219, 0.496]

[[timing.port]]
name = ["seq_room"]
modes = ["func"]
output_ns = [0.101, 0.337]

[[timing.port]]
name = ["seq_slots_ready"]
modes = ["func"]
output_ns = [0.107, 0.363]

[[timing.port]]
name = ["sts_done"]
modes = ["func"]
output_ns = [0.101, 0.345]

[[timing.port]]
name = ["sts_framing_error"]
modes = ["func"]
output_ns = [0.095, 0.334]

[[timing.port]]
name = ["sts_input_saturated"]
modes = ["func"]
output_ns = [0.120, 0.390]

[[timing.port]]
name = ["sts_quiet"]
modes = ["func"]
output_ns = [0.121, 0.411]

[[timing.port]]
name = ["cfg_depth*"]
modes = ["shift"]
input_ns = [0.051, 0.320]

[[timing.port]]
name = ["cfg_field_exp*"]
modes = ["shift"]
input_ns = [0.044, 0.326]

[[timing.port]]
name = ["cfg_tiles*"]
modes = ["shift"]
input_ns = [0.059, 0.300]

[[timing.port]]
name = ["hard_rst_n"]
modes = ["shift"]
input_ns = [0.107, 0.361]

[[timing.port]]
name = ["res0_data*"]
modes = ["shift"]
input_ns = [0.011, 0.217]

[[timing.port]]
name = ["res0_valid"]
modes = ["shift"]
input_ns = [0.015, 0.190]

[[timing.port]]
name = ["res1_data*"]
modes = ["shift"]
input_ns = [0.004, 0.214]

[[timing.port]]
name = ["res1_valid"]
modes = ["shift"]
input_ns = [0.018, 7.000]

[[timing.port]]
name = ["res2_data*"]
modes = ["shift"]
input_ns = [0.013, 0.226]

[[timing.port]]
name = ["res2_valid"]
modes = ["shift"]
input_ns = [0.017, 7.000]

[[timing.port]]
name = ["res3_data*"]
modes = ["shift"]
input_ns = [0.003, 0.213]

[[timing.port]]
name = ["res3_valid"]
modes = ["shift"]
input_ns = [0.017, 7.000]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.088, 0.364]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.194, 5.706]

[[timing.port]]
name = ["seq_issue"]
modes = ["shift"]
input_ns = [0.065, 0.244]

[[timing.port]]
name = ["seq_phase"]
modes = ["shift"]
input_ns = [0.068, 0.240]

[[timing.port]]
name = ["seq_quiesce"]
modes = ["shift"]
input_ns = [0.083, 0.346]

[[timing.port]]
name = ["seq_run"]
modes = ["shift"]
input_ns = [0.066, 0.234]

[[timing.port]]
name = ["seq_start"]
modes = ["shift"]
input_ns = [0.037, 0.229]

[[timing.port]]
name = ["cw0_data*"]
modes = ["shift"]
output_ns = [0.066, 0.304]

[[timing.port]]
name = ["cw0_valid"]
modes = ["shift"]
output_ns = [0.081, 0.251]

[[timing.port]]
name = ["cw1_data*"]
modes = ["shift"]
output_ns = [0.049, 0.287]

[[timing.port]]
name = ["cw1_valid"]
modes = ["shift"]
output_ns = [0.064, 0.235]

[[timing.port]]
name = ["cw2_data*"]
modes = ["shift"]
output_ns = [0.078, 0.326]

[[timing.port]]
name = ["cw2_valid"]
modes = ["shift"]
output_ns = [0.095, 0.269]

[[timing.port]]
name = ["cw3_data*"]
modes = ["shift"]
output_ns = [0.053, 0.286]

[[timing.port]]
name = ["cw3_valid"]
modes = ["shift"]
output_ns = [0.075, 0.250]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.218, 5.605]

[[timing.port]]
name = ["seq_room"]
modes = ["shift"]
output_ns = [0.101, 0.337]

[[timing.port]]
name = ["seq_slots_ready"]
modes = ["shift"]
output_ns = [0.107, 0.363]

[[timing.port]]
name = ["sts_done"]
modes = ["shift"]
output_ns = [0.101, 0.345]

[[timing.port]]
name = ["sts_framing_error"]
modes = ["shift"]
output_ns = [0.095, 0.334]

[[timing.port]]
name = ["sts_input_saturated"]
modes = ["shift"]
output_ns = [0.120, 0.390]

[[timing.port]]
name = ["sts_quiet"]
modes = ["shift"]
output_ns = [0.121, 0.411]
# END FLAT BUDGETS

# PORT BUDGETS
# First budgets before the flat rebudget: 30% of the period inside the unit
# for the bank and sequencer ports, 340 ps outside for the streams. The
# stream inputs' minimums follow the flat timing of build P11 by the
# rebudget's rule, and the stream outputs' budgets that of build N11 (see
# the SDC).
[[timing.port]]
name = ["s_axis_tdata*"]
modes = ["func"]
input_ns = [-0.030, 0.340]

[[timing.port]]
name = ["s_axis_tlast"]
modes = ["func"]
input_ns = [-0.028, 0.340]

[[timing.port]]
name = ["s_axis_tvalid"]
modes = ["func"]
input_ns = [-0.023, 0.340]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [-0.027, 0.340]

[[timing.port]]
name = ["m_axis_tdata*"]
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 0.451]

[[timing.port]]
name = ["m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.466]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.468]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Cell words and the sequencer and status outputs carry up to about 300 um
# of top wire on M7.
[[timing.port]]
name = ["scan_out*", "cw*", "seq_slots_ready", "seq_room", "sts_*"]
load_ff = 45.0

# MACROS
# The unit has no SRAM, but its bench runs the whole engine around it
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan flops on different clock branches and pass shift data only; the functional mode holds scan_en at 0"

# UNREAD INPUTS
# Input bits 832 to 1023 of a beat are reserved and ignored. The banks give
# their results in the same cycle, so only the first bank's valid is read
# (the others are compared in simulation). The unit has no SRAM whose chip
# enable test_mode would hold off.
[[allow]]
what = "unread_input"
names = [
    "res1_valid", "res2_valid", "res3_valid", "test_mode",
    "s_axis_tdata[832]", "s_axis_tdata[833]", "s_axis_tdata[834]", "s_axis_tdata[835]", "s_axis_tdata[836]", "s_axis_tdata[837]", "s_axis_tdata[838]", "s_axis_tdata[839]",
    "s_axis_tdata[840]", "s_axis_tdata[841]", "s_axis_tdata[842]", "s_axis_tdata[843]", "s_axis_tdata[844]", "s_axis_tdata[845]", "s_axis_tdata[846]", "s_axis_tdata[847]",
    "s_axis_tdata[848]", "s_axis_tdata[849]", "s_axis_tdata[850]", "s_axis_tdata[851]", "s_axis_tdata[852]", "s_axis_tdata[853]", "s_axis_tdata[854]", "s_axis_tdata[855]",
    "s_axis_tdata[856]", "s_axis_tdata[857]", "s_axis_tdata[858]", "s_axis_tdata[859]", "s_axis_tdata[860]", "s_axis_tdata[861]", "s_axis_tdata[862]", "s_axis_tdata[863]",
    "s_axis_tdata[864]", "s_axis_tdata[865]", "s_axis_tdata[866]", "s_axis_tdata[867]", "s_axis_tdata[868]", "s_axis_tdata[869]", "s_axis_tdata[870]", "s_axis_tdata[871]",
    "s_axis_tdata[872]", "s_axis_tdata[873]", "s_axis_tdata[874]", "s_axis_tdata[875]", "s_axis_tdata[876]", "s_axis_tdata[877]", "s_axis_tdata[878]", "s_axis_tdata[879]",
    "s_axis_tdata[880]", "s_axis_tdata[881]", "s_axis_tdata[882]", "s_axis_tdata[883]", "s_axis_tdata[884]", "s_axis_tdata[885]", "s_axis_tdata[886]", "s_axis_tdata[887]",
    "s_axis_tdata[888]", "s_axis_tdata[889]", "s_axis_tdata[890]", "s_axis_tdata[891]", "s_axis_tdata[892]", "s_axis_tdata[893]", "s_axis_tdata[894]", "s_axis_tdata[895]",
    "s_axis_tdata[896]", "s_axis_tdata[897]", "s_axis_tdata[898]", "s_axis_tdata[899]", "s_axis_tdata[900]", "s_axis_tdata[901]", "s_axis_tdata[902]", "s_axis_tdata[903]",
    "s_axis_tdata[904]", "s_axis_tdata[905]", "s_axis_tdata[906]", "s_axis_tdata[907]", "s_axis_tdata[908]", "s_axis_tdata[909]", "s_axis_tdata[910]", "s_axis_tdata[911]",
    "s_axis_tdata[912]", "s_axis_tdata[913]", "s_axis_tdata[914]", "s_axis_tdata[915]", "s_axis_tdata[916]", "s_axis_tdata[917]", "s_axis_tdata[918]", "s_axis_tdata[919]",
    "s_axis_tdata[920]", "s_axis_tdata[921]", "s_axis_tdata[922]", "s_axis_tdata[923]", "s_axis_tdata[924]", "s_axis_tdata[925]", "s_axis_tdata[926]", "s_axis_tdata[927]",
    "s_axis_tdata[928]", "s_axis_tdata[929]", "s_axis_tdata[930]", "s_axis_tdata[931]", "s_axis_tdata[932]", "s_axis_tdata[933]", "s_axis_tdata[934]", "s_axis_tdata[935]",
    "s_axis_tdata[936]", "s_axis_tdata[937]", "s_axis_tdata[938]", "s_axis_tdata[939]", "s_axis_tdata[940]", "s_axis_tdata[941]", "s_axis_tdata[942]", "s_axis_tdata[943]",
    "s_axis_tdata[944]", "s_axis_tdata[945]", "s_axis_tdata[946]", "s_axis_tdata[947]", "s_axis_tdata[948]", "s_axis_tdata[949]", "s_axis_tdata[950]", "s_axis_tdata[951]",
    "s_axis_tdata[952]", "s_axis_tdata[953]", "s_axis_tdata[954]", "s_axis_tdata[955]", "s_axis_tdata[956]", "s_axis_tdata[957]", "s_axis_tdata[958]", "s_axis_tdata[959]",
    "s_axis_tdata[960]", "s_axis_tdata[961]", "s_axis_tdata[962]", "s_axis_tdata[963]", "s_axis_tdata[964]", "s_axis_tdata[965]", "s_axis_tdata[966]", "s_axis_tdata[967]",
    "s_axis_tdata[968]", "s_axis_tdata[969]", "s_axis_tdata[970]", "s_axis_tdata[971]", "s_axis_tdata[972]", "s_axis_tdata[973]", "s_axis_tdata[974]", "s_axis_tdata[975]",
    "s_axis_tdata[976]", "s_axis_tdata[977]", "s_axis_tdata[978]", "s_axis_tdata[979]", "s_axis_tdata[980]", "s_axis_tdata[981]", "s_axis_tdata[982]", "s_axis_tdata[983]",
    "s_axis_tdata[984]", "s_axis_tdata[985]", "s_axis_tdata[986]", "s_axis_tdata[987]", "s_axis_tdata[988]", "s_axis_tdata[989]", "s_axis_tdata[990]", "s_axis_tdata[991]",
    "s_axis_tdata[992]", "s_axis_tdata[993]", "s_axis_tdata[994]", "s_axis_tdata[995]", "s_axis_tdata[996]", "s_axis_tdata[997]", "s_axis_tdata[998]", "s_axis_tdata[999]",
    "s_axis_tdata[1000]", "s_axis_tdata[1001]", "s_axis_tdata[1002]", "s_axis_tdata[1003]", "s_axis_tdata[1004]", "s_axis_tdata[1005]", "s_axis_tdata[1006]", "s_axis_tdata[1007]",
    "s_axis_tdata[1008]", "s_axis_tdata[1009]", "s_axis_tdata[1010]", "s_axis_tdata[1011]", "s_axis_tdata[1012]", "s_axis_tdata[1013]", "s_axis_tdata[1014]", "s_axis_tdata[1015]",
    "s_axis_tdata[1016]", "s_axis_tdata[1017]", "s_axis_tdata[1018]", "s_axis_tdata[1019]", "s_axis_tdata[1020]", "s_axis_tdata[1021]", "s_axis_tdata[1022]", "s_axis_tdata[1023]",
]
reason = "reserved input bits, result valids that equal the first bank's, and a test pin with no SRAM behind it"
