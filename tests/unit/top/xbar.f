rtl/common/stb_pkg.sv
tests/unit/bank/ICGx1_ASAP7_75t_L.sv
rtl/common/stb_clock_gate.sv
rtl/top/stb_xbar.sv
tests/unit/top/tb_xbar.sv
