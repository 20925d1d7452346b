# Targets that sign-off does not measure (scripts/targets/). They read the final
# views of each level's last whole sign-off run, or with TARGET_VIEWS=placed the
# placed databases with estimated parasitics. Run them with make -k targets.

TARGETS_DIR := build/targets
TARGET_VIEWS ?= final
TARGET_LAYOUT := laypnr -threads 2 -no_splash -exit
TARGET_TIMER := laypnr -threads 2

SLICE_SIGNOFF ?= build/signoff/mre_slice
TOP_SIGNOFF ?= build/signoff/mre_top
SLICE_VIEW_LEF ?= $(SLICE_DIR)/abstract.lef

ifeq ($(TARGET_VIEWS),placed)
SLICE_VIEW_DEF ?= $(SLICE_DIR)/detail_place.def
TOP_VIEW_DEF ?= $(TOP_DIR)/detail_place.def
SLICE_VIEW_NETLIST ?= $(TARGETS_DIR)/placed/mre_slice.v
TOP_VIEW_NETLIST ?= $(TARGETS_DIR)/placed/mre_top.v
$(foreach corner,SS TT FF,$(eval SLICE_SPEF_$(corner) ?= $(TARGETS_DIR)/placed/mre_slice.spef))
$(foreach corner,SS TT FF,$(eval TOP_SPEF_$(corner) ?= $(TARGETS_DIR)/placed/mre_top.spef))
VIEW_NOTE ?= from placed databases, estimated parasitics
else
SLICE_VIEW_DEF ?= $(SLICE_SIGNOFF)/layout/final.def
TOP_VIEW_DEF ?= $(TOP_SIGNOFF)/layout/final.def
SLICE_VIEW_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
TOP_VIEW_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
$(foreach corner,SS TT FF,$(eval SLICE_SPEF_$(corner) ?= $(SLICE_SIGNOFF)/parasitics/$(corner).spef))
$(foreach corner,SS TT FF,$(eval TOP_SPEF_$(corner) ?= $(TOP_SIGNOFF)/parasitics/$(corner).spef))
VIEW_NOTE ?=
endif

# The views in the environment of the timing and power sessions
VIEWS = SLICE_NETLIST=$(SLICE_VIEW_NETLIST) TOP_NETLIST=$(TOP_VIEW_NETLIST) \
  $(foreach corner,SS TT FF,SLICE_SPEF_$(corner)=$(SLICE_SPEF_$(corner)) TOP_SPEF_$(corner)=$(TOP_SPEF_$(corner)))

TARGET_CHECKS := targets-cells targets-outline targets-ir targets-flat targets-clock-tree targets-power targets-top-views
.PHONY: targets $(TARGET_CHECKS) targets-placed-views targets-activity targets-test targets-grid-ir

targets: $(TARGET_CHECKS)

# Netlists and estimated parasitics of the placed levels. They are written
# afresh from the databases as they stand, so that these checks never start
# the layout flow.
targets-placed-views:
	@mkdir -p $(TARGETS_DIR)/placed
	STAGE_IN=$(SLICE_DIR)/detail_place.odb NETLIST_OUT=$(TARGETS_DIR)/placed/mre_slice.v \
	  SPEF_OUT=$(TARGETS_DIR)/placed/mre_slice.spef MACROS="$(SLICE_MACROS)" \
	  $(TARGET_LAYOUT) -log $(TARGETS_DIR)/placed/mre_slice.log scripts/targets/placed_views.tcl > /dev/null
	STAGE_IN=$(TOP_DIR)/detail_place.odb NETLIST_OUT=$(TARGETS_DIR)/placed/mre_top.v \
	  SPEF_OUT=$(TARGETS_DIR)/placed/mre_top.spef MACROS="$(TOP_MACROS)" \
	  $(TARGET_LAYOUT) -log $(TARGETS_DIR)/placed/mre_top.log scripts/targets/placed_views.tcl > /dev/null

ifeq ($(TARGET_VIEWS),placed)
targets-flat targets-clock-tree targets-activity targets-power: targets-placed-views
endif

