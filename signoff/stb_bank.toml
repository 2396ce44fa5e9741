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

# FLAT BUDGETS, written by scripts/apply_budgets.py from scripts/rebudget.py
[[timing.port]]
name = ["cfg_address*"]
modes = ["func"]
input_ns = [0.014, 0.269]

[[timing.port]]
name = ["cfg_data*"]
modes = ["func"]
input_ns = [0.006, 0.331]

[[timing.port]]
name = ["cfg_write"]
modes = ["func"]
input_ns = [0.027, 0.226]

[[timing.port]]
name = ["cw_data*"]
modes = ["func"]
input_ns = [0.016, 0.282]

[[timing.port]]
name = ["cw_valid"]
modes = ["func"]
input_ns = [0.038, 0.249]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.059, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.032, 0.496]

[[timing.port]]
name = ["seq_issue"]
modes = ["func"]
input_ns = [-0.001, 0.171]

[[timing.port]]
name = ["seq_phase"]
modes = ["func"]
input_ns = [0.000, 0.150]

[[timing.port]]
name = ["seq_run"]
modes = ["func"]
input_ns = [0.000, 0.152]

[[timing.port]]
name = ["seq_start"]
modes = ["func"]
input_ns = [0.000, 0.155]

[[timing.port]]
name = ["xi_data*"]
modes = ["func"]
input_ns = [-0.005, 0.244]

[[timing.port]]
name = ["res_data*"]
modes = ["func"]
output_ns = [0.019, 0.262]

[[timing.port]]
name = ["res_valid"]
modes = ["func"]
output_ns = [0.048, 0.199]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.072, 0.496]

[[timing.port]]
name = ["sts_saturated"]
modes = ["func"]
output_ns = [0.105, 0.512]

[[timing.port]]
name = ["xo_data*"]
modes = ["func"]
output_ns = [0.046, 0.421]

[[timing.port]]
name = ["cfg_address*"]
modes = ["shift"]
input_ns = [0.014, 0.269]

[[timing.port]]
name = ["cfg_data*"]
modes = ["shift"]
input_ns = [0.006, 0.331]

[[timing.port]]
name = ["cfg_write"]
modes = ["shift"]
input_ns = [0.027, 0.226]

[[timing.port]]
name = ["cw_data*"]
modes = ["shift"]
input_ns = [0.016, 0.282]

[[timing.port]]
name = ["cw_valid"]
modes = ["shift"]
input_ns = [0.038, 0.249]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.059, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.032, 5.484]

[[timing.port]]
name = ["seq_issue"]
modes = ["shift"]
input_ns = [-0.001, 0.171]

[[timing.port]]
name = ["seq_phase"]
modes = ["shift"]
input_ns = [0.000, 0.150]

[[timing.port]]
name = ["seq_run"]
modes = ["shift"]
input_ns = [0.000, 0.152]

[[timing.port]]
name = ["seq_start"]
modes = ["shift"]
input_ns = [0.000, 0.155]

[[timing.port]]
name = ["xi_data*"]
modes = ["shift"]
input_ns = [-0.005, 0.244]

[[timing.port]]
name = ["res_data*"]
modes = ["shift"]
output_ns = [0.019, 0.262]

[[timing.port]]
name = ["res_valid"]
modes = ["shift"]
output_ns = [0.048, 0.199]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.072, 5.478]

[[timing.port]]
name = ["sts_saturated"]
modes = ["shift"]
output_ns = [0.105, 0.512]

[[timing.port]]
name = ["xo_data*"]
modes = ["shift"]
output_ns = [0.046, 0.421]
# END FLAT BUDGETS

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
