# Source-pruning revision: a copy of rtl/, tb/ and designs/ with eco/prune.patch
# applied, under build/prune/src/

PRUNE_DIR := build/prune
PRUNE_SRC := $(PRUNE_DIR)/src
PRUNE_PATCH := eco/prune.patch
PRUNE_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv designs/*.json))
PRUNE_TESTS := prune_toggle prune_only_port prune_edge_ports prune_broadcast prune_barrier prune_readback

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