# Vt mix and clock gating, from each level's DEF, and the top's outline, slice
# row, pin edges and layers. laypnr's own messages go to the log.
targets-cells:
	@mkdir -p $(TARGETS_DIR)
	CELLS_DEF=$(SLICE_VIEW_DEF) $(TARGET_LAYOUT) scripts/targets/cell_checks.tcl > $(TARGETS_DIR)/cells_slice.log 2>&1; \
	  slice=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TARGETS_DIR)/cells_slice.log; \
	  CELLS_DEF=$(TOP_VIEW_DEF) CELLS_LEFS=$(SLICE_VIEW_LEF) $(TARGET_LAYOUT) scripts/targets/cell_checks.tcl > $(TARGETS_DIR)/cells_top.log 2>&1; \
	  top=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TARGETS_DIR)/cells_top.log; \
	  test $$slice = 0 -a $$top = 0

targets-outline:
	@mkdir -p $(TARGETS_DIR)
	OUTLINE_DEF=$(TOP_VIEW_DEF) SLICE_LEF=$(SLICE_VIEW_LEF) $(TARGET_LAYOUT) scripts/targets/top_outline.tcl \
	  > $(TARGETS_DIR)/outline.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(TARGETS_DIR)/outline.log; exit $$status

# Static IR drop of both levels added, from sign-off's reports
SLICE_REPORT ?= $(SLICE_SIGNOFF)/report.json
TOP_REPORT ?= $(TOP_SIGNOFF)/report.json
targets-ir:
	SLICE_REPORT=$(SLICE_REPORT) TOP_REPORT=$(TOP_REPORT) tclsh scripts/targets/ir_sum.tcl

# Static drop of the top's grid alone at each feed pitch, a figure and not a
# check. It runs in openroad, which read sign-off's figure on run 009's layout
# within 0.1 mV, where laypnr's analyze_power_grid read 40% less at the slices.
GRID_IR_PITCHES ?= 50 100
targets-grid-ir:
	@mkdir -p $(TARGETS_DIR)/grid_ir
	GRID_IR_DEF=$(TOP_VIEW_DEF) GRID_IR_LEFS=$(SLICE_VIEW_LEF) GRID_IR_PITCHES="$(GRID_IR_PITCHES)" \
	  GRID_IR_OUT=$(TARGETS_DIR)/grid_ir openroad -threads 4 -exit -no_splash scripts/targets/grid_ir.tcl \
	  > $(TARGETS_DIR)/grid_ir/log.txt 2>&1; status=$$?; \
	  test $$status = 0 && cat $(TARGETS_DIR)/grid_ir/summary.txt || tail -3 $(TARGETS_DIR)/grid_ir/log.txt; exit $$status

# Flat timing and clock trees, in laypnr sessions two at a time
targets-flat:
	$(VIEWS) STA="$(TARGET_TIMER)" FLAT_NOTE="$(VIEW_NOTE)" FLAT_OUT=$(TARGETS_DIR)/flat tclsh scripts/targets/flat_timing.tcl

targets-clock-tree:
	$(VIEWS) STA="$(TARGET_TIMER)" CLOCK_OUT=$(TARGETS_DIR)/clock_tree tclsh scripts/targets/clock_tree.tcl

# The top's own Liberty views at SS and FF against the flat design, port group
# by port group, in laypnr sessions two at a time. The flat design is the
# routed netlists and SPEF that the views were written from, which the
# hand-off folders hold, since sign-off's own extraction differs from it.
TOP_VIEW_LIB ?= $(TOP_VIEWS_DIR)/mre_top
TOP_VIEW_SLICE ?= $(SLICE_DIR)
targets-top-views:
	SLICE_NETLIST=$(TOP_VIEW_SLICE)/final.v TOP_NETLIST=$(TOP_DIR)/final.v \
	  $(foreach corner,SS FF,SLICE_SPEF_$(corner)=$(TOP_VIEW_SLICE)/final.spef TOP_SPEF_$(corner)=$(TOP_DIR)/final.spef) \
	  STA="$(TARGET_TIMER)" TOP_VIEW_LIB=$(TOP_VIEW_LIB) TOP_VIEWS_OUT=$(TARGETS_DIR)/top_views \
	  tclsh scripts/targets/top_views.tcl

