# Tool command lines for synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

LAYOUT := laypnr -threads 4 -no_splash -exit

# synthesis of the slice
$(SYNTH_DIR)/mre_slice.digest: FORCE
	$(call digest,$(RTL) tools/synth.tcl $(SLICE_FLOW_SDC) $(SDC_HELPER),$(SYNTHESIS_VERSION))

$(SLICE_NETLIST): $(SYNTH_DIR)/mre_slice.digest
	gatesyn tools/synth.tcl mre_slice $(SYNTH_DIR) > $(SYNTH_DIR)/mre_slice.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/mre_slice.log; exit 1; }
	@grep -E '^(Note|Warning): \[(FLOW-040|OUT-012|SEQ-011)\]' $(SYNTH_DIR)/mre_slice.log || true

# synthesis of the top, with the hardened slice as a black box
$(SYNTH_DIR)/mre_top.digest: FORCE
	$(call digest,$(RTL) tools/synth.tcl $(TOP_FLOW_SDC) $(SDC_HELPER),$(SYNTHESIS_VERSION))

$(TOP_NETLIST): $(SYNTH_DIR)/mre_top.digest
	gatesyn tools/synth.tcl mre_top $(SYNTH_DIR) mre_slice > $(SYNTH_DIR)/mre_top.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/mre_top.log; exit 1; }
	@grep -E '^(Note|Warning): \[(FLOW-040|OUT-012|SEQ-011)\]' $(SYNTH_DIR)/mre_top.log || true

# Slice layout, one laypnr run a stage. $(call slice_stage,STAGE,INPUT,INPUT_DIGEST[,SETTINGS])
# SETTINGS are environment assignments for laypnr's own options, which count in the digest.
define slice_stage
$(SLICE_DIR)/$(1).digest: $(2) FORCE
	$$(call digest,$(3) flow/slice/$(1).tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS) $(4))

$(SLICE_DIR)/$(1).odb: $(SLICE_DIR)/$(1).digest
	@mkdir -p $(SLICE_DIR)/logs
	STAGE_IN=$(2) STAGE_OUT=$$@ NETLIST=$(SLICE_NETLIST) FLOW_SDC=$(SLICE_FLOW_SDC) \
	  MACROS="$(SLICE_MACROS)" REPORTS=$(SLICE_DIR)/reports $(4) \
	  $(LAYOUT) -log $(SLICE_DIR)/logs/$(1).log flow/slice/$(1).tcl
endef

$(eval $(call slice_stage,floorplan,$(SLICE_NETLIST),$(SYNTH_DIR)/mre_slice.digest))
$(eval $(call slice_stage,power_grid,$(SLICE_DIR)/floorplan.odb,$(SLICE_DIR)/floorplan.digest))
$(eval $(call slice_stage,scan_swap,$(SLICE_DIR)/power_grid.odb,$(SLICE_DIR)/power_grid.digest))
$(eval $(call slice_stage,global_place,$(SLICE_DIR)/scan_swap.odb,$(SLICE_DIR)/scan_swap.digest))
$(eval $(call slice_stage,scan_stitch,$(SLICE_DIR)/global_place.odb,$(SLICE_DIR)/global_place.digest))
$(eval $(call slice_stage,detail_place,$(SLICE_DIR)/scan_stitch.odb,$(SLICE_DIR)/scan_stitch.digest flow/slice/spare_cells.tcl))

slice-cts: $(SLICE_DIR)/cts.odb
slice-route: $(SLICE_DIR)/route.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-finish: $(SLICE_DIR)/final.odb
slice-gds: $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/layout.png
slice-views: $(SLICE_DIR)/views/mre_slice.lef

# The tree builder spends skew on timing unless -max_skew bounds it. 30 ps keeps the
# port registers well inside sign-off's 62.5 ps of the mean arrival at every corner.
SLICE_CTS_ARGS := -max_skew 30
$(eval $(call slice_stage,cts,$(SLICE_DIR)/detail_place.odb,$(SLICE_DIR)/detail_place.digest,CTS_ARGS="$(SLICE_CTS_ARGS)"))
$(eval $(call slice_stage,route,$(SLICE_DIR)/cts.odb,$(SLICE_DIR)/cts.digest))
$(eval $(call slice_stage,eco,$(SLICE_DIR)/route.odb,$(SLICE_DIR)/route.digest))

# Fill, checks and the final database, DEF, netlist and SPEF
$(SLICE_DIR)/final.digest: $(SLICE_DIR)/eco.odb FORCE
	$(call digest,$(SLICE_DIR)/eco.digest flow/slice/finish.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS))

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/final.digest
	@mkdir -p $(SLICE_DIR)/logs
	STAGE_IN=$(SLICE_DIR)/eco.odb STAGE_OUT=$@ FLOW_SDC=$(SLICE_FLOW_SDC) \
	  MACROS="$(SLICE_MACROS)" REPORTS=$(SLICE_DIR)/reports \
	  $(LAYOUT) -log $(SLICE_DIR)/logs/finish.log flow/slice/finish.tcl

