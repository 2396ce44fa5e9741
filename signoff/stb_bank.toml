include = "signoff/stb_bank.limits.toml"
design = "designs/stb_bank.json"

[files]
synth = "build/synth/stb_bank/stb_bank.v"
def = "build/layout/stb_bank/final.def"
gds = "build/layout/stb_bank/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/stb_bank.func.sdc"]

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

# MACROS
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
