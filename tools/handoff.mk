# Hand-off folders build/handoff/REVISION/LEVEL/, and the pruned top's views (laypnr)

HANDOFF_DIR := build/handoff
PRUNE_TOP_VIEWS_DIR := $(PRUNE_TOP_DIR)/views
HANDOFF_MODES := func shift

.PHONY: handoff prune-top-views

prune-top-views: $(PRUNE_TOP_VIEWS_DIR)/mre_top.lef

# Pruned top views: the base top's routed database and SPEF, timed with the
# pruned slice's views, one corner a session as for the base top
$(PRUNE_TOP_VIEWS_DIR)/views.digest: $(TOP_DIR)/final.odb $(PRUNE_VIEWS_DIR)/mre_slice.lef FORCE
	$(call digest,$(TOP_DIR)/final.digest $(PRUNE_VIEWS_DIR)/views.digest flow/top/views.tcl $(LAYOUT_COMMON) $(TOP_FLOW_SDC) constraints/mre_top_func.sdc constraints/mre_top_shift.sdc,$(LAYOUT_VERSION) $(TOP_MACROS) $(VIEW_CORNERS))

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
	cp constraints/mre_top_func.sdc $(PRUNE_TOP_VIEWS_DIR)/mre_top_func.sdc
	cp constraints/mre_top_shift.sdc $(PRUNE_TOP_VIEWS_DIR)/mre_top_shift.sdc
	@test -s $@

# The views rules write every Liberty view of a folder with its LEF.
$(foreach views,$(VIEWS_DIR)/mre_slice $(PRUNE_VIEWS_DIR)/mre_slice $(TOP_VIEWS_DIR)/mre_top $(PRUNE_TOP_VIEWS_DIR)/mre_top,\
  $(eval $(foreach corner,$(VIEW_CORNERS),$(views)_$(corner).lib): $(views).lef))

# The commit the folders are built at, rewritten only when it changes
$(HANDOFF_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD; git status --porcelain --untracked-files=no | sed -n '1s/.*/changed/p'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call handoff_files,LEVEL,GDS,VIEWS_DIR,LAYOUT_DIR) gives NAME:SOURCE for each
# file of a folder. The SPEF is the one extraction under each corner's name.
handoff_files = $(1).gds:$(2) $(1).lef:$(3)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib:$(3)/$(1)_$(corner).lib) \
  $(1).v:$(4)/final.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).spef:$(4)/final.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc:constraints/$(1)_$(mode).sdc)

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_folder,REVISION,LEVEL,GDS,VIEWS_DIR,LAYOUT_DIR,VIEWS_SCRIPT[,SLICE_VIEWS_DIR])
define handoff_folder
$(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5)),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(2)/$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

$(HANDOFF_DIR)/$(1)/$(2)/README.txt: $(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5)),$(HANDOFF_DIR)/$(1)/$(2)/$(firstword $(subst :, ,$(pair)))) \
  $(HANDOFF_DIR)/commit scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --folder $$(@D) --level $(2) --revision $(1) --commit-file $(HANDOFF_DIR)/commit \
	  --layout $(5) --views-script $(6) $(if $(7),--slice-views $(7)) \
	  $(foreach pair,$(call handoff_files,$(2),$(3),$(4),$(5)),--file $(subst :, ,$(pair)))
endef

$(eval $(call handoff_folder,base,mre_slice,$(SLICE_DIR)/final.gds,$(VIEWS_DIR),$(SLICE_DIR),flow/slice/abstract.tcl))
$(eval $(call handoff_folder,prune,mre_slice,$(PRUNE_SLICE_DIR)/final.gds,$(PRUNE_VIEWS_DIR),$(PRUNE_SLICE_DIR),flow/slice/abstract.tcl))
$(eval $(call handoff_folder,base,mre_top,$(TOP_DIR)/final.gds,$(TOP_VIEWS_DIR),$(TOP_DIR),flow/top/views.tcl,$(VIEWS_DIR)))
$(eval $(call handoff_folder,prune,mre_top,$(PRUNE_TOP_DIR)/final.gds,$(PRUNE_TOP_VIEWS_DIR),$(TOP_DIR),flow/top/views.tcl,$(PRUNE_VIEWS_DIR)))

handoff: $(foreach revision,base prune,$(foreach level,mre_slice mre_top,$(HANDOFF_DIR)/$(revision)/$(level)/README.txt))
