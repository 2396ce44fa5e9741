# Unit bench of the alignment shifter, run from the top of the checkout
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/math
SEED ?= 1

include $(ROOT)/tools/tools.mk

.PHONY: align
align:
	mkdir -p $(OUT)
	python3 align_vectors.py --bits 30 --seed $(SEED) --out $(OUT)/align30.hex
	python3 align_vectors.py --bits 36 --seed $(SEED) --out $(OUT)/align36.hex
	cd $(ROOT) && $(call sim_run,tests/unit/math/align.f,tb_align_shift,$(SEED),+vectors=$(OUT)/align)
