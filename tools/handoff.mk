# Hand-off folders build/handoff/REVISION/LEVEL/, and the pruned top's views (laypnr)

HANDOFF_DIR := build/handoff
PRUNE_TOP_VIEWS_DIR := $(PRUNE_TOP_DIR)/views
HANDOFF_MODES := func shift

.PHONY: handoff prune-top-views handoff-sdc-check handoff-sdc-test

prune-top-views: $(PRUNE_TOP_VIEWS_DIR)/mre_top.lef

# Pruned top views: the base top's routed database and SPEF, timed with the
# pruned slice's views, one corner a session as for the base top
$(PRUNE_TOP_VIEWS_DIR)/views.digest: $(TOP_DIR)/final.odb $(PRUNE_VIEWS_DIR)/mre_slice.lef FORCE
	$(call digest,$(TOP_DIR)/final.digest $(PRUNE_VIEWS_DIR)/views.digest flow/top/views.tcl $(LAYOUT_COMMON) $(TOP_FLOW_SDC),$(LAYOUT_VERSION) $(TOP_MACROS) $(VIEW_CORNERS))

$(PRUNE_TOP_VIEWS_DIR)/mre_top.lef: $(PRUNE_TOP_VIEWS_DIR)/views.digest
	@mkdir -p $(PRUNE_TOP_DIR)/logs
	@rm -f $(PRUNE_TOP_VIEWS_DIR)/mre_top*
	$(foreach corner,$(VIEW_CORNERS),\
	  STAGE_IN=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final.spef CORNER=$(corner) FLOW_SDC=$(TOP_FLOW_SDC) \
	  VIEW_SDC=$(PRUNE_TOP_VIEWS_DIR)/view.sdc VIEW_OUT=$(PRUNE_TOP_VIEWS_DIR)/mre_top_$(corner).lib \
	  SLICE_LEF=$(PRUNE_VIEWS_DIR)/mre_slice.lef SLICE_VIEWS=$(PRUNE_VIEWS_DIR)/mre_slice MACROS="$(TOP_MACROS)" \
	  $(if $(filter SS,$(corner)),LEF_OUT=$@) \
	  $(LAYOUT) -log $(PRUNE_TOP_DIR)/logs/views_$(corner).log flow/top/views.tcl &&) true
	cp $(TOP_DIR)/final.v $(PRUNE_TOP_VIEWS_DIR)/mre_top.v
	cp $(TOP_DIR)/final.spef $(PRUNE_TOP_VIEWS_DIR)/mre_top.spef
	@test -s $@

# The views rules write every Liberty view of a folder with its LEF.
$(foreach views,$(VIEWS_DIR)/mre_slice $(PRUNE_VIEWS_DIR)/mre_slice $(TOP_VIEWS_DIR)/mre_top $(PRUNE_TOP_VIEWS_DIR)/mre_top,\
  $(eval $(foreach corner,$(VIEW_CORNERS),$(views)_$(corner).lib): $(views).lef))

# The commit the folders are built at, rewritten only when it changes
$(HANDOFF_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD; git status --porcelain --untracked-files=no | sed -n '1s/.*/changed/p'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Hand-off SDC of each mode, written from the routed database and its SPEF with
# the mode's constraints, so that the port delays' reference pin is resolved.
# $(call handoff_sdc,SDC_DIR,LEVEL,MODE,LAYOUT_DIR,MACROS[,SLICE_VIEWS_DIR])
define handoff_sdc
$(1)/$(2)_$(3).digest: $(4)/final.odb $(if $(6),$(6)/mre_slice.lef) FORCE
	$$(call digest,$(4)/final.digest $(if $(6),$(6)/views.digest) scripts/handoff_sdc.tcl flow/common/kit.tcl constraints/$(2)_$(3).sdc $(SDC_HELPER),$(LAYOUT_VERSION) $(5))

$(1)/$(2)_$(3).sdc: $(1)/$(2)_$(3).digest
	STAGE_IN=$(4)/final.odb SPEF=$(4)/final.spef MODE_SDC=constraints/$(2)_$(3).sdc SDC_OUT=$$@ MACROS="$(5)" \
	  $(if $(6),SLICE_VIEWS=$(6)/mre_slice) $(LAYOUT) -log $(1)/$(2)_$(3).log scripts/handoff_sdc.tcl > /dev/null
	@grep -E '^# (SS|TT|FF) ' $$@
endef

$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(SLICE_DIR)/sdc,mre_slice,$(mode),$(SLICE_DIR),$(SLICE_MACROS)))\
  $(eval $(call handoff_sdc,$(PRUNE_SLICE_DIR)/sdc,mre_slice,$(mode),$(PRUNE_SLICE_DIR),$(SLICE_MACROS)))\
  $(eval $(call handoff_sdc,$(TOP_DIR)/sdc,mre_top,$(mode),$(TOP_DIR),$(TOP_MACROS),$(VIEWS_DIR)))\
  $(eval $(call handoff_sdc,$(PRUNE_TOP_DIR)/sdc,mre_top,$(mode),$(TOP_DIR),$(TOP_MACROS),$(PRUNE_VIEWS_DIR))))

