include = "signoff/tinamou_stb.limits.toml"
design = "designs/tinamou_stb.json"
# The top reads four banks and the stream unit flat, so its tools get more time
patience = 3

[files]
synth = "build/synth/tinamou_stb/tinamou_stb.v"
def = "build/layout/tinamou_stb/final.def"
gds = "build/layout/tinamou_stb/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tinamou_stb.func.sdc", "constraints/scan_lockup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tinamou_stb.shift.sdc"]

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

[[macro]]
name = "stb_bank"
lef = "build/layout/stb_bank/stb_bank.lef"
gds = "build/layout/stb_bank/final.gds"
lib = { slow = "build/layout/stb_bank/stb_bank.slow.lib", typical = "build/layout/stb_bank/stb_bank.typical.lib", fast = "build/layout/stb_bank/stb_bank.fast.lib" }

[[macro]]
name = "stb_stream"
lef = "build/layout/stb_stream/stb_stream.lef"
gds = "build/layout/stb_stream/final.gds"
lib = { slow = "build/layout/stb_stream/stb_stream.slow.lib", typical = "build/layout/stb_stream/stb_stream.typical.lib", fast = "build/layout/stb_stream/stb_stream.fast.lib" }

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_clk_sync.*"]
modes = ["func"]
reason = "hard reset pin, released through the reset synchronizer"

# The kit's scan flops have no asynchronous reset, so the raw pin gates the
# synchronized reset of each domain instead. Release cannot glitch, because
# the gate's other input is still low from the synchronizer when the pin rises.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw pin gates every synchronous reset so that assertion needs no synchronizer; release reaches the registers only through the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the reset pin is held inactive while the chains shift"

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
