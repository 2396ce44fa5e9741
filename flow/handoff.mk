# HAND-OFF
# make handoff copies what chip integration takes from the last layout and
# flat timing runs into one folder, and reads every view back in the tool
# that consumes it. It builds no layout: run make layout and make flat first.
# A stamp of those runs that no longer matches its inputs stops it, so that
# the folder never mixes views of two runs.

HANDOFF_DIR ?= build/handoff
HANDOFF_BROKEN_DIR ?= build/handoff_broken
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_TOP := tinamou_stb
HANDOFF_PARTITIONS := stb_bank stb_stream
handoff_levels = $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)

handoff_stamps = build/flat/inputs.sha256 \
  $(foreach block,$(HANDOFF_PARTITIONS),build/layout/$(block)/views.inputs.sha256) \
  $(foreach level,$(handoff_levels),build/layout/$(level)/gds.inputs.sha256)
handoff_sources = $(foreach level,$(handoff_levels),build/layout/$(level)/final.v build/layout/$(level)/final.spef) \
  $(foreach block,$(HANDOFF_PARTITIONS),build/layout/$(block)/$(block).lef \
    $(foreach corner,$(HANDOFF_CORNERS),build/layout/$(block)/$(block).$(corner).lib)) \
  build/layout/$(HANDOFF_TOP)/final.gds build/flat/budgets.rst \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),build/flat/$(mode).$(corner).rpt build/flat/$(mode).$(corner).paths.rpt))

# $(call handoff_read,LEVEL,MODE,CORNER) reads one level's views in one session
handoff_log = $(HANDOFF_DIR)/readback/$(1).$(2).$(3)
handoff_read = LEVEL=$(1) MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
  $(call pnr_run,scripts/handoff_read.tcl,$(call handoff_log,$(1),$(2),$(3)).log) \
  > /dev/null 2> $(call handoff_log,$(1),$(2),$(3)).err; \
  status=$$?; grep -E '^(PASS|FAIL)' $(call handoff_log,$(1),$(2),$(3)).log; \
  grep -q '^PASS $(1) ' $(call handoff_log,$(1),$(2),$(3)).log && [ $$status -eq 0 ] \
  || { tail -5 $(call handoff_log,$(1),$(2),$(3)).log $(call handoff_log,$(1),$(2),$(3)).err; exit 1; }

.PHONY: handoff handoff-files handoff-readback handoff-broken

handoff: handoff-files
	$(MAKE) --no-print-directory handoff-readback
	$(MAKE) --no-print-directory handoff-broken
	cd $(HANDOFF_DIR) && find . -path ./readback -prune -o -type f ! -name MANIFEST.sha256 -print \
	  | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR)"

# COPIES
handoff-files:
	@for file in $(handoff_sources) $(handoff_stamps); do \
	  [ -s $$file ] || { echo "FAIL missing $$file: run make layout and make flat first"; exit 1; }; \
	done
	@for stamp in $(handoff_stamps); do \
	  sha256sum --check --quiet $$stamp > /dev/null 2>&1 \
	    || { echo "FAIL $$stamp no longer matches its inputs: run make layout and make flat again"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/flat $(HANDOFF_DIR)/readback $(addprefix $(HANDOFF_DIR)/,$(handoff_levels))
	$(foreach level,$(handoff_levels), \
	  cp build/layout/$(level)/final.v $(HANDOFF_DIR)/$(level)/$(level).v && \
	  cp build/layout/$(level)/final.spef $(HANDOFF_DIR)/$(level)/$(level).spef && \
	  cat constraints/$(level).func.sdc constraints/scan_lockup.func.sdc > $(HANDOFF_DIR)/$(level)/$(level).func.sdc && \
	  cp constraints/$(level).shift.sdc $(HANDOFF_DIR)/$(level)/$(level).shift.sdc &&) true
	$(foreach block,$(HANDOFF_PARTITIONS), \
	  cp build/layout/$(block)/$(block).lef $(foreach corner,$(HANDOFF_CORNERS),build/layout/$(block)/$(block).$(corner).lib) \
	    $(HANDOFF_DIR)/$(block)/ &&) true
	cp build/layout/$(HANDOFF_TOP)/final.gds $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds
	cp build/flat/budgets.rst build/flat/*.rpt $(HANDOFF_DIR)/flat/

# READ-BACK
# The partitions go first, because the top's sessions hold their abstracts
# and timing views to the port lists that the partitions' sessions write.
handoff-readback:
	@$(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_read,$(level),$(mode),$(corner));)))
	@$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds --top $(HANDOFF_TOP) \
	  --cell stb_bank 4 --cell stb_stream 1 > $(HANDOFF_DIR)/readback/gds.out 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/readback/gds.out; exit $$status

# BROKEN VIEWS
# The read-back runs again on a copy of the folder with a cut-off bank
# timing view and a cut-off GDS, and must fail on both.
handoff-broken:
	rm -rf $(HANDOFF_BROKEN_DIR)
	mkdir -p $(HANDOFF_BROKEN_DIR)/readback
	for level in $(handoff_levels); do \
	  mkdir -p $(HANDOFF_BROKEN_DIR)/$$level; \
	  ln -s $(abspath $(HANDOFF_DIR))/$$level/* $(HANDOFF_BROKEN_DIR)/$$level/; \
	done
	cp $(HANDOFF_DIR)/readback/*.ports $(HANDOFF_BROKEN_DIR)/readback/
	rm $(HANDOFF_BROKEN_DIR)/stb_bank/stb_bank.slow.lib $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds
	head -c 200000 $(HANDOFF_DIR)/stb_bank/stb_bank.slow.lib > $(HANDOFF_BROKEN_DIR)/stb_bank/stb_bank.slow.lib
	head -c 2000000 $(HANDOFF_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds > $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds
	! $(MAKE) --no-print-directory handoff-readback HANDOFF_DIR=$(HANDOFF_BROKEN_DIR) HANDOFF_PARTITIONS= \
	  HANDOFF_MODES=func HANDOFF_CORNERS=slow > $(HANDOFF_BROKEN_DIR)/readback/top.out 2>&1
	grep '^FAIL' $(HANDOFF_BROKEN_DIR)/readback/top.out
	grep -q '^FAIL tinamou_stb func slow: read_liberty' $(HANDOFF_BROKEN_DIR)/readback/top.out
	! $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_BROKEN_DIR)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds --top $(HANDOFF_TOP) \
	  --cell stb_bank 4 --cell stb_stream 1 > $(HANDOFF_BROKEN_DIR)/readback/gds.out 2>&1
	grep '^FAIL gds' $(HANDOFF_BROKEN_DIR)/readback/gds.out
