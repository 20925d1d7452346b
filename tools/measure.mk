# Measurements of the routed levels for the run records (laypnr): cells by kind
# and hold cells by the endpoint they serve, and the flow's hold slack against
# sign-off's timing folders. Not part of make all.

MEASURE_DIR := build/measure
SLICE_SIGNOFF_TIMING ?= build/signoff/mre_slice/timing
TOP_SIGNOFF_TIMING ?= build/signoff/mre_top/timing

.PHONY: hold-cells hold-correlation

hold-cells: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(MEASURE_DIR)
	LEVEL=slice STAGE_IN=$(SLICE_DIR)/final.odb SPEF=$(SLICE_DIR)/final.spef MACROS="$(SLICE_MACROS)" \
	  FLOW_SDC=$(SLICE_FLOW_SDC) REPORT=$(MEASURE_DIR)/hold_cells_slice.txt \
	  $(LAYOUT) -log $(MEASURE_DIR)/hold_cells_slice.log scripts/hold_cells.tcl > /dev/null
	LEVEL=top STAGE_IN=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef MACROS="$(TOP_MACROS)" \
	  FLOW_SDC=$(TOP_FLOW_SDC) SLICE_LEF=$(VIEWS_DIR)/mre_slice.lef SLICE_VIEWS=$(VIEWS_DIR)/mre_slice \
	  REPORT=$(MEASURE_DIR)/hold_cells_top.txt \
	  $(LAYOUT) -log $(MEASURE_DIR)/hold_cells_top.log scripts/hold_cells.tcl > /dev/null
	cat $(MEASURE_DIR)/hold_cells_slice.txt $(MEASURE_DIR)/hold_cells_top.txt

# $(call correlation,LEVEL,STAGE,WIRES,SIGNOFF_TIMING,SETTINGS)
define correlation
	LEVEL=$(1) STAGE_IN=$(if $(filter slice,$(1)),$(SLICE_DIR),$(TOP_DIR))/$(2).odb WIRES=$(3) \
	  SPEF=$(if $(filter slice,$(1)),$(SLICE_DIR),$(TOP_DIR))/final.spef \
	  MACROS="$(if $(filter slice,$(1)),$(SLICE_MACROS),$(TOP_MACROS))" \
	  FLOW_SDC=$(if $(filter slice,$(1)),$(SLICE_FLOW_SDC),$(TOP_FLOW_SDC)) \
	  SLICE_LEF=$(VIEWS_DIR)/mre_slice.lef SLICE_VIEWS=$(VIEWS_DIR)/mre_slice \
	  SIGNOFF_TIMING=$(4) REPORT=$(MEASURE_DIR)/correlation_$(1)_$(2)_$(3).txt $(5) \
	  $(LAYOUT) -log $(MEASURE_DIR)/correlation_$(1)_$(2)_$(3).log scripts/hold_correlation.tcl > /dev/null
endef

hold-correlation: $(SLICE_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(MEASURE_DIR)
	@test -s $(SLICE_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "no sign-off timing in $(SLICE_SIGNOFF_TIMING)"; exit 1; }
	@test -s $(TOP_SIGNOFF_TIMING)/func/FF/sta.tsv || { echo "no sign-off timing in $(TOP_SIGNOFF_TIMING)"; exit 1; }
	$(call correlation,slice,final,spef,$(SLICE_SIGNOFF_TIMING))
	$(call correlation,slice,route_global,global,$(SLICE_SIGNOFF_TIMING),SIGNAL_LAYERS=M1-M5 CLOCK_LAYERS=M4-M5)
	$(call correlation,top,final,spef,$(TOP_SIGNOFF_TIMING))
	$(call correlation,top,route_global,global,$(TOP_SIGNOFF_TIMING),SIGNAL_LAYERS=M1-M7 CLOCK_LAYERS=M4-M7)
	cat $(MEASURE_DIR)/correlation_*.txt
