# Top layout through placement (laypnr), with the placed slice as an abstract

TOP_DIR := build/mre_top
TOP_MACROS ?= fakeram_256x64 fakeregfile_128x64
SLICE_VIEW_CORNERS := SS TT FF
SLICE_ABSTRACT := $(SLICE_DIR)/abstract.lef
SLICE_VIEWS := $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_DIR)/abstract_$(corner).lib)

.PHONY: slice-abstract top-floorplan top-power-grid top-scan-swap top-global-place
.PHONY: top-scan-stitch top-place clean-top

slice-abstract: $(SLICE_ABSTRACT)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-power-grid: $(TOP_DIR)/power_grid.odb
top-scan-swap: $(TOP_DIR)/scan_swap.odb
top-global-place: $(TOP_DIR)/global_place.odb
top-scan-stitch: $(TOP_DIR)/scan_stitch.odb
top-place: $(TOP_DIR)/detail_place.odb

clean-top:
	rm -rf $(TOP_DIR) $(SLICE_DIR)/abstract* $(SYNTH_DIR)/mre_top.*

# Slice abstract from the placed slice: one laypnr session a corner, the LEF with
# the slow one
$(SLICE_DIR)/abstract.digest: $(SLICE_DIR)/detail_place.odb FORCE
	$(call digest,$(SLICE_DIR)/detail_place.digest flow/slice/abstract.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS) $(SLICE_VIEW_CORNERS))

$(SLICE_ABSTRACT): $(SLICE_DIR)/abstract.digest
	@mkdir -p $(SLICE_DIR)/logs
	@rm -f $(SLICE_ABSTRACT) $(SLICE_VIEWS)
	$(foreach corner,$(SLICE_VIEW_CORNERS),\
	  STAGE_IN=$(SLICE_DIR)/detail_place.odb CORNER=$(corner) FLOW_SDC=$(SLICE_FLOW_SDC) \
	  VIEW_SDC=$(SLICE_DIR)/abstract.sdc VIEW_OUT=$(SLICE_DIR)/abstract_$(corner).lib \
	  $(if $(filter SS,$(corner)),LEF_OUT=$@) MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log $(SLICE_DIR)/logs/abstract_$(corner).log flow/slice/abstract.tcl &&) true
	@test -s $@

# Top layout, one laypnr run a stage, timed with the slow view of the slice.
# $(call top_stage,STAGE,INPUT,INPUT_DIGESTS)
define top_stage
$(TOP_DIR)/$(1).digest: $(2) FORCE
	$$(call digest,$(3) flow/top/$(1).tcl $(LAYOUT_COMMON) $(TOP_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(TOP_MACROS))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).digest
	@mkdir -p $(TOP_DIR)/logs
	STAGE_IN=$(firstword $(2)) STAGE_OUT=$$@ NETLIST=$(TOP_NETLIST) FLOW_SDC=$(TOP_FLOW_SDC) \
	  MACROS="$(TOP_MACROS)" SLICE_LEF=$(SLICE_ABSTRACT) SLICE_LIB=$(SLICE_DIR)/abstract_SS.lib \
	  REPORTS=$(TOP_DIR)/reports \
	  $(LAYOUT) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl
endef

$(eval $(call top_stage,floorplan,$(TOP_NETLIST) $(SLICE_ABSTRACT),$(SYNTH_DIR)/mre_top.digest $(SLICE_DIR)/abstract.digest))
$(eval $(call top_stage,power_grid,$(TOP_DIR)/floorplan.odb,$(TOP_DIR)/floorplan.digest))
$(eval $(call top_stage,scan_swap,$(TOP_DIR)/power_grid.odb,$(TOP_DIR)/power_grid.digest))
$(eval $(call top_stage,global_place,$(TOP_DIR)/scan_swap.odb,$(TOP_DIR)/scan_swap.digest))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/global_place.odb,$(TOP_DIR)/global_place.digest))
$(eval $(call top_stage,detail_place,$(TOP_DIR)/scan_stitch.odb,$(TOP_DIR)/scan_stitch.digest))
