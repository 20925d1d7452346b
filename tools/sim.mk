# Own simulation checks (poppy): scan shift through every chain, and reset from an
# unknown start

SIM_DIR := build/simchecks
SIMULATE := poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps
SIM_LAYOUT := laypnr -threads 2 -no_splash -exit
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv

.PHONY: scan-shift-slice scan-shift-top scan-shift-test xcheck xcheck-test

# Cell models. The kit ships RVT models only, so the LVT and SLVT cells get copies
# under their own names, without the shared primitives.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
VT_CELL_MODELS := $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%.v,$(SIM_DIR)/cells/%_$(vt).v,$(CELL_MODELS)))
GATE_MODELS := $(addprefix -v ,$(CELL_MODELS) $(VT_CELL_MODELS) $(MACRO_MODELS))

$(SIM_DIR)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_DIR)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(SIM_DIR)/cells.ok: $(VT_CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@touch $@

# Netlists with stitched chains, written from the layout databases as they stand.
# Point these at the routed netlists once they exist.
SCAN_SLICE_NETLIST ?= $(SIM_DIR)/mre_slice_placed.v
SCAN_TOP_NETLIST ?= $(SIM_DIR)/mre_top_placed.v
SCAN_SLICE_CHAINS ?= $(SLICE_DIR)/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.txt

$(SIM_DIR)/mre_slice_placed.v: FORCE
	@mkdir -p $(@D)
	STAGE_IN=$(SLICE_DIR)/detail_place.odb NETLIST_OUT=$@ MACROS="$(SLICE_MACROS)" \
	  $(SIM_LAYOUT) -log $(SIM_DIR)/mre_slice_placed.log tests/scan/write_netlist.tcl > /dev/null

$(SIM_DIR)/mre_top_placed.v: FORCE
	@mkdir -p $(@D)
	STAGE_IN=$(TOP_DIR)/detail_place.odb NETLIST_OUT=$@ MACROS="$(TOP_MACROS)" \
	  $(SIM_LAYOUT) -log $(SIM_DIR)/mre_top_placed.log tests/scan/write_netlist.tcl > /dev/null

# $(call scan_shift,LOG,DEFINES,NETLISTS,PLUSARGS) leaves the exit status in LOG.status
define scan_shift
	@mkdir -p $(dir $(1))
	@echo "$(SIMULATE) -nospecify $(2) --top scan_shift_tb .. $(3) > $(1)"
	@$(SIMULATE) -nospecify $(2) --top scan_shift_tb $(GATE_MODELS) $(3) tests/scan/scan_shift_tb.sv $(4) \
	  > $(1) 2>&1; echo $$? > $(1).status
	@grep -v -i 'warning' $(1) || true
endef

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SIM_DIR)/cells.ok
	$(call scan_shift,$(SIM_DIR)/scan_shift_slice.log,,$(SCAN_SLICE_NETLIST),+slice_chains=$(SCAN_SLICE_CHAINS))
	@exit $$(cat $(SIM_DIR)/scan_shift_slice.log.status)

scan-shift-top: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SIM_DIR)/cells.ok
	$(call scan_shift,$(SIM_DIR)/scan_shift_top.log,-DSCAN_TOP,$(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST),\
	  +slice_chains=$(SCAN_SLICE_CHAINS) +top_chains=$(SCAN_TOP_CHAINS))
	@exit $$(cat $(SIM_DIR)/scan_shift_top.log.status)

# Bad inputs: broken copies of the netlists must fail on exactly the broken chains.
# $(call broken_chain,NAME,LEVEL,BREAK_ARGUMENTS,FAILING_CHAINS)
BROKEN_DIR := $(SIM_DIR)/broken
define broken_chain
	python3 tests/scan/break_chain.py $(if $(filter top,$(2)),$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST)) \
	  $(BROKEN_DIR)/$(1).v $(3)
	$(call scan_shift,$(BROKEN_DIR)/$(1).log,$(if $(filter top,$(2)),-DSCAN_TOP),\
	  $(if $(filter top,$(2)),$(SCAN_SLICE_NETLIST) $(BROKEN_DIR)/$(1).v,$(BROKEN_DIR)/$(1).v),\
	  +slice_chains=$(SCAN_SLICE_CHAINS) +top_chains=$(SCAN_TOP_CHAINS))
	python3 tests/scan/expect_failure.py $(BROKEN_DIR)/$(1).log $$(cat $(BROKEN_DIR)/$(1).log.status) $(4) \
	  >> $(BROKEN_DIR)/results.txt || true
endef

scan-shift-test: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) $(SIM_DIR)/cells.ok
	@rm -rf $(BROKEN_DIR)
	@mkdir -p $(BROKEN_DIR)
	$(call broken_chain,slice_swap,slice,swap 2 5,2 5)
	$(call broken_chain,slice_cut,slice,cut 6,6)
	$(call broken_chain,top_cut,top,cut 33,33)
	@cat $(BROKEN_DIR)/results.txt
	@test $$(grep -c '^PASS' $(BROKEN_DIR)/results.txt) -eq 3

# Reset from an unknown start, on the RTL and on the synthesized netlists
XCHECK_SLICE_NETLIST ?= $(SLICE_NETLIST)
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)
RTL_MODELS := $(MACRO_MODELS) sim/asap7_icg.sv

# $(call xcheck_run,LOG,OPTIONS,FILES) leaves the exit status in LOG.status
define xcheck_run
	@mkdir -p $(dir $(1))
	@echo "$(SIMULATE) $(2) --top reset_x_tb .. > $(1)"
	@$(SIMULATE) $(2) --top reset_x_tb $(3) tests/xcheck/reset_x_tb.sv > $(1) 2>&1; echo $$? > $(1).status
	@grep -v -i 'warning' $(1) || true
endef

xcheck: $(SIM_DIR)/cells.ok
	$(call xcheck_run,$(SIM_DIR)/xcheck_rtl.log,,$(RTL) $(RTL_MODELS))
	$(call xcheck_run,$(SIM_DIR)/xcheck_netlist.log,-nospecify,$(GATE_MODELS) $(XCHECK_SLICE_NETLIST) $(XCHECK_TOP_NETLIST))
	@exit $$(( $$(cat $(SIM_DIR)/xcheck_rtl.log.status) | $$(cat $(SIM_DIR)/xcheck_netlist.log.status) ))

# Bad input: tok_valid of the slice channels without its reset must be caught.
xcheck-test:
	@rm -rf $(SIM_DIR)/bad
	@mkdir -p $(SIM_DIR)/bad
	python3 tests/xcheck/remove_reset.py rtl/mre_slice_channels.sv $(SIM_DIR)/bad/mre_slice_channels.sv tok_valid
	$(call xcheck_run,$(SIM_DIR)/bad/xcheck.log,,\
	  $(filter-out rtl/mre_slice_channels.sv,$(RTL)) $(SIM_DIR)/bad/mre_slice_channels.sv $(RTL_MODELS))
	@test $$(cat $(SIM_DIR)/bad/xcheck.log.status) -ne 0 && grep -q '^cycle .*unknown:.*tok_valid' $(SIM_DIR)/bad/xcheck.log \
	  && echo "PASS: tok_valid without reset was caught" \
	  || { echo "FAIL: tok_valid without reset went unnoticed"; exit 1; }
