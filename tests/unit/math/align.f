rtl/bank/stb_align_shift.sv
tests/unit/math/tb_align_shift.sv
