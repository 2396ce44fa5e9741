# OWN VERIFICATION RUNS
# Included by the top Makefile after tools/tools.mk, whose SIM and pnr_run
# these rules use. Each run prints PASS or FAIL lines and fails make on FAIL.

own_out = build/h_own
own_env = SIM='$(SIM)' SIM_GATES='$(SIM_GATES)'
SIM_GATES ?= $(SIM)
OWN_DERIV_OPS ?= 5 7

.PHONY: own own-deriv own-reset-x own-scan-tiny own-scan $(addprefix own-scan-,$(LEVELS))
own: own-deriv own-reset-x own-scan-tiny own-scan

# OPERATOR COUNTS
own-deriv:
	$(own_env) nice python3 tests/own/deriv_ops.py $(OWN_DERIV_OPS) --out $(own_out)/deriv_ops

# FOUR-STATE RESET
# The second run is on a copy with one reset taken out, where the check must fail.
own-reset-x:
	$(own_env) nice python3 tests/own/reset_x/run.py --out $(own_out)/reset_x
	$(own_env) nice python3 tests/own/reset_x/run.py --broken --out $(own_out)/reset_x

# SCAN SHIFT
# The small netlist and its broken copies try the check itself.
own-scan-tiny:
	python3 tests/own/scan/make_tiny.py $(own_out)/scan/tiny
	$(own_env) python3 tests/own/scan/scan_chains.py $(own_out)/scan/tiny/tiny_scan.good.v --out $(own_out)/scan/tiny_run
	for broken in cut enable orphan; do \
	  $(own_env) python3 tests/own/scan/scan_chains.py $(own_out)/scan/tiny/tiny_scan.$$broken.v --expect-fail \
	    --out $(own_out)/scan/tiny_$$broken > $(own_out)/scan/tiny_$$broken.out \
	    || { cat $(own_out)/scan/tiny_$$broken.out; exit 1; }; \
	  tail -1 $(own_out)/scan/tiny_$$broken.out; \
	done

# Each level is checked on the netlist of its latest stitched layout, or on
# SCAN_NETLIST_<level> where one is given.
scan_stages = 2_global_place 3_place 4_cts 5_route 6_final
scan_def = $(lastword $(wildcard $(foreach stage,$(scan_stages),build/layout/$(1)/$(stage).def)))
scan_partition_lefs = $(wildcard build/layout/stb_bank/stb_bank.lef build/layout/stb_stream/stb_stream.lef)

own-scan: $(addprefix own-scan-,$(LEVELS))

scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(own_out)/scan/$(1)/$(1).v)

$(addprefix own-scan-,$(LEVELS)): own-scan-%:
	@mkdir -p $(own_out)/scan/$*
	@if [ -z "$(SCAN_NETLIST_$*)" ]; then \
	  if [ -z "$(call scan_def,$*)" ]; then echo "FAIL scan $*: no stitched layout under build/layout/$*"; exit 1; fi; \
	  echo "scan $*: netlist of $(call scan_def,$*)"; \
	  DEF=$(call scan_def,$*) NETLIST=$(own_out)/scan/$*/$*.v PARTITION_LEFS="$(scan_partition_lefs)" \
	    $(call pnr_run,tests/own/scan/def_to_verilog.tcl,$(own_out)/scan/$*/def_to_verilog.log) > /dev/null \
	    || { echo "FAIL scan $*: no netlist from $(call scan_def,$*)"; exit 1; }; \
	fi
	$(own_env) nice python3 tests/own/scan/scan_chains.py $(call scan_netlist,$*) --level $* --out $(own_out)/scan/levels
