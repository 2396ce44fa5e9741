# Unit benches of the stream unit and the sequencer, run from the top of the checkout
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/stream
SEED ?= 1
DERIV_OPS ?= 9

include $(ROOT)/tools/tools.mk

.PHONY: all vectors convert stream stream-verilator lint
all: convert stream stream-verilator

$(OUT)/vectors/to_sample.hex: make_vectors.py golden.py
	python3 make_vectors.py $(OUT)/vectors --seed $(SEED)

$(OUT)/runs/in.hex: make_runs.py golden.py
	python3 make_runs.py $(OUT)/runs --seed $(SEED)

vectors: $(OUT)/vectors/to_sample.hex $(OUT)/runs/in.hex

convert: $(OUT)/vectors/to_sample.hex
	cd $(ROOT) && $(call sim_run,tests/unit/stream/convert.f,tb_convert,$(SEED),+vectors=$(OUT)/vectors)

stream: $(OUT)/runs/in.hex
	cd $(ROOT) && $(call sim_run,tests/unit/stream/stream.f,tb_stream,$(SEED),+define+STB_DERIV_OPS=$(DERIV_OPS) +runs=$(OUT)/runs)

# The same bench in two states, built under the output folder
stream-verilator: $(OUT)/runs/in.hex
	cd $(ROOT) && $(VERILATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -f tests/unit/stream/stream.f \
	  --top-module tb_stream +define+STB_DERIV_OPS=$(DERIV_OPS) -Mdir $(OUT)/verilator -o tb_stream > $(OUT)/verilator.log 2>&1 \
	  || { tail -20 $(OUT)/verilator.log; exit 1; }
	$(OUT)/verilator/tb_stream +runs=$(OUT)/runs

lint:
	cd $(ROOT) && verilator --lint-only -Wall -Wno-fatal --timing -Wno-PINCONNECTEMPTY rtl/common/stb_pkg.sv \
	  rtl/common/stb_clock_gate.sv tests/unit/stream/ICGx1_ASAP7_75t_L.sv rtl/stream/*.sv --top-module stb_stream
	cd $(ROOT) && verilator --lint-only -Wall -Wno-fatal --timing rtl/common/stb_pkg.sv rtl/top/stb_seq.sv --top-module stb_seq
