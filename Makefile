# four lanes, the count nearest the planned size (see the synthesis record in runs/)
LANES ?= 4
export LANES

# Synthesis and layout close the 1.1 GHz grade. Sign-off times each configuration at its own period.
CORE_PERIOD_PS ?= 909
export CORE_PERIOD_PS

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

SETUP := flow/setup.tcl flow/cells.tcl flow/reports.tcl tools/repair_options.tcl tools/layout.mk $(SDC) $(wildcard constraints/*.sdc)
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
	$(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) $(LAYOUT_DIR)/$*.log flow/$*.tcl
	@if $(LAYOUT_UNMATCHED) $(LAYOUT_DIR)/$*.log; then \
	  echo "constraints that match nothing in $*"; rm -f $@; exit 1; fi

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.sum
	$(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) $(LAYOUT_DIR)/final.log flow/final.tcl
	cd $(LAYOUT_DIR) && $(KLAYOUT_PYTHON) $(CURDIR)/flow/stream.py final.def final.gds

# the README's picture, from the final layout
runs/layout.png: $(LAYOUT_DIR)/final.gds flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py $(LAYOUT_DIR)/final.def $@

# hand-off views for the top level: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, and the SDC
# of each mode
VIEWS_DIR := $(CURDIR)/build/views
VIEWS_INPUTS := $(LAYOUT_DIR)/final.gds flow/views.tcl $(SETUP)
.PHONY: views
views: $(VIEWS_DIR)/sdp_top_slow.lib $(VIEWS_DIR)/sdp_top_fast.lib $(VIEWS_DIR)/sdp_top_shift.sdc
	cp $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/sdp_top.gds
	cp $(LAYOUT_DIR)/final.spef $(VIEWS_DIR)/sdp_top.spef

# One corner a session, so that the fast view keeps its own clock-to-output. The slow session also writes the
# abstract, the netlist and the constraints of mode func at 1.0 GHz (sdp_top_func.sdc) and at the 1.1 GHz
# grade (sdp_top_func_1g1.sdc).
$(VIEWS_DIR)/sdp_top_%.lib: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEW_MODE=func VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) $(VIEWS_DIR)/$*.log flow/views.tcl

# the constraints of mode shift, from a session of their own
$(VIEWS_DIR)/sdp_top_shift.sdc: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEW_MODE=shift SDC=$(CURDIR)/constraints/shift.sdc VIEWS_DIR=$(VIEWS_DIR) \
	  $(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) $(VIEWS_DIR)/shift.log flow/views.tcl

# The views read back as the top level reads them: abstract and stream at a small top, both timing models
# against the port budgets with the top's registers at the block registers' arrival that the netlist gives at
# each corner, and the netlist with its parasitics in each mode. Outside the landing checks.
# A top level built for release 1.2 keeps its tree, so the models are also read with the top's registers at
# release 1.2's arrivals, the tables checks/release_1.2_arrival_*.tsv that checks/views_arrival.tcl measured on
# release 1.2's views (run views-12).
CHECKED_VIEWS ?= $(VIEWS_DIR)
VIEWS_CHECK_OUT ?= $(CURDIR)/build/views-check
VIEWS_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CHECKED_VIEWS) TOP=$(CURDIR)/checks/views_top.v
VIEWS_CHECK_LINES = grep -E '^(ok|FAIL|VIEWS|group|query|score|load|register|scan|scan_cfg|rst_n|cfg_rst_n|insertion) |^     [^ ]|^Error|^\[ERROR'

# $(call views_step,LOG,COMMAND): one read-back step, its result lines shown, its failure kept
views_step = $(2) > $(VIEWS_CHECK_OUT)/$(1) 2>&1 || status=1; $(VIEWS_CHECK_LINES) $(VIEWS_CHECK_OUT)/$(1);

.PHONY: views-check views-check-selftest
views-check: $(if $(filter $(VIEWS_DIR),$(CHECKED_VIEWS)),views)
	@mkdir -p $(VIEWS_CHECK_OUT)
	@rm -f $(VIEWS_CHECK_OUT)/timing_slow.tsv $(VIEWS_CHECK_OUT)/timing_fast.tsv \
	  $(VIEWS_CHECK_OUT)/arrival_slow.tsv $(VIEWS_CHECK_OUT)/arrival_fast.tsv
	@status=0; \
	$(call views_step,top.log,$(VIEWS_CHECK_ENV) LAYOUT_DEF=$(LAYOUT_DIR)/final.def \
	  $(CHECK_OPENROAD) checks/views_top.tcl) \
	$(call views_step,gds.log,$(VIEWS_CHECK_ENV) $(KLAYOUT_PYTHON) checks/views_gds.py \
	  $(CHECKED_VIEWS)/sdp_top.lef $(CHECKED_VIEWS)/sdp_top.gds) \
	for corner in slow fast; do \
	  $(call views_step,arrival_$$corner.log,$(VIEWS_CHECK_ENV) CORNER=$$corner \
	    OUTPUT=$(VIEWS_CHECK_OUT)/arrival_$$corner.tsv $(CHECK_STA) checks/views_arrival.tcl) \
	  $(call views_step,timing_$$corner.log,$(VIEWS_CHECK_ENV) CORNER=$$corner \
	    ARRIVALS=$(VIEWS_CHECK_OUT)/arrival_$$corner.tsv \
	    OUTPUT=$(VIEWS_CHECK_OUT)/timing_$$corner.tsv $(CHECK_STA) checks/views_timing.tcl) \
	  $(call views_step,timing_release_1.2_$$corner.log,$(VIEWS_CHECK_ENV) CORNER=$$corner \
	    ARRIVALS=$(CURDIR)/checks/release_1.2_arrival_$$corner.tsv \
	    OUTPUT=$(VIEWS_CHECK_OUT)/timing_release_1.2_$$corner.tsv $(CHECK_STA) checks/views_timing.tcl) \
	done; \
	$(call views_step,corners.log,python3 checks/views_corners.py $(VIEWS_CHECK_OUT)/timing_slow.tsv \
	  $(VIEWS_CHECK_OUT)/timing_fast.tsv) \
	for mode in func func_1g1 shift; do \
	  $(call views_step,netlist_$$mode.log,$(VIEWS_CHECK_ENV) MODE=$$mode $(CHECK_STA) checks/views_netlist.tcl) \
	done; \
	if [ $$status = 0 ]; then echo "views-check PASS ($(CHECKED_VIEWS))"; \
	else echo "views-check FAIL ($(CHECKED_VIEWS), logs in $(VIEWS_CHECK_OUT))"; exit 1; fi

# Damaged copies in the check's own folder: a pin of the abstract, an arc of the slow model and a loaded net of
# the parasitics taken out, then a cell of the netlist renamed, then the core clock of mode func left ideal.
# Every step that reads a damaged view must fail.
VIEWS_SELFTEST = $(CURDIR)/build/views-check/selftest
views-check-selftest: views
	@python3 checks/views_damage.py $(VIEWS_DIR) $(VIEWS_SELFTEST)
	@if $(MAKE) --no-print-directory views-check CHECKED_VIEWS=$(VIEWS_SELFTEST)/views \
	  VIEWS_CHECK_OUT=$(VIEWS_SELFTEST)/run > $(VIEWS_SELFTEST)/run.log 2>&1; then \
	  echo "views-check on damaged views: PASSED, so the self-test FAILS"; exit 1; fi
	@status=0; \
	for expected in "VIEWS TOP FAIL: pins" "VIEWS GDS FAIL: shapes labels" "VIEWS TIMING slow FAIL: arcs" \
	  "VIEWS NETLIST func FAIL: annotation"; do \
	  if grep -q "^$$expected" $(VIEWS_SELFTEST)/run.log; then echo "damaged: $$expected, as it must"; \
	  else echo "damaged: no '$$expected' in $(VIEWS_SELFTEST)/run.log"; status=1; fi; \
	done; \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(VIEWS_SELFTEST)/netlist MODE=func $(CHECK_STA) checks/views_netlist.tcl \
	  > $(VIEWS_SELFTEST)/netlist.log 2>&1; \
	if grep -q "^VIEWS NETLIST func FAIL: cells" $(VIEWS_SELFTEST)/netlist.log; then \
	  echo "damaged: VIEWS NETLIST func FAIL: cells, as it must"; \
	else echo "damaged: the renamed cell was not found (log $(VIEWS_SELFTEST)/netlist.log)"; status=1; fi; \
	rm -f $(VIEWS_SELFTEST)/arrival.tsv; \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(VIEWS_SELFTEST)/arrival CORNER=fast OUTPUT=$(VIEWS_SELFTEST)/arrival.tsv \
	  $(CHECK_STA) checks/views_arrival.tcl > $(VIEWS_SELFTEST)/arrival.log 2>&1; \
	if grep -q "^VIEWS ARRIVAL fast FAIL: clk" $(VIEWS_SELFTEST)/arrival.log && \
	  [ ! -e $(VIEWS_SELFTEST)/arrival.tsv ]; then echo "damaged: VIEWS ARRIVAL fast FAIL: clk, as it must"; \
	else echo "damaged: the ideal core clock was measured (log $(VIEWS_SELFTEST)/arrival.log)"; status=1; fi; \
	if [ $$status = 0 ]; then echo "views-check-selftest PASS"; else echo "views-check-selftest FAIL"; exit 1; fi

# Tables of the integration notes: pins and scan chains from the views, clock insertion delay from the final
# layout, one corner a session. LAYOUT_RUN names the run in runs/ that build/layout holds, and the tables name
# it with the commit whose files made that layout.
DOC_TABLES_DIR := $(CURDIR)/build/integration
LAYOUT_SUMS := $(foreach stage,floorplan place cts route final,$(LAYOUT_DIR)/$(stage).sum)
.PHONY: doc-tables
doc-tables: $(VIEWS_DIR)/sdp_top_slow.lib $(VIEWS_DIR)/sdp_top_fast.lib $(LAYOUT_DIR)/final.gds
	@test -n "$(LAYOUT_RUN)" || { echo "doc-tables: name the layout run, as in make doc-tables LAYOUT_RUN=route-3"; exit 1; }
	@sha256sum --quiet -c $(LAYOUT_SUMS) || { echo "doc-tables: build/layout was not made from these files"; exit 1; }
	@git diff --quiet HEAD -- rtl tools/synth.tcl tools/synthesis.mk flow/views.tcl $$(awk '{print $$2}' $(LAYOUT_SUMS) \
	  | sed 's|^$(CURDIR)/||' | grep -v '^/\|^build/' | sort -u) || { echo "doc-tables: the layout's inputs are not committed"; exit 1; }
	mkdir -p $(DOC_TABLES_DIR)
	rm -f $(DOC_TABLES_DIR)/latency_*.txt
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner LATENCY_OUT=$(DOC_TABLES_DIR)/latency_$$corner.txt \
	    $(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) $(DOC_TABLES_DIR)/latency_$$corner.log scripts/clock_latency.tcl > /dev/null \
	    || { tail -5 $(DOC_TABLES_DIR)/latency_$$corner.log; exit 1; }; \
	done
	run="layout $(LAYOUT_RUN), commit $$(git rev-parse --short HEAD)"; \
	python3 scripts/pin_table.py --run "$$run" $(VIEWS_DIR)/sdp_top.lef doc/pins.rst doc/supply_pins.rst && \
	python3 scripts/scan_table.py --run "$$run" $(VIEWS_DIR)/sdp_top.v $(VIEWS_DIR)/sdp_top.lef doc/scan_chains.rst && \
	python3 scripts/latency_table.py --run "$$run" --views $(VIEWS_DIR) \
	  $(DOC_TABLES_DIR)/latency_slow.txt $(DOC_TABLES_DIR)/latency_fast.txt doc/clock_latency.rst

# Port-register insertion and SRAM clock offsets of the final layout against release 1.2's, one corner a
# session. A top level built for release 1.2 balances its tree to that insertion.
CLOCK_ARRIVALS_DIR = $(CURDIR)/build/checks/clock_arrivals
.PHONY: check-clock-arrivals check-clock-arrivals-selftest
check-clock-arrivals:
	@mkdir -p $(CLOCK_ARRIVALS_DIR)
	@rm -f $(CLOCK_ARRIVALS_DIR)/slow.txt $(CLOCK_ARRIVALS_DIR)/fast.txt
	@for corner in slow fast; do \
	  VIEW_CORNER=$$corner ARRIVALS_OUT=$(CLOCK_ARRIVALS_DIR)/$$corner.txt $(LAYOUT_TOOL) $(LAYOUT_LOG_OPTION) \
	    $(CLOCK_ARRIVALS_DIR)/$$corner.log checks/clock_arrivals.tcl > /dev/null \
	    || { tail -3 $(CLOCK_ARRIVALS_DIR)/$$corner.log; echo "check-clock-arrivals FAIL"; exit 1; }; \
	done
	@cat $(CLOCK_ARRIVALS_DIR)/slow.txt $(CLOCK_ARRIVALS_DIR)/fast.txt > $(CLOCK_ARRIVALS_DIR)/arrivals.txt
	@python3 checks/clock_arrivals.py checks/release_1.2_clock_arrivals.txt $(CLOCK_ARRIVALS_DIR)/arrivals.txt \
	  && echo "check-clock-arrivals PASS ($(LAYOUT_DIR))" || { echo "check-clock-arrivals FAIL"; exit 1; }

# the measured table with the fast mean 6 ps late must fail
check-clock-arrivals-selftest:
	@test -s $(CLOCK_ARRIVALS_DIR)/arrivals.txt || { echo "run check-clock-arrivals first"; exit 1; }
	@awk '$$1 == "ports" && $$2 == "fast" { $$5 = $$5 + 6.0 } { print }' $(CLOCK_ARRIVALS_DIR)/arrivals.txt \
	  > $(CLOCK_ARRIVALS_DIR)/damaged.txt
	@if python3 checks/clock_arrivals.py checks/release_1.2_clock_arrivals.txt $(CLOCK_ARRIVALS_DIR)/damaged.txt \
	  > $(CLOCK_ARRIVALS_DIR)/damaged.log 2>&1; then \
	  echo "check-clock-arrivals-selftest FAIL: the damaged table passed"; exit 1; \
	else grep -q "^fast   mean .*FAIL" $(CLOCK_ARRIVALS_DIR)/damaged.log \
	  && echo "check-clock-arrivals-selftest PASS: the fast mean 6 ps late fails" \
	  || { echo "check-clock-arrivals-selftest FAIL: not failed on the mean"; exit 1; }; fi

# landing checks, as the continuous integration runs them
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# The whole sign-off from a clean build: layout to GDS, the sign-off command under both grades on the same
# build, and the project's own checks. Each configuration sets its own period.
SIGNOFF_OUT ?= build/signoff
signoff: final
	status=0; \
	for config in sdp_1g1 sdp; do \
	  env -u CORE_PERIOD_PS signoff run signoff/$$config.toml --out $(SIGNOFF_OUT)/$$config -j 8 || status=1; \
	done; \
	$(MAKE) checks || status=1; exit $$status

include checks/checks.mk
include tools/checks.mk
