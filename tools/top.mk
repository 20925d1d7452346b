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
$(eval $(call top_stage,power_grid,$(TOP_DIR)/floorplan.odb,$(TOP_DIR)/floorplan.digest flow/top/bumps.tcl))
$(eval $(call top_stage,scan_swap,$(TOP_DIR)/power_grid.odb,$(TOP_DIR)/power_grid.digest))
$(eval $(call top_stage,global_place,$(TOP_DIR)/scan_swap.odb,$(TOP_DIR)/scan_swap.digest))
$(eval $(call top_stage,scan_stitch,$(TOP_DIR)/global_place.odb,$(TOP_DIR)/global_place.digest))
$(eval $(call top_stage,detail_place,$(TOP_DIR)/scan_stitch.odb,$(TOP_DIR)/scan_stitch.digest flow/top/spare_cells.tcl))

# Top back end: clock tree, routing and finish on the routed slice's views, each
# a laypnr run of its own. Every stage reads the slice's views and its measured
# insertion, so a new slice runs them all again.
.PHONY: top-cts top-route top-eco top-finish top-gds top-views

TOP_VIEWS_DIR := $(TOP_DIR)/views

top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb $(TOP_DIR)/reports/congestion.txt
top-eco: $(TOP_DIR)/eco.odb
top-finish: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds $(TOP_DIR)/reports/layout.png
top-views: $(TOP_VIEWS_DIR)/mre_top.lef

TOP_LAYOUT_SETTINGS := tools/top_layout.tcl
SLICE_CLOCK_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(SLICE_DIR)/reports/clock_$(corner).txt)

# The tree builder spends skew on timing unless -max_skew bounds it. 30 ps keeps
# the port registers well inside sign-off's 62.5 ps of the mean arrival.
TOP_CTS_ARGS := -max_skew 30

# $(call top_back_stage,SCRIPT,OUTPUT,INPUT,INPUT_DIGEST[,SETTINGS])
define top_back_stage
$(TOP_DIR)/$(2).digest: $(3) $(VIEWS_DIR)/mre_slice.lef FORCE
	$$(call digest,$(4) $(VIEWS_DIR)/views.digest $(SLICE_CLOCK_REPORTS) flow/top/$(1).tcl $(TOP_LAYOUT_SETTINGS) $(LAYOUT_COMMON) $(TOP_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(TOP_MACROS) $(5))

$(TOP_DIR)/$(2).odb: $(TOP_DIR)/$(2).digest
	@mkdir -p $(TOP_DIR)/logs
	STAGE_IN=$(3) STAGE_OUT=$$@ FLOW_SDC=$(TOP_FLOW_SDC) MACROS="$(TOP_MACROS)" \
	  SLICE_LEF=$(VIEWS_DIR)/mre_slice.lef SLICE_VIEWS=$(VIEWS_DIR)/mre_slice \
	  SLICE_CLOCKS=$(SLICE_DIR)/reports/clock LAYOUT_SETTINGS=$(TOP_LAYOUT_SETTINGS) \
	  REPORTS=$(TOP_DIR)/reports $(5) \
	  $(LAYOUT) -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl
endef

$(eval $(call top_back_stage,cts,cts,$(TOP_DIR)/detail_place.odb,$(TOP_DIR)/detail_place.digest,CTS_ARGS="$(TOP_CTS_ARGS)"))
$(eval $(call top_back_stage,route,route,$(TOP_DIR)/cts.odb,$(TOP_DIR)/cts.digest))

# The global router's last congestion table, beside the route's own reports
$(TOP_DIR)/reports/congestion.txt: $(TOP_DIR)/route.odb
	sed -n '/GRT-0096/,/GRT-0014/p' $(TOP_DIR)/logs/route.log > $@

# Hold ECO on the routed database, then fill, checks and the final database,
# DEF, netlist and SPEF
$(eval $(call top_back_stage,eco,eco,$(TOP_DIR)/route.odb,$(TOP_DIR)/route.digest))
$(eval $(call top_back_stage,finish,final,$(TOP_DIR)/eco.odb,$(TOP_DIR)/eco.digest))
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# GDS with the four slices' GDS, the kit's cell layouts and the empty macros
# merged by KLayout, and a picture drawn from it
$(TOP_DIR)/gds.digest: $(TOP_DIR)/final.odb $(SLICE_DIR)/final.gds FORCE
	$(call digest,$(TOP_DIR)/final.digest $(SLICE_DIR)/gds.digest flow/top/gds.py flow/top/picture.py,$(KLAYOUT_VERSION) $(TOP_MACROS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.digest
	klayout -zz -rd def_file=$(TOP_DIR)/final.def -rd slice_lef=$(VIEWS_DIR)/mre_slice.lef \
	  -rd slice_gds=$(SLICE_DIR)/final.gds -rd macros="$(TOP_MACROS)" -rd gds_file=$@ \
	  -r flow/top/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(TOP_DIR)/logs/gds.log || true

$(TOP_DIR)/reports/layout.png: $(TOP_DIR)/final.gds
	klayout -zz -rd gds_file=$< -rd picture=$@ -rd width=1600 -r flow/top/picture.py \
	  > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# Hand-off views of the routed top: GDS, abstract LEF, Liberty of each corner in
# a session of its own, netlist and SPEF
$(TOP_VIEWS_DIR)/views.digest: $(TOP_DIR)/final.gds FORCE
	$(call digest,$(TOP_DIR)/final.digest $(TOP_DIR)/gds.digest flow/top/views.tcl $(LAYOUT_COMMON) $(TOP_FLOW_SDC),$(LAYOUT_VERSION) $(TOP_MACROS) $(VIEW_CORNERS))

$(TOP_VIEWS_DIR)/mre_top.lef: $(TOP_VIEWS_DIR)/views.digest
	@rm -f $(TOP_VIEWS_DIR)/mre_top*
	$(foreach corner,$(VIEW_CORNERS),\
	  STAGE_IN=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef CORNER=$(corner) FLOW_SDC=$(TOP_FLOW_SDC) \
	  VIEW_SDC=$(TOP_VIEWS_DIR)/view.sdc VIEW_OUT=$(TOP_VIEWS_DIR)/mre_top_$(corner).lib \
	  SLICE_LEF=$(VIEWS_DIR)/mre_slice.lef SLICE_VIEWS=$(VIEWS_DIR)/mre_slice MACROS="$(TOP_MACROS)" \
	  $(if $(filter SS,$(corner)),LEF_OUT=$@) \
	  $(LAYOUT) -log $(TOP_DIR)/logs/views_$(corner).log flow/top/views.tcl &&) true
	cp $(TOP_DIR)/final.gds $(TOP_VIEWS_DIR)/mre_top.gds
	cp $(TOP_DIR)/final.v $(TOP_VIEWS_DIR)/mre_top.v
	cp $(TOP_DIR)/final.spef $(TOP_VIEWS_DIR)/mre_top.spef
	@test -s $@