# Idle power. The simulator runs the workload on the final netlists three times:
# whole, for its verdict and windows, then once for each window's activity,
# which it writes as SAIF from the window's start and stops at its end.
# The pruning revision passes its patched copy as TARGET_SOURCES and its own
# workload, in which groups have the prune bit set.
POWER_DIR := $(TARGETS_DIR)/power
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
TARGET_SOURCES ?= .
TARGET_WORKLOAD ?= +test=workload
POWER_BENCH = $(TARGET_SOURCES)/rtl/mre_pkg.sv $(SLICE_VIEW_NETLIST) $(TOP_VIEW_NETLIST) \
  sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  $(TARGET_SOURCES)/tb/mre_model.sv $(TARGET_SOURCES)/tb/mre_tb.sv
POWER_SIM = poppy sim --top mre_tb -nospecify $(TARGET_WORKLOAD) +period_ns=1.25 --threads 2 -f $(POWER_DIR)/models.f $(POWER_BENCH)

# The kit's models are RVT only: the LVT and SLVT cells are copies under their names.
$(POWER_DIR)/models.f: $(wildcard $(CELL_MODELS)/*.v)
	@mkdir -p $(POWER_DIR)/models
	@rm -f $@
	@for file in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  echo "-v $$file" >> $@; \
	  for vt in L SL; do \
	    copy=$(POWER_DIR)/models/$$(basename $$file .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo "-v $$copy" >> $@; \
	  done; \
	done

targets-activity: $(POWER_DIR)/models.f
	$(POWER_SIM) > $(POWER_DIR)/workload.log 2>&1 || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/workload.log
	@for window in busy idle; do \
	  start=$$(sed -n "s/^FIGURE $${window}_start_ns //p" $(POWER_DIR)/workload.log); \
	  end=$$(sed -n "s/^FIGURE $${window}_end_ns //p" $(POWER_DIR)/workload.log); \
	  test -n "$$start" -a -n "$$end" || { echo "no $$window window in the workload's log"; exit 1; }; \
	  rm -f $(POWER_DIR)/$$window.saif; \
	  echo "$$window window $$start to $$end ns"; \
	  $(POWER_SIM) --activity $(POWER_DIR)/$$window.saif --activity-scope mre_tb.dut \
	    --activity-from $$(printf '%.0f' $$(echo "$$start * 1000" | bc)) -timeout $$(printf '%.0f' $$(echo "$$end * 1000" | bc)) \
	    > $(POWER_DIR)/$$window.log 2>&1; \
	  test -s $(POWER_DIR)/$$window.saif || { tail -5 $(POWER_DIR)/$$window.log; exit 1; }; \
	done

# Power stays in sta: laypnr has no sta::set_power_pin_activity, with which
# the script annotates the windows' activity (tools/README.rst).
targets-power: targets-activity
	STA=sta POWER_RUN_LOG=$(POWER_DIR)/workload.log POWER_SLICE_NETLIST=$(SLICE_VIEW_NETLIST) POWER_TOP_NETLIST=$(TOP_VIEW_NETLIST) \
	  POWER_SLICE_SPEF=$(SLICE_SPEF_TT) POWER_TOP_SPEF=$(TOP_SPEF_TT) \
	  BUSY_SAIF=$(POWER_DIR)/busy.saif IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_OUT=$(POWER_DIR) \
	  tclsh scripts/targets/idle_power.tcl

# Bad inputs, each made at test time, that the scripts must fail. They take
# the views above for timing and power, and the placed databases for the rest.
# The clock tree case builds a tree on a copy of the placed slice.
targets-test: targets-placed-views targets-activity
	@mkdir -p $(TARGETS_DIR)/tree
	STAGE_IN=$(SLICE_DIR)/detail_place.odb NETLIST_OUT=$(TARGETS_DIR)/tree/mre_slice.v \
	  SPEF_OUT=$(TARGETS_DIR)/tree/mre_slice.spef MACROS="$(SLICE_MACROS)" FLOW_SDC=$(SLICE_FLOW_SDC) \
	  $(TARGET_LAYOUT) -log $(TARGETS_DIR)/tree/tree.log tests/targets/clock_tree.tcl > /dev/null
	$(VIEWS) LAYOUT="$(TARGET_LAYOUT)" STA="$(TARGET_TIMER)" POWER_SLICE_NETLIST=$(SLICE_VIEW_NETLIST) POWER_TOP_NETLIST=$(TOP_VIEW_NETLIST) \
	  POWER_SLICE_SPEF=$(SLICE_SPEF_TT) POWER_TOP_SPEF=$(TOP_SPEF_TT) sh tests/targets/run.sh
