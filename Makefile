# four lanes, the count nearest the planned size (see the synthesis record in runs/)
LANES ?= 4
export LANES

include tools/synthesis.mk
include tools/layout.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(CURDIR)/$(SYNTH_NETLIST)
SDC ?= $(CURDIR)/constraints/func.sdc
LAYOUT_DIR := $(CURDIR)/build/layout
export PLATFORM_DIR NETLIST SDC LAYOUT_DIR

.PHONY: floorplan place cts route eco final picture FORCE

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.gds
picture: runs/layout.png

# a stage reruns when the content of its inputs changes, not their dates
define checksum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETUP := flow/setup.tcl flow/reports.tcl tools/layout.mk $(SDC) $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS := $(NETLIST) $(SETUP) flow/floorplan.tcl flow/scan_swap.tcl flow/power_grid.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/floorplan.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(LAYOUT_DIR)/place.odb $(SETUP) flow/cts.tcl flow/scan_reorder.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/cts.odb $(SETUP) flow/route.tcl
ECO_INPUTS := $(LAYOUT_DIR)/route.odb $(SETUP) flow/eco.tcl
FINAL_INPUTS := $(LAYOUT_DIR)/eco.odb $(SETUP) flow/final.tcl flow/stream.py

# The synthesized netlist is remade when the RTL, the constraints or the script change; the layout then runs
# again only if the netlist's content changed.
$(LAYOUT_DIR)/floorplan.sum: FORCE $(if $(filter $(CURDIR)/$(SYNTH_NETLIST),$(NETLIST)),$(SYNTH_NETLIST))
	$(call checksum,$(FLOORPLAN_INPUTS))
$(LAYOUT_DIR)/place.sum: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call checksum,$(PLACE_INPUTS))
$(LAYOUT_DIR)/cts.sum: $(LAYOUT_DIR)/place.odb FORCE
	$(call checksum,$(CTS_INPUTS))
$(LAYOUT_DIR)/route.sum: $(LAYOUT_DIR)/cts.odb FORCE
	$(call checksum,$(ROUTE_INPUTS))
$(LAYOUT_DIR)/eco.sum: $(LAYOUT_DIR)/route.odb FORCE
	$(call checksum,$(ECO_INPUTS))
$(LAYOUT_DIR)/final.sum: $(LAYOUT_DIR)/eco.odb FORCE
	$(call checksum,$(FINAL_INPUTS))

$(LAYOUT_DIR)/%.odb: $(LAYOUT_DIR)/%.sum
	$(LAYPNR) $(LAYPNR_LOG) $(LAYOUT_DIR)/$*.log flow/$*.tcl
	@if $(LAYPNR_UNMATCHED) $(LAYOUT_DIR)/$*.log; then \
	  echo "constraints that match nothing in $*"; rm -f $@; exit 1; fi

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.sum
	$(LAYPNR) $(LAYPNR_LOG) $(LAYOUT_DIR)/final.log flow/final.tcl
	cd $(LAYOUT_DIR) && $(KLAYOUT_PYTHON) $(CURDIR)/flow/stream.py final.def final.gds

# the README's picture, from the final layout
runs/layout.png: $(LAYOUT_DIR)/final.gds flow/picture.tcl
	PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# hand-off views for the top level: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC
VIEWS_DIR := $(CURDIR)/build/views
VIEWS_INPUTS := $(LAYOUT_DIR)/final.gds flow/views.tcl $(SETUP)
.PHONY: views
views: $(VIEWS_DIR)/sdp_top_slow.lib $(VIEWS_DIR)/sdp_top_fast.lib
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/sdp_top.gds
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/sdp_top.spef

# one corner a session, so that the fast view keeps its own clock-to-output
$(VIEWS_DIR)/sdp_top_%.lib: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYPNR) $(LAYPNR_LOG) $(VIEWS_DIR)/$*.log flow/views.tcl

# landing checks, as the continuous integration runs them
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# the whole sign-off from a clean build: layout to GDS, the sign-off command and the project's own checks
SIGNOFF_OUT ?= build/signoff/sdp
signoff: final
	signoff run signoff/sdp.toml --out $(SIGNOFF_OUT) -j 8; status=$$?; \
	$(MAKE) checks || status=1; exit $$status

include checks/checks.mk
include tools/checks.mk
