# LAYOUT
# Stages of each level, each with a database in build/layout/LEVEL:
# 1_floorplan, 2_global_place, 3_place, 4_cts, 5_1_grt, 5_2_route, 5_3_eco
# (timing repair on the extracted route) and final (fill, DEF, netlist,
# extracted SPEF), then the GDS. The partitions give
# their abstract and a timing view per corner from the final database, which
# the top reads. A stage is redone when the content of its inputs changes,
# never on dates alone.

PARTITIONS := stb_bank stb_stream
CORNERS := slow fast typical
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

layout_dir = build/layout/$(1)

# The GDS is streamed out and merged by KLayout, with the partitions' own
# GDS at the top.
PYTHON_EXE ?= python3
gds_run = $(PYTHON_EXE) flow/common/gds.py build/layout/$(1)/final.def build/layout/$(1)/final.gds \
  $(if $(filter tinamou_stb,$(1)),$(foreach block,$(PARTITIONS),--partition build/layout/$(block)/$(block).lef build/layout/$(block)/final.gds))
layout_common = flow/common/session.tcl flow/common/sizes.tcl flow/common/libraries.tcl \
  flow/common/constraints.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc
partition_views = $(foreach block,$(PARTITIONS),build/layout/$(block)/$(block).lef \
  $(foreach corner,$(CORNERS),build/layout/$(block)/$(block).$(corner).lib))