$(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef: $(SLICE_DIR)/final.odb

# GDS with the kit's cell layouts merged by KLayout, and a picture. The macros have
# no layout in the kit and stay empty cells.
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

$(SLICE_DIR)/gds.digest: $(SLICE_DIR)/final.odb FORCE
	$(call digest,$(SLICE_DIR)/final.digest flow/slice/gds.py,$(KLAYOUT_VERSION) $(SLICE_MACROS))

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.digest
	klayout -zz -rd design=mre_slice -rd def_file=$(SLICE_DIR)/final.def -rd macros="$(SLICE_MACROS)" \
	  -rd gds_file=$@ -r flow/slice/gds.py > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(SLICE_DIR)/logs/gds.log || true

$(SLICE_DIR)/reports/layout.png: $(SLICE_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_DIR)/final.def PICTURE=$@ \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(SLICE_DIR)/logs/picture.log 2>&1

# Views for the top from the routed slice: abstract LEF, Liberty of each corner in a
# session of its own, netlist and SPEF
VIEWS_DIR := $(SLICE_DIR)/views
VIEW_CORNERS := SS TT FF

$(VIEWS_DIR)/views.digest: $(SLICE_DIR)/final.odb FORCE
	$(call digest,$(SLICE_DIR)/final.digest flow/slice/abstract.tcl $(LAYOUT_COMMON) $(SLICE_FLOW_SDC) $(SDC_HELPER),$(LAYOUT_VERSION) $(SLICE_MACROS) $(VIEW_CORNERS))

$(VIEWS_DIR)/mre_slice.lef: $(VIEWS_DIR)/views.digest
	@rm -f $(VIEWS_DIR)/mre_slice*
	$(foreach corner,$(VIEW_CORNERS),\
	  STAGE_IN=$(SLICE_DIR)/final.odb SPEF=$(SLICE_DIR)/final.spef CORNER=$(corner) FLOW_SDC=$(SLICE_FLOW_SDC) \
	  VIEW_SDC=$(VIEWS_DIR)/view.sdc VIEW_OUT=$(VIEWS_DIR)/mre_slice_$(corner).lib \
	  REPORTS=$(SLICE_DIR)/reports $(if $(filter SS,$(corner)),LEF_OUT=$@) MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log $(SLICE_DIR)/logs/views_$(corner).log flow/slice/abstract.tcl &&) true
	cp $(SLICE_DIR)/final.v $(VIEWS_DIR)/mre_slice.v
	cp $(SLICE_DIR)/final.spef $(VIEWS_DIR)/mre_slice.spef
	@test -s $@

# Equivalence with the RTL. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the build folder's real path with the inputs below.
LIBRARY_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBRARIES := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
comma := ,

# $(call equivalence,FOLDER,TOP,NETLIST,HINTS,MACROS,REFERENCE_OPTIONS,JOB_LINES)
define equivalence
	@rm -rf $(1)/in $(1)/pass
	@mkdir -p $(1)/in
	@echo "gatesyn ref --top $(2) .. -o $(1)/in/ref.v"
	@gatesyn ref --top $(2) $(foreach library,$(SS_LIBRARIES) $(foreach macro,$(5),$(LIBRARY_DIR)/$(macro).lib),--lib $(library)) \
	  $(6) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL) > $(1)/ref.log 2>&1 || { tail -5 $(1)/ref.log; exit 1; }
	@cp $(3) $(1)/in/net.v
	@cp -r $(4) $(1)/in/hints
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach library,$(SS_LIBRARIES) $(foreach macro,$(5),$(LIBRARY_DIR)/$(macro).lib),'$(library)'))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock_gates: as_enables" "clock: ['clk']" \
	  "hints: ['in/hints']" "threads: 4" "budget_wall_s: 1800" $(7) > $(1)/job.yaml
	cd $$(readlink -f $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*[^:]*' $(1)/eqcheck.log
	@touch $(1)/pass
endef

$(SYNTH_DIR)/mre_slice.equivalence.digest: $(SLICE_NETLIST) FORCE
	$(call digest,$(SYNTH_DIR)/mre_slice.digest,$(EQUIVALENCE_VERSION) $(SLICE_MACROS))

$(SYNTH_DIR)/mre_slice.equivalence/pass: $(SYNTH_DIR)/mre_slice.equivalence.digest
	$(call equivalence,$(SYNTH_DIR)/mre_slice.equivalence,mre_slice,$(SLICE_NETLIST),$(SYNTH_DIR)/mre_slice.hints,$(SLICE_MACROS),,)

# The placed netlist has its scan chains, so scan_en is held low and the scan
# outputs are compared on neither side.
$(SLICE_DIR)/equivalence.digest: $(SLICE_DIR)/detail_place.odb FORCE
	$(call digest,$(SLICE_DIR)/detail_place.digest tools/equivalence_netlist.tcl,$(EQUIVALENCE_VERSION) $(LAYOUT_VERSION) $(SLICE_MACROS))

$(SLICE_DIR)/equivalence/pass: $(SLICE_DIR)/equivalence.digest
	@mkdir -p $(SLICE_DIR)/equivalence
	STAGE_IN=$(SLICE_DIR)/detail_place.odb NETLIST_OUT=$(SLICE_DIR)/equivalence/placed.v MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log $(SLICE_DIR)/logs/equivalence_netlist.log tools/equivalence_netlist.tcl > /dev/null
	$(call equivalence,$(SLICE_DIR)/equivalence,mre_slice,$(SLICE_DIR)/equivalence/placed.v,$(SYNTH_DIR)/mre_slice.hints,$(SLICE_MACROS),--remove-port scan_out,"constants: {scan_en: 0}")
