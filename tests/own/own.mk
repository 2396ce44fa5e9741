# OWN VERIFICATION RUNS
# Included by the top Makefile after tools/tools.mk, whose SIM, pnr_run and
# equiv_layout_run these rules use. Each run prints PASS or FAIL lines and
# fails make on FAIL.

own_out = build/h_own
own_env = SIM='$(SIM)' SIM_GATES='$(SIM_GATES)'
SIM_GATES ?= $(SIM)
OWN_DERIV_OPS ?= 5 7

.PHONY: own own-deriv own-reset-x own-scan-tiny own-scan $(addprefix own-scan-,$(LEVELS))
.PHONY: own-equiv own-equiv-broken $(addprefix own-equiv-,$(LEVELS))
own: own-deriv own-reset-x own-scan-tiny own-scan own-equiv

# OPERATOR COUNTS
# The second run is on a copy whose BUILD register ignores the count, where the check must fail.
# Runs with more tiles than the run before also go at three operators, whose
# slot offsets differ from those of nine.
own-deriv:
	$(own_env) nice python3 tests/own/deriv_ops.py $(OWN_DERIV_OPS) --out $(own_out)/deriv_ops
	$(own_env) nice python3 tests/own/deriv_ops.py 3 --tests more_tiles --out $(own_out)/deriv_ops
	$(own_env) nice python3 tests/own/deriv_ops.py 5 --tests workload --broken --out $(own_out)/deriv_ops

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
scan_stages = 2_global_place 3_place 4_cts 5_2_route 6_final final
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

# LAYOUT EQUIVALENCE
# Each level's latest layout database, or EQUIV_DB_<level>, is proved equal
# to its RTL. A copy of the top with one gate changed must then fail.
equiv_stages = 3_place 4_cts 5_1_grt 5_2_route 6_final final
equiv_db = $(or $(EQUIV_DB_$(1)),$(lastword $(wildcard $(foreach stage,$(equiv_stages),build/layout/$(1)/$(stage).odb))))
equiv_broken = $(own_out)/equiv/broken

own-equiv: $(addprefix own-equiv-,$(LEVELS)) own-equiv-broken

# The proof exits 0 when the netlist is proved equal, 1 when a difference is
# found, and above 1 when it gives no answer.
$(addprefix own-equiv-,$(LEVELS)): own-equiv-%:
	@if [ -z "$(call equiv_db,$*)" ]; then echo "FAIL equiv $*: no layout database under build/layout/$*"; exit 1; fi
	@mkdir -p $(own_out)/equiv/$*
	@start=$$(date +%s); status=0; \
	$(call equiv_layout_run,$*,$(call equiv_db,$*),$(own_out)/equiv/$*) > $(own_out)/equiv/$*/equiv.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status = 0 ]; then echo "PASS equiv $* $(call equiv_db,$*) proved equal ($$seconds s)"; exit 0; fi; \
	tail -5 $(own_out)/equiv/$*/equiv.log; \
	echo "FAIL equiv $* $(call equiv_db,$*): exit $$status, $$([ $$status = 1 ] && echo differs || echo no answer) ($$seconds s)"; \
	exit 1

own-equiv-broken:
	@if [ -z "$(call equiv_db,tinamou_stb)" ]; then echo "FAIL equiv broken: no layout database of the top"; exit 1; fi
	@mkdir -p $(equiv_broken)
	@DB=$(call equiv_db,tinamou_stb) BROKEN_DB=$(equiv_broken)/tinamou_stb.odb \
	  $(call pnr_run,tests/own/equiv/break_cell.tcl,$(equiv_broken)/break_cell.log) | grep -E '^(changed|FAIL)'
	@status=0; \
	$(call equiv_layout_run,tinamou_stb,$(equiv_broken)/tinamou_stb.odb,$(equiv_broken)) > $(equiv_broken)/equiv.log 2>&1 || status=$$?; \
	if [ $$status = 1 ]; then echo "PASS equiv broken: the copy with a changed gate differs"; exit 0; fi; \
	tail -5 $(equiv_broken)/equiv.log; \
	echo "FAIL equiv broken: exit $$status, where the copy with a changed gate must differ (exit 1)"; \
	exit 1
