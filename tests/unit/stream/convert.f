rtl/stream/stb_fp32_to_sample.sv
rtl/stream/stb_sample_to_fp32.sv
tests/unit/stream/tb_convert.sv
