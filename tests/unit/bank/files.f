rtl/common/stb_pkg.sv
rtl/common/stb_clock_gate.sv
rtl/common/stb_sram_256x64.sv
rtl/common/stb_sram_256x128.sv
rtl/bank/stb_bank_delay.sv
rtl/bank/stb_bank_fifo.sv
rtl/bank/stb_bank_position.sv
rtl/bank/stb_bank_ring.sv
rtl/bank/stb_bank.sv
rtl/top/stb_xbar.sv
models/fakeram_256x64.sv
models/fakeram_256x128.sv
tests/unit/bank/ICGx1_ASAP7_75t_L.sv
tests/unit/bank/stb_bank_tb.sv
