include = "signoff/stb_bank.limits.toml"
design = "designs/stb_bank.json"

[files]
synth = "build/synth/stb_bank/stb_bank.v"
def = "build/layout/stb_bank/final.def"
gds = "build/layout/stb_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stb_bank.func.sdc", "constraints/scan_lockup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stb_bank.shift.sdc"]

# PORT BUDGETS
# First budgets before the flat rebudget: 30% of the period inside the bank
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Outputs that cross the top to the stream unit or the control block carry
# up to about 300 um of M7; the x-tap outputs end at the hub.
[[timing.port]]
name = ["scan_out*", "res_*", "sts_*"]
load_ff = 45.0

[[timing.port]]
name = ["xo_*"]
load_ff = 12.0

# MACROS
# The SRAM views are run-time copies without internal-power tables, because
# the power check adds each macro's own figure on top of its Liberty power.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]
lib = { typical = "build/sram_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib = { typical = "build/sram_power/fakeram_256x128.lib" }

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