# Inputs of each stage, by level
floorplan_inputs = $(call synth_netlist,$(1)) $(call layout_common,$(1)) flow/common/lefs.tcl $(wildcard flow/$(1)/*.tcl) \
  flow/common/pins.tcl flow/common/scan.tcl flow/$(1)/floorplan.tcl $(if $(filter tinamou_stb,$(1)),$(partition_views))
global_place_inputs = build/layout/$(1)/1_floorplan.odb $(call layout_common,$(1)) \
  flow/common/scan.tcl flow/common/global_place.tcl flow/common/port_registers.tcl
place_inputs = build/layout/$(1)/2_global_place.odb $(call layout_common,$(1)) flow/common/detail_place.tcl
route_common = $(call layout_common,$(1)) flow/common/corners.tcl flow/common/shift_paths.tcl
cts_inputs = build/layout/$(1)/3_place.odb $(call route_common,$(1)) flow/common/clock_sinks.tcl flow/common/shift_mode.tcl tools/route_steps.tcl flow/common/cts.tcl
global_route_inputs = build/layout/$(1)/4_cts.odb $(call route_common,$(1)) flow/common/clock_sinks.tcl flow/common/shift_mode.tcl flow/common/partition_nets.tcl tools/route_steps.tcl flow/common/global_route.tcl
detail_route_inputs = build/layout/$(1)/5_1_grt.odb $(call route_common,$(1)) tools/route_steps.tcl flow/common/detail_route.tcl
eco_inputs = build/layout/$(1)/5_2_route.odb $(call route_common,$(1)) tools/route_steps.tcl flow/common/shift_mode.tcl flow/common/eco.tcl \
  flow/common/eco_figures.tcl flow/common/eco_timing.tcl flow/common/eco_judge.tcl
final_inputs = build/layout/$(1)/5_3_eco.odb $(call route_common,$(1)) flow/common/final.tcl flow/common/final_timing.tcl
views_inputs = build/layout/$(1)/final.odb build/layout/$(1)/final.spef $(call layout_common,$(1)) constraints/scan_lockup.func.sdc flow/common/abstract.tcl
gds_inputs = build/layout/$(1)/final.def flow/common/gds.py \
  $(if $(filter tinamou_stb,$(1)),$(foreach block,$(PARTITIONS),build/layout/$(block)/final.gds build/layout/$(block)/$(block).lef))

# $(call layout_stamp,STAMP,FILES) rewrites STAMP only when the sha256 of
# the files changes, so that only a changed input makes a stage run again.
define layout_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# STAMPS
# A stamp names its own stage's inputs, so the prerequisites below also
# build a missing netlist, database or partition view first.
define layout_level
build/layout/$(1)/1_floorplan.inputs.sha256: FORCE $(call floorplan_inputs,$(1))
	$$(call layout_stamp,$$@,$(call floorplan_inputs,$(1)))

build/layout/$(1)/2_global_place.inputs.sha256: FORCE $(call global_place_inputs,$(1))
	$$(call layout_stamp,$$@,$(call global_place_inputs,$(1)))

build/layout/$(1)/3_place.inputs.sha256: FORCE $(call place_inputs,$(1))
	$$(call layout_stamp,$$@,$(call place_inputs,$(1)))

build/layout/$(1)/views.inputs.sha256: FORCE $(call views_inputs,$(1))
	$$(call layout_stamp,$$@,$(call views_inputs,$(1)))

build/layout/$(1)/4_cts.inputs.sha256: FORCE $(call cts_inputs,$(1))
	$$(call layout_stamp,$$@,$(call cts_inputs,$(1)))

build/layout/$(1)/5_1_grt.inputs.sha256: FORCE $(call global_route_inputs,$(1))
	$$(call layout_stamp,$$@,$(call global_route_inputs,$(1)))

build/layout/$(1)/5_2_route.inputs.sha256: FORCE $(call detail_route_inputs,$(1))
	$$(call layout_stamp,$$@,$(call detail_route_inputs,$(1)))

build/layout/$(1)/5_3_eco.inputs.sha256: FORCE $(call eco_inputs,$(1))
	$$(call layout_stamp,$$@,$(call eco_inputs,$(1)))

build/layout/$(1)/final.inputs.sha256: FORCE $(call final_inputs,$(1))
	$$(call layout_stamp,$$@,$(call final_inputs,$(1)))

build/layout/$(1)/gds.inputs.sha256: FORCE $(call gds_inputs,$(1))
	$$(call layout_stamp,$$@,$(call gds_inputs,$(1)))

# STAGES
build/layout/$(1)/1_floorplan.odb: build/layout/$(1)/1_floorplan.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/$(1)/floorplan.tcl,build/layout/$(1)/1_floorplan.log) > /dev/null

build/layout/$(1)/2_global_place.odb: build/layout/$(1)/2_global_place.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/global_place.tcl,build/layout/$(1)/2_global_place.log) > /dev/null

build/layout/$(1)/3_place.odb build/layout/$(1)/3_place.def &: build/layout/$(1)/3_place.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/detail_place.tcl,build/layout/$(1)/3_place.log) > /dev/null
	@cat build/layout/$(1)/3_place.rpt

build/layout/$(1)/4_cts.odb &: build/layout/$(1)/4_cts.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/cts.tcl,build/layout/$(1)/4_cts.log) > /dev/null
	@cat build/layout/$(1)/4_cts.rpt

build/layout/$(1)/5_1_grt.odb: build/layout/$(1)/5_1_grt.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/global_route.tcl,build/layout/$(1)/5_1_grt.log) > /dev/null
	@cat build/layout/$(1)/5_1_grt.rpt

build/layout/$(1)/5_2_route.odb: build/layout/$(1)/5_2_route.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/detail_route.tcl,build/layout/$(1)/5_2_route.log) > /dev/null

# The ECO repairs with both corners loaded and is judged on the figures
# that the level's final report gives, one corner a session at the top.
build/layout/$(1)/5_3_eco.odb: build/layout/$(1)/5_3_eco.inputs.sha256
	LEVEL=$(1) ECO_STEP=extract $$(call pnr_run,flow/common/eco.tcl,build/layout/$(1)/5_3_eco.extract.log) > /dev/null
	$(foreach corner,slow fast,LEVEL=$(1) CORNER=$(corner) ECO_STATE=before \
	  $$(call pnr_run,flow/common/eco_timing.tcl,build/layout/$(1)/5_3_eco.before.$(corner).log) > /dev/null &&) true
	LEVEL=$(1) ECO_STEP=repair $$(call pnr_run,flow/common/eco.tcl,build/layout/$(1)/5_3_eco.log) > /dev/null
	$(foreach corner,slow fast,LEVEL=$(1) CORNER=$(corner) ECO_STATE=after \
	  $$(call pnr_run,flow/common/eco_timing.tcl,build/layout/$(1)/5_3_eco.after.$(corner).log) > /dev/null &&) true
	LEVEL=$(1) $$(call pnr_run,flow/common/eco_judge.tcl,build/layout/$(1)/5_3_eco.judge.log) > /dev/null
	@cat build/layout/$(1)/5_3_eco.rpt

build/layout/$(1)/final.odb build/layout/$(1)/final.def build/layout/$(1)/final.v build/layout/$(1)/final.spef &: build/layout/$(1)/final.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/final.tcl,build/layout/$(1)/final.log) > /dev/null
	$(foreach corner,slow fast,LEVEL=$(1) CORNER=$(corner) \
	  $$(call pnr_run,flow/common/final_timing.tcl,build/layout/$(1)/final_timing.$(corner).log) > /dev/null &&) true
	@cat build/layout/$(1)/final.rpt

build/layout/$(1)/final.gds: build/layout/$(1)/gds.inputs.sha256
	$$(call gds_run,$(1)) > build/layout/$(1)/gds.log 2>&1 || { tail -20 build/layout/$(1)/gds.log; exit 1; }

build/layout/$(1)/%.png: build/layout/$(1)/%.def
	LEVEL=$(1) STAGE=$$* $$(PICTURE) flow/common/picture.tcl > build/layout/$(1)/picture.$$*.log 2>&1

.PHONY: layout-$(1) floorplan-$(1) place-$(1) route-$(1)
floorplan-$(1): build/layout/$(1)/1_floorplan.odb
place-$(1): build/layout/$(1)/3_place.odb
route-$(1): build/layout/$(1)/final.odb
layout-$(1): build/layout/$(1)/3_place.png build/layout/$(1)/final.png build/layout/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# HOLD CELLS BY SOURCE
# The stream unit's hold and delay cells by source, its cell area by kind
# and its area over the plan, from the final layout
hold_dir = build/layout/stb_stream
.PHONY: hold-sources
hold-sources: $(hold_dir)/final.odb $(hold_dir)/final.spef $(hold_dir)/final.def
	LEVEL=stb_stream DATABASE=$(hold_dir)/final.odb SPEF=$(hold_dir)/final.spef OUT=$(hold_dir)/hold_sources.tsv \
	  $(call pnr_run,scripts/hold_sources.tcl,$(hold_dir)/hold_sources.log) > /dev/null
	python3 scripts/hold_table.py $(hold_dir)/hold_sources.tsv --flops $(hold_dir)/hold_sources.flops.tsv \
	  --def $(hold_dir)/final.def --utilization 0.68 > $(hold_dir)/hold_table.rst

# CLOCK ESTIMATE AGAINST EXTRACTION
# The top's clock arrivals on its global route's estimate and on sign-off's
# extraction of the final layout, one corner a session (runs/clock_estimate.rst)
signoff_spef_dir ?= build/signoff/tinamou_stb/parasitics
.PHONY: clock-estimate
clock-estimate: build/layout/tinamou_stb/5_1_grt.odb build/layout/tinamou_stb/final.odb
	@rm -f $(top_dir)/clock_estimate.tsv
	set -e; for corner in slow fast; do \
	  code=$$([ $$corner = slow ] && echo SS || echo FF); \
	  LEVEL=tinamou_stb DB=$(top_dir)/5_1_grt.odb CORNER=$$corner PARASITICS=estimate \
	    $(call pnr_run,scripts/clock_estimate.tcl,$(top_dir)/clock_estimate.grt.$$corner.log) > /dev/null; \
	  LEVEL=tinamou_stb DB=$(top_dir)/final.odb CORNER=$$corner PARASITICS=$(signoff_spef_dir)/$$code.spef \
	    $(call pnr_run,scripts/clock_estimate.tcl,$(top_dir)/clock_estimate.signoff.$$corner.log) > /dev/null; \
	  grep -hP '^tinamou_stb\t' $(top_dir)/clock_estimate.grt.$$corner.log $(top_dir)/clock_estimate.signoff.$$corner.log >> $(top_dir)/clock_estimate.tsv; \
	done
	@cat $(top_dir)/clock_estimate.tsv

# PARTITION VIEWS
# One session per corner, so that no view takes another corner's delays.
# The slow session also writes the abstract.
define partition_views_rule
build/layout/$(1)/$(1).lef $(foreach corner,$(CORNERS),build/layout/$(1)/$(1).$(corner).lib) &: build/layout/$(1)/views.inputs.sha256
	$(foreach corner,$(CORNERS),LEVEL=$(1) CORNER=$(corner) \
	  $$(call pnr_run,flow/common/abstract.tcl,build/layout/$(1)/views.$(corner).log) > /dev/null &&) true

.PHONY: views-$(1)
views-$(1): build/layout/$(1)/$(1).lef
layout-$(1): views-$(1)
endef

$(foreach block,$(PARTITIONS),$(eval $(call partition_views_rule,$(block))))

layout: $(addprefix layout-,$(LEVELS))

# FLAT TIMING
# Every level's final netlist and extracted SPEF in one session for each mode
# and corner, with each partition's SPEF read once for each copy. The budget
# table takes setup from the slow corner and hold from the fast one.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_inputs = $(foreach level,$(LEVELS),build/layout/$(level)/final.v build/layout/$(level)/final.spef) \
  constraints/tinamou_stb.func.sdc constraints/tinamou_stb.shift.sdc constraints/scan_lockup.func.sdc scripts/flat_timing.tcl

build/flat/inputs.sha256: FORCE $(flat_inputs)
	$(call layout_stamp,$@,$(flat_inputs))

define flat_session
build/flat/$(1).$(2).ports.tsv: build/flat/inputs.sha256
	@mkdir -p build/flat
	MODE=$(1) CORNER=$(2) $$(call pnr_run,scripts/flat_timing.tcl,build/flat/$(1).$(2).log) > /dev/null
	@cat build/flat/$(1).$(2).rpt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

flat_ports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),build/flat/$(mode).$(corner).ports.tsv))
budget_sdcs = $(foreach level,stb_bank stb_stream,$(foreach mode,$(FLAT_MODES),constraints/$(level).$(mode).sdc))

build/flat/budgets.rst: $(flat_ports) $(budget_sdcs) scripts/budget_table.py
	python3 scripts/budget_table.py -o $@

.PHONY: flat
flat: build/flat/budgets.rst $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),build/flat/$(mode).$(corner).ports.tsv))

# CUT TABLE
# Track use per routing layer at the top's cross-sections, from its global
# route (runs/top_route.rst). The first run, on a guide file with a broken
# line, must fail.
top_dir = build/layout/tinamou_stb
cut_table_run = python3 scripts/cut_table.py $(1) $(top_dir)/4_cts.def \
  $(foreach block,$(PARTITIONS),build/layout/$(block)/$(block).lef) --csv $(2)

.PHONY: cut-table
cut-table: $(top_dir)/5_1_grt.odb $(foreach block,$(PARTITIONS),build/layout/$(block)/$(block).lef)
	@mkdir -p build/check
	@printf '%s\n' net_a '(' '0 0 570 570 M2' '570 0 1140' ')' > build/check/cut_table.bad.guide
	! $(call cut_table_run,build/check/cut_table.bad.guide,build/check/cut_table.bad.csv) > /dev/null
	$(call cut_table_run,$(top_dir)/5_1_grt.guide,$(top_dir)/cut_table.csv) > $(top_dir)/cut_table.txt
	@cat $(top_dir)/cut_table.txt
