# Source-pruning revision: a copy of rtl/, tb/ and designs/ with eco/prune.patch
# applied, under build/prune/src/

PRUNE_DIR := build/prune
PRUNE_SRC := $(PRUNE_DIR)/src
PRUNE_PATCH := eco/prune.patch
PRUNE_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv designs/*.json))
PRUNE_TESTS := prune_toggle prune_only_port prune_edge_ports prune_broadcast prune_barrier prune_readback prune_write_race

.PHONY: prune-src prune-patch-check prune-patch-check-test
.PHONY: prune-bench prune-bench-verilator prune-bench-base-list prune-tests-on-base

prune-src: $(PRUNE_SRC)/applied

# The patch must apply without fuzz, so that a base change near a hunk shows up
# here rather than as a quietly shifted edit.
$(PRUNE_SRC)/applied: $(PRUNE_PATCH) $(PRUNE_BASE)
	rm -rf $(PRUNE_SRC)
	mkdir -p $(PRUNE_SRC)
	cp -r rtl tb designs $(PRUNE_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(PRUNE_SRC) < $(PRUNE_PATCH)
	touch $@

# $(call prune_apply,BASE_DIR,COPY_DIR) applies the patch to a fresh copy of BASE_DIR
define prune_apply
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(1)/designs $(2)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(2) < $(PRUNE_PATCH)
endef

prune-patch-check:
	$(call prune_apply,.,$(PRUNE_DIR)/check)
	@echo "PASS: $(PRUNE_PATCH) applies to the base"

# Bad input: a base whose bank-select mux reads differently must refuse the patch.
prune-patch-check-test:
	rm -rf $(PRUNE_DIR)/moved_base
	mkdir -p $(PRUNE_DIR)/moved_base
	cp -r rtl tb designs $(PRUNE_DIR)/moved_base/
	sed -i 's/read_entry <= address_bank ? bank_rdata\[1\] : bank_rdata\[0\];/read_entry <= address_bank ? bank_rdata[1] : bank_rdata[0] | 128'"'"'d0;/' \
	  $(PRUNE_DIR)/moved_base/rtl/mre_slice_lookup.sv
	@grep -q "128'd0;" $(PRUNE_DIR)/moved_base/rtl/mre_slice_lookup.sv || { echo "FAIL: the base was not changed"; exit 1; }
	@if $(MAKE) -s --no-print-directory prune-patch-check-base PRUNE_CHECK_BASE=$(PRUNE_DIR)/moved_base \
	  > $(PRUNE_DIR)/moved_base.log 2>&1; then \
	  cat $(PRUNE_DIR)/moved_base.log; echo "FAIL: the patch applied to a changed base"; exit 1; \
	else \
	  grep -i 'hunk\|fail' $(PRUNE_DIR)/moved_base.log; echo "PASS: a changed base refuses the patch"; \
	fi

.PHONY: prune-patch-check-base
prune-patch-check-base:
	$(call prune_apply,$(PRUNE_CHECK_BASE),$(PRUNE_DIR)/moved_copy)

# The revision's own list of runs, on the revision
prune-bench: $(PRUNE_SRC)/applied
	bash tools/bench.sh $(PRUNE_SRC)/designs/mre_top.json $(PRUNE_DIR)/bench

prune-bench-verilator: $(PRUNE_SRC)/applied
	bash tools/bench.sh --verilator $(PRUNE_SRC)/designs/mre_top.json $(PRUNE_DIR)/bench_verilator

# the base's list of runs on the revision, where no group has the prune bit
prune-bench-base-list: $(PRUNE_SRC)/applied
	bash tools/bench.sh --runs-from designs/mre_top.json $(PRUNE_SRC)/designs/mre_top.json \
	  $(PRUNE_DIR)/bench_base_list

# The revision's tests on the base RTL, where each must fail because the base
# ignores the prune bit.
prune-tests-on-base: $(PRUNE_SRC)/applied
	bash tools/bench.sh --expect-fail --rtl . $(PRUNE_SRC)/designs/mre_top.json \
	  $(PRUNE_DIR)/tests_on_base $(addprefix +test=,$(PRUNE_TESTS)) "+test=workload +prune"

# ECO on the routed base slice: the read register's new cone from the revision's
# netlist, then fill, the final files, GDS and views as the base slice has them
PRUNE_SLICE_DIR := build/mre_slice_prune
PRUNE_VIEWS_DIR := $(PRUNE_SLICE_DIR)/views
PRUNE_REGISTERS := u_lookup.read_entry*
PRUNE_TOP_DIR := build/mre_top_prune

include tools/prune.mk

.PHONY: prune-slice prune-eco prune-finish prune-gds prune-views prune-top-gds prune-check prune-check-test
.PHONY: prune-frozen-except prune-frozen-except-check prune-frozen-except-test

prune-slice: prune-gds prune-views prune-check prune-frozen-except-check
prune-eco: $(PRUNE_SLICE_DIR)/route.odb
prune-finish: $(PRUNE_SLICE_DIR)/final.odb
prune-gds: $(PRUNE_SLICE_DIR)/final.gds
prune-views: $(PRUNE_VIEWS_DIR)/mre_slice.lef
prune-top-gds: $(PRUNE_TOP_DIR)/final.def $(PRUNE_TOP_DIR)/final.gds

$(PRUNE_SLICE_DIR)/route.digest: $(SLICE_DIR)/final.odb $(PRUNE_NETLIST) FORCE
	$(call digest,$(SLICE_DIR)/final.digest $(PRUNE_SYNTH_DIR)/mre_slice.digest flow/slice/eco_prune.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS) $(PRUNE_REGISTERS))

$(PRUNE_SLICE_DIR)/route.odb: $(PRUNE_SLICE_DIR)/route.digest
	@mkdir -p $(PRUNE_SLICE_DIR)/logs
	STAGE_IN=$(SLICE_DIR)/final.odb STAGE_OUT=$@ ECO_NETLIST=$(PRUNE_NETLIST) ECO_REGISTERS='$(PRUNE_REGISTERS)' \
	  FLOW_SDC=$(SLICE_FLOW_SDC) MACROS="$(SLICE_MACROS)" REPORTS=$(PRUNE_SLICE_DIR)/reports \
	  $(LAYOUT) -log $(PRUNE_SLICE_DIR)/logs/eco.log flow/slice/eco_prune.tcl
	@cat $(PRUNE_SLICE_DIR)/reports/eco.txt

$(PRUNE_SLICE_DIR)/final.digest: $(PRUNE_SLICE_DIR)/route.odb FORCE
	$(call digest,$(PRUNE_SLICE_DIR)/route.digest flow/slice/finish.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS))

# The base's read register slack is printed beside the revision's.
$(PRUNE_SLICE_DIR)/final.odb: $(PRUNE_SLICE_DIR)/final.digest
	STAGE_IN=$(PRUNE_SLICE_DIR)/route.odb STAGE_OUT=$@ FLOW_SDC=$(SLICE_FLOW_SDC) \
	  MACROS="$(SLICE_MACROS)" REPORTS=$(PRUNE_SLICE_DIR)/reports \
	  $(LAYOUT) -log $(PRUNE_SLICE_DIR)/logs/finish.log flow/slice/finish.tcl
	@grep -H 'read register' $(SLICE_DIR)/reports/final_summary.txt $(PRUNE_SLICE_DIR)/reports/final_summary.txt

$(PRUNE_SLICE_DIR)/final.def $(PRUNE_SLICE_DIR)/final.v $(PRUNE_SLICE_DIR)/final.spef: $(PRUNE_SLICE_DIR)/final.odb

$(PRUNE_SLICE_DIR)/gds.digest: $(PRUNE_SLICE_DIR)/final.odb FORCE
	$(call digest,$(PRUNE_SLICE_DIR)/final.digest flow/slice/gds.py,$(KLAYOUT_VERSION) $(SLICE_MACROS))

$(PRUNE_SLICE_DIR)/final.gds: $(PRUNE_SLICE_DIR)/gds.digest
	klayout -zz -rd design=mre_slice -rd def_file=$(PRUNE_SLICE_DIR)/final.def -rd macros="$(SLICE_MACROS)" \
	  -rd gds_file=$@ -r flow/slice/gds.py > $(PRUNE_SLICE_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(PRUNE_SLICE_DIR)/logs/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(PRUNE_SLICE_DIR)/logs/gds.log || true

$(PRUNE_VIEWS_DIR)/views.digest: $(PRUNE_SLICE_DIR)/final.odb FORCE
	$(call digest,$(PRUNE_SLICE_DIR)/final.digest flow/slice/abstract.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS) $(VIEW_CORNERS))

$(PRUNE_VIEWS_DIR)/mre_slice.lef: $(PRUNE_VIEWS_DIR)/views.digest
	@rm -f $(PRUNE_VIEWS_DIR)/mre_slice*
	$(foreach corner,$(VIEW_CORNERS),\
	  STAGE_IN=$(PRUNE_SLICE_DIR)/final.odb SPEF=$(PRUNE_SLICE_DIR)/final.spef CORNER=$(corner) FLOW_SDC=$(SLICE_FLOW_SDC) \
	  VIEW_SDC=$(PRUNE_VIEWS_DIR)/view.sdc VIEW_OUT=$(PRUNE_VIEWS_DIR)/mre_slice_$(corner).lib \
	  REPORTS=$(PRUNE_SLICE_DIR)/reports $(if $(filter SS,$(corner)),LEF_OUT=$@) MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log $(PRUNE_SLICE_DIR)/logs/views_$(corner).log flow/slice/abstract.tcl &&) true
	cp $(PRUNE_SLICE_DIR)/final.v $(PRUNE_VIEWS_DIR)/mre_slice.v
	cp $(PRUNE_SLICE_DIR)/final.spef $(PRUNE_VIEWS_DIR)/mre_slice.spef
	@test -s $@

# The top is not changed, so its routed DEF is merged again with the revision's
# slice GDS. The merge writes its technology file beside the DEF, so it reads a
# copy of the DEF here and leaves the base's folder as it is.
$(PRUNE_TOP_DIR)/final.def: $(TOP_DIR)/final.odb
	@mkdir -p $(PRUNE_TOP_DIR)
	cp $(TOP_DIR)/final.def $@

$(PRUNE_TOP_DIR)/gds.digest: $(PRUNE_TOP_DIR)/final.def $(PRUNE_SLICE_DIR)/final.gds $(PRUNE_VIEWS_DIR)/mre_slice.lef FORCE
	$(call digest,$(TOP_DIR)/final.digest $(PRUNE_SLICE_DIR)/gds.digest $(PRUNE_VIEWS_DIR)/views.digest flow/top/gds.py,$(KLAYOUT_VERSION) $(TOP_MACROS))

$(PRUNE_TOP_DIR)/final.gds: $(PRUNE_TOP_DIR)/gds.digest
	@mkdir -p $(PRUNE_TOP_DIR)/logs
	klayout -zz -rd def_file=$(PRUNE_TOP_DIR)/final.def -rd slice_lef=$(PRUNE_VIEWS_DIR)/mre_slice.lef \
	  -rd slice_gds=$(PRUNE_SLICE_DIR)/final.gds -rd macros="$(TOP_MACROS)" -rd gds_file=$@ \
	  -r flow/top/gds.py > $(PRUNE_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(PRUNE_TOP_DIR)/logs/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(PRUNE_TOP_DIR)/logs/gds.log || true

# The ECO's own limits: gates and flops added, and the power grid and macros as
# they were
prune-check: $(PRUNE_SLICE_DIR)/final.odb
	python3 eco/check_prune.py $(SLICE_DIR)/final.def $(PRUNE_SLICE_DIR)/final.def

# Bad inputs: the revision's DEF with one flop or one gate over the limit, or
# with a power grid line missing, must each fail.
prune-check-test: $(PRUNE_SLICE_DIR)/final.odb
	sh eco/check_prune_test.sh $(SLICE_DIR)/final.def $(PRUNE_SLICE_DIR)/final.def $(PRUNE_DIR)/check_test

# The cells that the ECO removed, copied into the revision's frozen placement
# exceptions. The check fails when the configuration lists other cells.
prune-frozen-except: $(PRUNE_SLICE_DIR)/route.odb
	python3 scripts/frozen_except.py

prune-frozen-except-check: $(PRUNE_SLICE_DIR)/route.odb
	python3 scripts/frozen_except.py --check

prune-frozen-except-test: $(PRUNE_SLICE_DIR)/route.odb
	sh tests/frozen_except/run.sh
