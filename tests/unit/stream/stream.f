rtl/common/stb_pkg.sv
rtl/common/stb_clock_gate.sv
tests/unit/stream/ICGx1_ASAP7_75t_L.sv
rtl/stream/stb_fp32_to_sample.sv
rtl/stream/stb_sample_to_fp32.sv
rtl/stream/stb_sweep_count.sv
rtl/stream/stb_stream_input.sv
rtl/stream/stb_stream_dealer.sv
rtl/stream/stb_stream_results.sv
rtl/stream/stb_stream_output.sv
rtl/stream/stb_stream.sv
rtl/top/stb_seq.sv
tests/unit/stream/tb_stream.sv
