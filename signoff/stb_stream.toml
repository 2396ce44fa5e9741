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

# PORT BUDGETS
# First budgets before the flat rebudget: 30% of the period inside the unit
# for the bank and sequencer ports, 340 ps outside for the streams
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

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
