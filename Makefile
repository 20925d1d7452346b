# Haddock-MRE: synthesis and layout of the slice and the top

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

SYNTH_DIR := build/synth
SLICE_DIR := build/mre_slice

RTL := rtl/mre_pkg.sv $(filter-out rtl/mre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_HELPER := /opt/signoff/sdc.tcl
LAYOUT_COMMON := $(sort $(wildcard flow/common/*.tcl))

SLICE_NETLIST := $(SYNTH_DIR)/mre_slice.v
SLICE_FLOW_SDC := constraints/mre_slice_flow.sdc
SLICE_MACROS := fakeram_256x128 fakeregfile_128x64

TOP_NETLIST := $(SYNTH_DIR)/mre_top.v
TOP_FLOW_SDC := constraints/mre_top_flow.sdc

.DELETE_ON_ERROR:
.PHONY: all slice FORCE
.PHONY: slice-synth slice-floorplan slice-power-grid slice-scan-swap slice-global-place
.PHONY: slice-scan-stitch slice-place slice-synth-equivalence slice-equivalence clean-slice
.PHONY: top top-synth ci floorplan-check floorplan-check-test floorplan-check-final scan-leaves-test
.PHONY: placement-check-test feed-points feed-points-check feed-points-test
.PHONY: pictures signoff
.PHONY: slice-cts slice-route slice-eco slice-finish slice-gds slice-views

all: slice top prune-slice prune-top-gds handoff

slice: slice-gds slice-views

top: top-gds top-views

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-power-grid: $(SLICE_DIR)/power_grid.odb
slice-scan-swap: $(SLICE_DIR)/scan_swap.odb
slice-global-place: $(SLICE_DIR)/global_place.odb
slice-scan-stitch: $(SLICE_DIR)/scan_stitch.odb
slice-place: $(SLICE_DIR)/detail_place.odb
slice-synth-equivalence: $(SYNTH_DIR)/mre_slice.equivalence/pass
slice-equivalence: $(SLICE_DIR)/equivalence/pass

# The top's layout stages follow the slice's pattern once its floorplan exists.
top-synth: $(TOP_NETLIST)

# checks
ci:
	bash scripts/ci.sh

# Both revisions of every level to GDS and views, then the sign-off command on
# each, one whole run at a time, then the project's own checks on the final
# layouts. Outside CI; it takes several hours.
signoff: all
	bash scripts/signoff.sh

floorplan-check: $(SLICE_DIR)/detail_place.odb
	FLOORPLAN_DEF=$(SLICE_DIR)/detail_place.def $(LAYOUT) scripts/check_floorplan.tcl

floorplan-check-test: $(SLICE_DIR)/detail_place.odb
	LAYOUT="$(LAYOUT)" sh tests/floorplan/run.sh

# The chains are restitched after the clock tree, so the routed slice is checked too.
floorplan-check-final: $(SLICE_DIR)/final.def
	FLOORPLAN_DEF=$(SLICE_DIR)/final.def $(LAYOUT) scripts/check_floorplan.tcl

# The scan restitch on the placed slice, and on broken chains that it must refuse
scan-leaves-test: $(SLICE_DIR)/detail_place.odb
	STAGE_IN=$(SLICE_DIR)/detail_place.odb FLOW_SDC=$(SLICE_FLOW_SDC) MACROS="$(SLICE_MACROS)" \
	  LAYOUT="$(LAYOUT)" sh tests/scan/leaves_test.sh

# The layout stages' unclocked register rule on the placed slice, and on
# registers unclocked in the session
placement-check-test: $(SLICE_DIR)/detail_place.odb
	STAGE_IN=$< FLOW_SDC=$(SLICE_FLOW_SDC) MACROS="$(SLICE_MACROS)" \
	  $(LAYOUT) -log build/placement_check.log tests/placement/unclocked.tcl > /dev/null \
	  || { grep -E '^(PASS|FAIL|[0-9]+ passed)|Error' build/placement_check.log; exit 1; }
	@grep -E '^(PASS|FAIL|[0-9]+ passed)' build/placement_check.log

# The top's feed points in its sign-off configuration, copied from the power
# grid stage's report. The check fails when the two differ.
feed-points: build/mre_top/power_grid.odb
	python3 scripts/feed_points.py

feed-points-check: build/mre_top/power_grid.odb
	python3 scripts/feed_points.py --check

feed-points-test: build/mre_top/power_grid.odb
	sh tests/feed_points/run.sh

clean-slice:
	rm -rf $(SLICE_DIR) $(SYNTH_DIR)/mre_slice.*

# Every stage keeps a digest of what it reads (sources, scripts, constraints,
# settings and the tools' versions) and runs again only when that digest changes,
# not when file dates do, since the checkout is laid anew for each session.
# $(call digest,FILES,WORDS) writes the digest of the files' contents and the words
# to the target, and leaves the target's date alone when the digest is unchanged.
define digest
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FORCE:

include tools/flow.mk
include tools/top.mk
include tools/sim.mk
include tools/targets.mk
-include models/model.mk
include eco/prune.mk
include tools/handoff.mk
include tools/measure.mk

# README pictures, drawn at twice the size and scaled down so that cells show
pictures: $(SLICE_DIR)/detail_place.odb build/mre_top/detail_place.odb
	QT_QPA_PLATFORM=offscreen DEF=build/mre_top/detail_place.def EXTRA_LEF=$(SLICE_DIR)/abstract.lef \
	  PICTURE=build/mre_top/layout.png openroad -exit -no_splash scripts/layout_picture.tcl
	convert build/mre_top/layout.png -resize 1400x -colors 64 doc/images/mre_top.png
