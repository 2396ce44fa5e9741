rtl/common/stb_pkg.sv
rtl/common/stb_clock_gate.sv
tests/unit/bank/ICGx1_ASAP7_75t_L.sv
rtl/bank/stb_prefix_adder.sv
rtl/bank/stb_deriv_operator.sv
rtl/bank/stb_deriv_gather.sv
rtl/bank/stb_align_shift.sv
rtl/bank/stb_update_sum.sv
rtl/bank/stb_mul_20x16.sv
rtl/bank/stb_job_queue.sv
rtl/bank/stb_math.sv
tests/unit/math/tb_math.sv
