# Synthesis (gatesyn) and equivalence (eqcheck) of the pruning revision

PRUNE_SYNTH_DIR := $(PRUNE_DIR)/synth
PRUNE_NETLIST := $(PRUNE_SYNTH_DIR)/mre_slice.v
PRUNE_RTL := $(patsubst rtl/%,$(PRUNE_SRC)/rtl/%,$(RTL))

.PHONY: prune-synth prune-synth-equivalence prune-equivalence

prune-synth: $(PRUNE_NETLIST)
prune-synth-equivalence: $(PRUNE_SYNTH_DIR)/equivalence/pass
prune-equivalence: $(PRUNE_SLICE_DIR)/equivalence/pass

$(PRUNE_SYNTH_DIR)/mre_slice.digest: $(PRUNE_SRC)/applied FORCE
	$(call digest,$(PRUNE_RTL) tools/synth.tcl $(SLICE_FLOW_SDC) $(SDC_HELPER),$(SYNTHESIS_VERSION))

# The synthesis script reads rtl/ and constraints/ where it runs, so it runs in
# the patched copy with the base's constraints beside it.
$(PRUNE_NETLIST): $(PRUNE_SYNTH_DIR)/mre_slice.digest
	rm -rf $(PRUNE_SRC)/constraints
	cp -r constraints $(PRUNE_SRC)/
	cd $(PRUNE_SRC) && gatesyn $(CURDIR)/tools/synth.tcl mre_slice $(CURDIR)/$(PRUNE_SYNTH_DIR) \
	  > $(CURDIR)/$(PRUNE_SYNTH_DIR)/mre_slice.log 2>&1 || { tail -20 $(CURDIR)/$(PRUNE_SYNTH_DIR)/mre_slice.log; exit 1; }
	@grep -E '^(Note|Warning): \[(FLOW-040|OUT-012|SEQ-011)\]' $(PRUNE_SYNTH_DIR)/mre_slice.log || true

# Both checks compare with the patched RTL. The RTL list is private to each
# target, so that the base's stages that they depend on keep their own.
$(PRUNE_SYNTH_DIR)/equivalence.digest: $(PRUNE_NETLIST) FORCE
	$(call digest,$(PRUNE_SYNTH_DIR)/mre_slice.digest,$(EQUIVALENCE_VERSION) $(SLICE_MACROS))

$(PRUNE_SYNTH_DIR)/equivalence/pass: private RTL := $(PRUNE_RTL)
$(PRUNE_SYNTH_DIR)/equivalence/pass: $(PRUNE_SYNTH_DIR)/equivalence.digest
	$(call equivalence,$(PRUNE_SYNTH_DIR)/equivalence,mre_slice,$(PRUNE_NETLIST),$(PRUNE_SYNTH_DIR)/mre_slice.hints,$(SLICE_MACROS),,)

# The ECO's routed netlist, before fill, with its chains: scan_en is held low and
# the scan outputs are compared on neither side.
$(PRUNE_SLICE_DIR)/equivalence.digest: $(PRUNE_SLICE_DIR)/route.odb FORCE
	$(call digest,$(PRUNE_SLICE_DIR)/route.digest tools/equivalence_netlist.tcl,$(EQUIVALENCE_VERSION) $(LAYOUT_VERSION) $(SLICE_MACROS))

$(PRUNE_SLICE_DIR)/equivalence/pass: private RTL := $(PRUNE_RTL)
$(PRUNE_SLICE_DIR)/equivalence/pass: $(PRUNE_SLICE_DIR)/equivalence.digest
	@mkdir -p $(PRUNE_SLICE_DIR)/equivalence
	STAGE_IN=$(PRUNE_SLICE_DIR)/route.odb NETLIST_OUT=$(PRUNE_SLICE_DIR)/equivalence/routed.v MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log $(PRUNE_SLICE_DIR)/logs/equivalence_netlist.log tools/equivalence_netlist.tcl > /dev/null
	$(call equivalence,$(PRUNE_SLICE_DIR)/equivalence,mre_slice,$(PRUNE_SLICE_DIR)/equivalence/routed.v,$(PRUNE_SYNTH_DIR)/mre_slice.hints,$(SLICE_MACROS),--remove-port scan_out,"constants: {scan_en: 0}")
