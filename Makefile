SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

LEVELS := stb_bank stb_stream tinamou_stb

# build/ is a link to a cache on the design machines and a plain folder elsewhere
$(shell test -e build || test -L build || mkdir build)

include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk
include tests/own/own.mk

# SOURCES
RTL ?= rtl
rtl_common = $(RTL)/common/stb_pkg.sv $(filter-out $(RTL)/common/stb_pkg.sv,$(sort $(wildcard $(RTL)/common/*.sv)))
rtl_of_stb_bank = $(rtl_common) $(sort $(wildcard $(RTL)/bank/*.sv))
rtl_of_stb_stream = $(rtl_common) $(sort $(wildcard $(RTL)/stream/*.sv))
rtl_of_tinamou_stb = $(rtl_common) $(sort $(wildcard $(RTL)/bank/*.sv $(RTL)/stream/*.sv $(RTL)/top/*.sv))

# CONTENT STAMPS
# A stamp holds the sha256 of every input of a stage and is rewritten only
# when that changes, so make redoes a stage on content and never on dates.
# $(call content_stamp,STAMP,FILES)
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
synth_inputs = $(rtl_of_$(1)) constraints/$(1).func.sdc $(SYNTH_TCL) tools/tools.mk

$(foreach level,$(LEVELS),build/synth/$(level)/$(level).inputs.sha256): build/synth/%.inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(rtl_of_$(notdir $*)) > $(dir $@)sources.f
	$(call content_stamp,$@,$(call synth_inputs,$(notdir $*)))

# The top is timed against the partitions' slow views, so once the layout
# rules are there it waits for them.
ifdef partition_views
top_views = $(foreach block,stb_bank stb_stream,build/layout/$(block)/$(block).slow.lib)
build/synth/tinamou_stb/tinamou_stb.inputs.sha256: $(top_views)
synth_inputs = $(rtl_of_$(1)) constraints/$(1).func.sdc $(SYNTH_TCL) tools/tools.mk $(if $(filter tinamou_stb,$(1)),$(top_views))
endif

.PHONY: synth $(addprefix synth-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval synth-$(level): build/synth/$(level)/$(level).v))
synth: $(addprefix synth-,$(LEVELS))

# EQUIVALENCE
$(foreach level,$(LEVELS),build/synth/$(level)/$(level).equiv.inputs.sha256): build/synth/%.equiv.inputs.sha256: build/synth/%.v FORCE
	$(call content_stamp,$@,build/synth/$*.v tools/equiv.sh)

build/synth/%.equiv.ok: build/synth/%.equiv.inputs.sha256
	@rm -f $@
	$(call equiv_run,$(notdir $*)) > $(dir $@)equiv.log 2>&1 || { tail -20 $(dir $@)equiv.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]*' $(dir $@)equiv.log | tee $@

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval equiv-$(level): build/synth/$(level)/$(level).equiv.ok))

# TEST CASES AND BENCH
.PHONY: cases bench model
cases:
	python3 model/make_cases.py

bench:
	$(bench_env) tests/bench/run.sh

# The sign-off bench takes at most twelve runs, so the directed runs of the
# review findings and the reset crossings run here, in both simulators.
.PHONY: directed
directed:
	mapfile -t runs < tests/bench/directed.txt && $(bench_env) tests/bench/run.sh -j 4 -o build/bench_directed "$${runs[@]}"

# MODEL RUNS
# The model's self-checks include the issue rate at every operator count
# from 3 to 9 and a rerun of every case folder against its expected output.
# The second run is on a copy of the smoke case with one output digit
# changed, where the compare must fail.
model_out = build/model

model:
	python3 model/check_model.py
	@mkdir -p $(model_out)
	rm -rf $(model_out)/smoke_broken
	cp -r tests/cases/smoke $(model_out)/smoke_broken
	awk 'NR == 1 { digit = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (digit == "0" ? "1" : "0") } 1' \
	  tests/cases/smoke/out.hex > $(model_out)/smoke_broken/out.hex
	! python3 model/stb_model.py $(model_out)/smoke_broken > $(model_out)/smoke_broken.out
	grep MISMATCH $(model_out)/smoke_broken.out

# LAYOUT
# flow/layout.mk adds the layout targets. The early sign-off judges a level's
# placed design where it exists, and its netlist otherwise; the own check
# holds the final design to the floorplan and scan targets.
placed_def = build/layout/$(1)/3_place.def
final_def = build/layout/$(1)/final.def
early_input = $(if $(wildcard $(call placed_def,$(1))),$(call placed_def,$(1)),$(call synth_netlist,$(1)))

# OWN CHECKS
# The floorplan and scan check runs on each level's final design, and once
# on a copy of the bank broken by script, where it must fail.
.PHONY: check check-designs $(addprefix check-,$(LEVELS)) check-broken check-route
check: check-designs $(addprefix check-,$(LEVELS)) check-broken check-route

# Router violations and negative slack of the final layouts must stand in
# signoff/pending. The top is timed on its partitions' views, so a negative
# figure of its own that the list does not name must be met in flat timing
# over the hierarchy at the same corner. The second run, on a report with a
# violation and a miss that an empty list does not name, and the third, on
# a top miss that flat timing misses too, must fail.
check-route: $(foreach corner,$(FLAT_CORNERS),build/flat/func.$(corner).ports.tsv)
	@mkdir -p build/check/flat.bad
	python3 scripts/check_route.py --flat tinamou_stb=build/flat \
	  $(foreach level,$(LEVELS),$(level)=build/layout/$(level)/final.rpt)
	@: > build/check/pending.empty
	@printf '%s\n' 'slow_wns_ps -3.0' 'slow_tns_ps -3.0' 'slow_hold_wns_ps 1.0' 'slow_hold_tns_ps 0.0' \
	  'fast_wns_ps 50.0' 'fast_tns_ps 0.0' 'fast_hold_wns_ps 1.0' 'fast_hold_tns_ps 0.0' 'router_violations 2' \
	  > build/check/route.bad.rpt
	! python3 scripts/check_route.py --pending build/check/pending.empty broken=build/check/route.bad.rpt \
	  > build/check/route.broken.out
	grep '^FAIL' build/check/route.broken.out
	@printf '%s\n' 'mode func' 'corner slow' 'stage final' 'parasitics spef' 'clocks propagated' \
	  'setup_wns_ps -2.0' 'setup_tns_ps -2.0' 'hold_wns_ps 5.0' 'hold_tns_ps 0.0' > build/check/flat.bad/func.slow.rpt
	! python3 scripts/check_route.py --pending build/check/pending.empty --flat broken=build/check/flat.bad \
	  broken=build/check/route.bad.rpt > build/check/route.flat.broken.out
	grep '^FAIL route broken: slow_wns_ps' build/check/route.flat.broken.out

check-designs:
	python3 scripts/design_lists.py --check

$(addprefix check-,$(LEVELS)): check-%:
	@mkdir -p build/check
	LEVEL=$* DEF=$(call final_def,$*) $(call pnr_run,scripts/check_layout.tcl,build/check/$*.log) \
	  | grep -E '^(PASS|FAIL|OPEN|CHECK)'

check-broken:
	@mkdir -p build/check
	LEVEL=stb_bank DEF=$(call final_def,stb_bank) BROKEN_DEF=build/check/stb_bank.broken.def \
	  $(call pnr_run,scripts/break_layout.tcl,build/check/stb_bank.break.log) > /dev/null
	! PENDING=none LEVEL=stb_bank DEF=build/check/stb_bank.broken.def \
	  $(call pnr_run,scripts/check_layout.tcl,build/check/stb_bank.broken.log) > build/check/stb_bank.broken.out
	grep -E '^(FAIL|CHECK)' build/check/stb_bank.broken.out
	grep -q '^FAIL vt_mix' build/check/stb_bank.broken.out
	grep -q '^FAIL pin_edges' build/check/stb_bank.broken.out
	grep -q '^FAIL macro_pairs' build/check/stb_bank.broken.out
	grep -q '^FAIL lockup_loads' build/check/stb_bank.broken.out
	grep -q '^FAIL outline' build/check/stb_bank.broken.out

# SRAM POWER VIEWS
# Sign-off adds each SRAM's own figure to its Liberty power, so it reads
# copies of the SRAM views without their internal-power tables.
sram_power_libs = build/sram_power/fakeram_256x64.lib build/sram_power/fakeram_256x128.lib

$(sram_power_libs) &: scripts/sram_power_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
	python3 scripts/sram_power_lib.py build/sram_power

# FLAT TIMING CHECK
# Every flat session must be on extracted parasitics with the tree built and
# show no negative setup or hold slack. The first run, on a report with a
# setup miss, must fail.
flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),build/flat/$(mode).$(corner).rpt))

.PHONY: check-flat
check-flat: flat
	@mkdir -p build/check
	@printf '%s\n' 'mode func' 'corner slow' 'stage final' 'parasitics spef' 'clocks propagated' \
	  'setup_wns_ps -1.0' 'setup_tns_ps -1.0' 'hold_wns_ps 5.0' 'hold_tns_ps 0.0' > build/check/flat.bad.rpt
	! python3 scripts/check_flat.py build/check/flat.bad.rpt > build/check/flat.broken.out
	grep '^FAIL' build/check/flat.broken.out
	python3 scripts/check_flat.py $(flat_reports)

# SIGN-OFF
# The project's own checks run before the sign-off command, and the levels
# run one at a time, because a whole run of one level fills most of the
# machine's memory. Every step runs even when an earlier one fails, and the
# target fails at the end if any did.
#
# Each sub-make stands on a line of its own, because make -n runs every line
# that calls it and the sign-off runs must not start under make -n.
signoff_failed = build/check/signoff.failed
# Cores for each sign-off run; its figures go to runs/signoff.csv.
SIGNOFF_CORES ?= 6

.PHONY: signoff $(addprefix signoff-,$(LEVELS)) early $(addprefix early-,$(LEVELS)) function $(addprefix function-,$(LEVELS))
signoff: layout $(sram_power_libs)
	@mkdir -p $(dir $(signoff_failed))
	@rm -f $(signoff_failed)
	$(MAKE) --no-print-directory -k check || echo check >> $(signoff_failed)
	$(MAKE) --no-print-directory -k own || echo own >> $(signoff_failed)
	$(MAKE) --no-print-directory check-flat || echo check-flat >> $(signoff_failed)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --record || echo "signoff $$level" >> $(signoff_failed); \
	done
	@if [ -e $(signoff_failed) ]; then echo "failed: $$(paste -sd, $(signoff_failed))"; exit 1; fi

$(addprefix signoff-,$(LEVELS)): signoff-%: layout-% $(sram_power_libs)
	signoff run signoff/$*.toml

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $(sram_power_libs)
	signoff run signoff/$*.toml --early $(call early_input,$*) --out build/signoff_early/$*

# The three benches build apart and take most of their time in the C++
# compiler, so they run side by side.
function:
	$(MAKE) --no-print-directory -k -j 3 -O $(addprefix function-,$(LEVELS))

$(addprefix function-,$(LEVELS)): function-%: $(sram_power_libs)
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff_function/$*

# CI
# Every step runs even when an earlier one fails, so that one run shows all
# that is open, and the run fails if any step failed.
CI_STEPS = model function directed synth equiv layout early check own

.PHONY: test layout
test:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	  echo "step $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURES
# Small copies of the placement pictures for the documents
.PHONY: images
images: layout
	mkdir -p doc/images
	for level in $(LEVELS); do \
	  convert build/layout/$$level/3_place.png -resize 800x800 -colors 64 doc/images/$${level}_placed.png; \
	  convert build/layout/$$level/final.png -resize 800x800 -colors 64 doc/images/$${level}_routed.png; \
	done
