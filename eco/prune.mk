# Source-pruning revision: a copy of rtl/, tb/ and designs/ with eco/prune.patch
# applied, under build/prune/src/

PRUNE_DIR := build/prune
PRUNE_SRC := $(PRUNE_DIR)/src
PRUNE_PATCH := eco/prune.patch
PRUNE_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv designs/*.json))

.PHONY: prune-src prune-patch-check

prune-src: $(PRUNE_SRC)/applied

# The patch must apply without fuzz, so that a base change near a hunk shows up
# here rather than as a quietly shifted edit.
$(PRUNE_SRC)/applied: $(PRUNE_PATCH) $(PRUNE_BASE)
	rm -rf $(PRUNE_SRC)
	mkdir -p $(PRUNE_SRC)
	cp -r rtl tb designs $(PRUNE_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(PRUNE_SRC) < $(PRUNE_PATCH)
	touch $@
