rtl/common/stb_pkg.sv
rtl/common/stb_sync.sv
tests/unit/top/AO22x2_ASAP7_75t_L.sv
rtl/common/stb_clock_div.sv
rtl/top/stb_reset.sv
rtl/top/stb_ctrl.sv
tests/unit/top/tb_control.sv
