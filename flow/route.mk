# LAYOUT FROM CLOCK TREE TO ROUTING
# Stages of each partition after 3_place: 4_cts, 5_1_grt and 5_2_route,
# with the same content stamps as the placement stages.

route_common = $(call layout_common,$(1)) flow/common/corners.tcl
cts_inputs = build/layout/$(1)/3_place.odb $(call route_common,$(1)) \
  flow/common/shift_paths.tcl flow/common/clock_sinks.tcl flow/common/cts.tcl
global_route_inputs = build/layout/$(1)/4_cts.odb $(call route_common,$(1)) \
  flow/common/shift_paths.tcl flow/common/global_route.tcl
detail_route_inputs = build/layout/$(1)/5_1_grt.odb $(call route_common,$(1)) \
  flow/common/shift_paths.tcl flow/common/detail_route.tcl

define route_level
build/layout/$(1)/4_cts.inputs.sha256: FORCE $(call cts_inputs,$(1))
	$$(call layout_stamp,$$@,$(call cts_inputs,$(1)))

build/layout/$(1)/5_1_grt.inputs.sha256: FORCE $(call global_route_inputs,$(1))
	$$(call layout_stamp,$$@,$(call global_route_inputs,$(1)))

build/layout/$(1)/5_2_route.inputs.sha256: FORCE $(call detail_route_inputs,$(1))
	$$(call layout_stamp,$$@,$(call detail_route_inputs,$(1)))

build/layout/$(1)/4_cts.odb build/layout/$(1)/4_cts.def &: build/layout/$(1)/4_cts.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/cts.tcl,build/layout/$(1)/4_cts.log) > /dev/null
	@cat build/layout/$(1)/4_cts.rpt

build/layout/$(1)/5_1_grt.odb: build/layout/$(1)/5_1_grt.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/global_route.tcl,build/layout/$(1)/5_1_grt.log) > /dev/null
	@cat build/layout/$(1)/5_1_grt.rpt

build/layout/$(1)/5_2_route.odb build/layout/$(1)/5_2_route.def &: build/layout/$(1)/5_2_route.inputs.sha256
	LEVEL=$(1) $$(call pnr_run,flow/common/detail_route.tcl,build/layout/$(1)/5_2_route.log) > /dev/null

.PHONY: cts-$(1) global-route-$(1) route-$(1)
cts-$(1): build/layout/$(1)/4_cts.odb
global-route-$(1): build/layout/$(1)/5_1_grt.odb
route-$(1): build/layout/$(1)/5_2_route.odb
endef

$(foreach block,$(PARTITIONS),$(eval $(call route_level,$(block))))

.PHONY: route
route: $(addprefix route-,$(PARTITIONS))