# $(call handoff_files,LEVEL,GDS,VIEWS_DIR,LAYOUT_DIR,SDC_DIR) gives NAME:SOURCE for
# each file of a folder. The SPEF is the one extraction under each corner's name.
handoff_files = $(1).gds:$(2) $(1).lef:$(3)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:$(3)/$(1)_$(corner).lib) \
  $(1).v:$(4)/final.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef:$(4)/final.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:$(5)/$(1)_$(mode).sdc)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Each SDC of a folder is read at every corner in a session of its own, with the
# folder's netlist and SPEF and the kit's Liberty, the top's with its slice's
# Liberty from the same revision. $(call handoff_sdc_check,REVISION,LEVEL,MACROS)
define handoff_sdc_check
$(HANDOFF_DIR)/checks/$(1)_$(2).pass: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc) \
  $(HANDOFF_DIR)/$(1)/$(2)/$(2).v $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef) \
  $(if $(filter mre_top,$(2)),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)/mre_slice/mre_slice_$(corner).lib)) \
  scripts/check_handoff_sdc.tcl scripts/targets/report.tcl flow/common/kit.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(mode).sdc CORNER=$(corner) LEVEL=$(2) MACROS="$(3)" \
	  NETLIST=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).spef \
	  $(if $(filter mre_top,$(2)),SLICE_LIB=$(HANDOFF_DIR)/$(1)/mre_slice/mre_slice_$(corner).lib) \
	  $(LAYOUT) scripts/check_handoff_sdc.tcl > $$(@D)/$(1)_$(2)_$(mode)_$(corner).log 2>&1 \
	  || { grep '^FAIL' $$(@D)/$(1)_$(2)_$(mode)_$(corner).log || tail -5 $$(@D)/$(1)_$(2)_$(mode)_$(corner).log; exit 1; };))
	@echo "hand-off SDC of $(1)/$(2) read at $(VIEW_CORNERS) in both modes, every query matched and the slacks as written"
	@touch $$@
endef

# $(call handoff_folder,REVISION,LEVEL,GDS,VIEWS_DIR,LAYOUT_DIR,SDC_DIR,MACROS,VIEWS_SCRIPT[,SLICE_VIEWS_DIR])
define handoff_folder
$(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5),$(6)),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(2)/$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
$(eval $(call handoff_sdc_check,$(1),$(2),$(7)))

$(HANDOFF_DIR)/$(1)/$(2)/README.txt: $(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5),$(6)),$(HANDOFF_DIR)/$(1)/$(2)/$(firstword $(subst :, ,$(pair)))) \
  $(HANDOFF_DIR)/checks/$(1)_$(2).pass $(HANDOFF_DIR)/commit scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --folder $$(@D) --level $(2) --revision $(1) --commit-file $(HANDOFF_DIR)/commit \
	  --layout $(5) --views-script $(8) $(if $(9),--slice-views $(9)) \
	  $(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5),$(6)),--file $(subst :, ,$(pair)))
endef

$(eval $(call handoff_folder,base,mre_slice,$(SLICE_DIR)/final.gds,$(VIEWS_DIR),$(SLICE_DIR),$(SLICE_DIR)/sdc,$(SLICE_MACROS),flow/slice/abstract.tcl))
$(eval $(call handoff_folder,prune,mre_slice,$(PRUNE_SLICE_DIR)/final.gds,$(PRUNE_VIEWS_DIR),$(PRUNE_SLICE_DIR),$(PRUNE_SLICE_DIR)/sdc,$(SLICE_MACROS),flow/slice/abstract.tcl))
$(eval $(call handoff_folder,base,mre_top,$(TOP_DIR)/final.gds,$(TOP_VIEWS_DIR),$(TOP_DIR),$(TOP_DIR)/sdc,$(TOP_MACROS),flow/top/views.tcl,$(VIEWS_DIR)))
$(eval $(call handoff_folder,prune,mre_top,$(PRUNE_TOP_DIR)/final.gds,$(PRUNE_TOP_VIEWS_DIR),$(TOP_DIR),$(PRUNE_TOP_DIR)/sdc,$(TOP_MACROS),flow/top/views.tcl,$(PRUNE_VIEWS_DIR)))

handoff: $(foreach revision,base prune,$(foreach level,mre_slice mre_top,$(HANDOFF_DIR)/$(revision)/$(level)/README.txt))

handoff-sdc-check: $(foreach revision,base prune,$(foreach level,mre_slice mre_top,$(HANDOFF_DIR)/checks/$(revision)_$(level).pass))

# Bad inputs: SDC files that the check must fail, read with the base slice's folder
handoff-sdc-test: $(HANDOFF_DIR)/base/mre_slice/README.txt
	LAYOUT="$(LAYOUT)" MACROS="$(SLICE_MACROS)" sh tests/handoff_sdc/run.sh
