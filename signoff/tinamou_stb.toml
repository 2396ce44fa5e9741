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

# SCAN PORTS
# In the functional mode the scan inputs are cut for setup, so the check
# takes them as asynchronous; the partitions take them only while scan_en
# is high, which that mode holds low.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_stream.scan_in"]
modes = ["func"]
reason = "scan data is shifted in only with scan_en high, which the functional mode holds low; the shift mode times these ports against the shift clock"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = [
    "s_axil_arprot", "s_axil_awprot",
    "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]",
    "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
    "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]",
    "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
    "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
]
reason = "the protection bits are not used, and no register has writable bits above bit 14, so the upper write data and its byte strobes are ignored"
