CHECK_DIR = build/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_LAYOUT_DIR ?= build/layout
CHECK_SYNTH_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/sdp.v)
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECK_STA = sta -no_init -no_splash -threads 4 -exit
CHECK_MODELS = $(CHECK_DIR)/models/cells.v
SRAM_MODELS = tb/fakeram_256x64.sv tb/fakeram7_256x32.sv
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-xreset check-probe-loop check-vt check-floorplan check-scan check-wraps
.PHONY: check-selftests check-xreset-selftest check-probe-loop-selftest check-vt-selftest
.PHONY: check-floorplan-selftest check-scan-selftest check-wraps-selftest
.PHONY: check-depth-lanes check-depth-lanes-selftest check-depth-pause check-depth-pause-selftest

# every check on the final layout; each runs even when an earlier one fails
checks:
	@status=0; \
	for check in xreset probe-loop vt floorplan scan wraps clock-arrivals pins clock-slew clock-structure; do \
	  $(CHECK_MAKE) check-$$check XRESET_NETLIST=$(CHECK_LAYOUT_DIR)/final.v \
	    LAYOUT=$(CHECK_LAYOUT_DIR)/final.def SCAN_NETLIST=$(CHECK_LAYOUT_DIR)/final.v \
	    CLOCK_SLEW_NETLIST=$(CHECK_LAYOUT_DIR)/final.v CLOCK_SLEW_SPEF=$(CHECK_LAYOUT_DIR)/final.spef || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "checks PASS"; else echo "checks FAIL"; fi; exit $$status

check-selftests:
	@status=0; \
	for check in xreset probe-loop vt floorplan spares scan wraps clock-arrivals pins regions clock-slew clock-structure; do \
	  $(CHECK_MAKE) check-$$check-selftest || status=1; \
	done; exit $$status

# a self-test passes when its check fails on the damaged copy
define expect_failure
	@if $(CHECK_MAKE) $(1) > $(2) 2>&1; then \
	  tail -3 $(2); echo "$(1) on a damaged copy: PASSED, so the self-test FAILS"; exit 1; \
	else \
	  tail -4 $(2); echo "$(1) on a damaged copy: FAILED as it must, self-test PASS"; \
	fi
endef

# the pin table with ld_tvalid moved one track east must fail check-pins
.PHONY: check-pins-selftest check-regions-selftest
check-pins-selftest:
	@mkdir -p $(CHECK_DIR)/pins
	@python3 -c 'import re, sys; text = open("flow/pin_places.tcl").read(); \
	  print(re.sub(r"(ld_tvalid\} -layer M5 -location \{)([0-9.]+)", \
	  lambda m: m.group(1) + "%.3f" % (float(m.group(2)) + 0.048), text), end="")' > $(CHECK_DIR)/pins/damaged.tcl
	@cmp -s flow/pin_places.tcl $(CHECK_DIR)/pins/damaged.tcl && { echo "check-pins-selftest: no damage made"; exit 1; } || true
	$(call expect_failure,check-pins PIN_TABLE=$(CHECK_DIR)/pins/damaged.tcl,$(CHECK_DIR)/pins/selftest.log)

# the place stage's stop: lane 1's query FIFO region moved onto lane 0's must stop it, the scaled corners not
check-regions-selftest:
	@printf '%s\n' 'source flow/query_regions.tcl' \
	  'puts [stop_on_overlap [scaled_query_regions $$query_fifo_corners_1_3 $$query_fifo_core_1_3 {2.160 2.160 156.654 112.590}]]' \
	  'dict set query_fifo_corners_1_3 1 {45.000 50.000 56.831 61.831}' \
	  'if {[catch {stop_on_overlap $$query_fifo_corners_1_3} message]} {puts "stopped: $$message"; exit 0}' \
	  'puts "overlapping regions passed"; exit 1' | tclsh \
	  && echo "check-regions-selftest PASS: overlapping query FIFO regions stop the place stage" \
	  || { echo "check-regions-selftest FAIL"; exit 1; }

# platform cell models for the simulator, all three threshold flavours
$(CHECK_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $(CHECK_PLATFORM)/verilog $@

# four-state reset: the RTL, and a netlist when one is given
XRESET_RTL ?= rtl
XRESET_OUT ?= $(CHECK_DIR)/xreset
ifeq ($(origin NETLIST),command line)
XRESET_NETLIST ?= $(NETLIST)
endif
XRESET_NETLIST ?=

check-xreset: $(CHECK_MODELS)
	@mkdir -p $(XRESET_OUT)
	@status=0; \
	ls $(XRESET_RTL)/*.sv $(SRAM_MODELS) $(CHECK_MODELS) checks/xreset_tb.sv > $(XRESET_OUT)/rtl.f || status=1; \
	$(call check_simulate_rtl,$(XRESET_OUT)/rtl.f,xreset_tb,1) > $(XRESET_OUT)/rtl.log 2>&1 \
	  && grep -q '^XRESET PASS' $(XRESET_OUT)/rtl.log || status=1; \
	echo "rtl ($(XRESET_RTL)): $$(grep -m1 '^xreset:' $(XRESET_OUT)/rtl.log || tail -1 $(XRESET_OUT)/rtl.log)"; \
	grep -m3 'ERROR' $(XRESET_OUT)/rtl.log; \
	if [ -n "$(XRESET_NETLIST)" ]; then \
	  ls $(XRESET_NETLIST) $(SRAM_MODELS) $(CHECK_MODELS) checks/xreset_tb.sv > $(XRESET_OUT)/netlist.f || status=1; \
	  $(call check_simulate_netlist,$(XRESET_OUT)/netlist.f,xreset_tb,1) > $(XRESET_OUT)/netlist.log 2>&1 \
	    && grep -q '^XRESET PASS' $(XRESET_OUT)/netlist.log || status=1; \
	  echo "netlist ($(XRESET_NETLIST)): $$(grep -m1 '^xreset:' $(XRESET_OUT)/netlist.log || tail -1 $(XRESET_OUT)/netlist.log)"; \
	  grep -m3 'ERROR' $(XRESET_OUT)/netlist.log; \
	fi; \
	if [ $$status = 0 ]; then \
	  echo "check-xreset PASS: no control output unknown after reset, RTL$(if $(XRESET_NETLIST), and $(XRESET_NETLIST))"; \
	else \
	  echo "check-xreset FAIL: a control output unknown or a run that did not finish (logs in $(XRESET_OUT))"; \
	fi; exit $$status

check-xreset-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/xreset
	@python3 checks/damage.py reset rtl $(CHECK_DIR)/selftest/xreset/rtl
	$(call expect_failure,check-xreset XRESET_RTL=$(CHECK_DIR)/selftest/xreset/rtl XRESET_NETLIST= \
	  XRESET_OUT=$(CHECK_DIR)/selftest/xreset,$(CHECK_DIR)/selftest/xreset.log)

# post-route setup slack of each lane's probe loop at the slow corner
PROBE_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
PROBE_SPEF ?= $(CHECK_LAYOUT_DIR)/final.spef
PROBE_SDC ?= constraints/func.sdc
PROBE_OUT ?= $(CHECK_DIR)/probe_loop.txt

check-probe-loop:
	@mkdir -p $(dir $(PROBE_OUT))
	@rm -f $(PROBE_OUT)
	@PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST=$(PROBE_NETLIST) SPEF=$(PROBE_SPEF) SDC=$(PROBE_SDC) \
	  OUTPUT=$(PROBE_OUT) $(CHECK_STA) checks/probe_loop.tcl > $(PROBE_OUT:.txt=.log) 2>&1; \
	status=$$?; \
	grep -E '^lane|^PROBE LOOP|^Error' $(PROBE_OUT:.txt=.log); \
	if [ $$status = 0 ] && grep -q '^PROBE LOOP PASS' $(PROBE_OUT:.txt=.log); then \
	  echo "check-probe-loop PASS ($(PROBE_OUT)), worst: lane $$(grep '^lane' $(PROBE_OUT) | sort -t' ' -k5 -g | head -1 | cut -d' ' -f2,5,6 | tr -d ':')"; \
	else \
	  echo "check-probe-loop FAIL: a lane negative or missing, or the timer did not finish (log $(PROBE_OUT:.txt=.log))"; \
	  exit 1; \
	fi

check-probe-loop-selftest:
	@python3 checks/damage.py period constraints $(CHECK_DIR)/selftest/probe/constraints 600
	$(call expect_failure,check-probe-loop PROBE_SDC=$(CHECK_DIR)/selftest/probe/constraints/func.sdc \
	  PROBE_OUT=$(CHECK_DIR)/selftest/probe/probe_loop.txt,$(CHECK_DIR)/selftest/probe.log)

# slew at every pin of the clock network, at each corner in both modes
.PHONY: check-clock-slew check-clock-slew-selftest
CLOCK_SLEW_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
CLOCK_SLEW_SPEF ?= $(CHECK_LAYOUT_DIR)/final.spef
CLOCK_SLEW_OUT ?= $(CHECK_DIR)/clock_slew
CLOCK_SLEW_SELFTEST_OUT ?= $(CHECK_DIR)/selftest/clock_slew
CLOCK_SLEW_DAMAGED_SRAM ?= g_lane[0].u_lane.u_value.u_macro

# $(call clock_slew_run,NETLIST,SPEF,CORNER,MODE,SDC,OUT): one timer session, true on its own PASS line
clock_slew_run = PLATFORM_DIR=$(CHECK_PLATFORM) NETLIST=$(1) SPEF=$(2) CORNER=$(3) MODE=$(4) SDC=$(5) \
  OUTPUT=$(6)/$(3)_$(4).txt timeout 1800 $(CHECK_STA) checks/clock_slew.tcl > $(6)/$(3)_$(4).log 2>&1 \
  && grep -q "^CLOCK SLEW $(3) $(4) PASS: " $(6)/$(3)_$(4).log

check-clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@rm -f $(CLOCK_SLEW_OUT)/*_func.txt $(CLOCK_SLEW_OUT)/*_func.log $(CLOCK_SLEW_OUT)/*_shift.txt \
	  $(CLOCK_SLEW_OUT)/*_shift.log
	@status=0; failed=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    start=$$(date +%s); \
	    sdc=constraints/$${mode}.sdc; \
	    $(call clock_slew_run,$(CLOCK_SLEW_NETLIST),$(CLOCK_SLEW_SPEF),$${corner},$${mode},$${sdc},$(CLOCK_SLEW_OUT)) \
	      || { status=1; failed=$$((failed + 1)); }; \
	    log=$(CLOCK_SLEW_OUT)/$${corner}_$${mode}.log; \
	    grep -m1 '^CLOCK SLEW ' $$log \
	      || { echo "CLOCK SLEW $$corner $$mode: no result line"; grep -m3 -E '^Error|rror:' $$log; }; \
	    echo "  $$corner $$mode: $$(($$(date +%s) - start)) s, table $(CLOCK_SLEW_OUT)/$${corner}_$${mode}.txt"; \
	  done; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-clock-slew PASS: every clock-network pin at most 60 ps at SS, TT and FF in func and shift"; \
	else \
	  echo "check-clock-slew FAIL: $$failed of 6 runs with a pin over 60 ps, without slew or unreached, or unfinished"; \
	fi; exit $$status

# The driver of one SRAM's clock pin (its gate, or the buffer beside the pin) sized down to the smallest must
# fail both modes at SS with that SRAM's pin over the limit, so the damage is seen even where the layout
# already fails. The same driver's arcs disabled in func must leave the pin without slew and fail.
check-clock-slew-selftest:
	@mkdir -p $(CLOCK_SLEW_SELFTEST_OUT)/no_slew
	@rm -f $(CLOCK_SLEW_SELFTEST_OUT)/*.txt $(CLOCK_SLEW_SELFTEST_OUT)/*.log $(CLOCK_SLEW_SELFTEST_OUT)/no_slew/*
	@status=0; \
	out=$(CLOCK_SLEW_SELFTEST_OUT); \
	pin='$(CLOCK_SLEW_DAMAGED_SRAM)/clk'; \
	python3 checks/damage.py sram_gate $(CLOCK_SLEW_NETLIST) $$out/final.v '$(CLOCK_SLEW_DAMAGED_SRAM)' || status=1; \
	for mode in func shift; do \
	  [ $$status = 0 ] || break; \
	  if $(call clock_slew_run,$$out/final.v,$(CLOCK_SLEW_SPEF),SS,$${mode},constraints/$${mode}.sdc,$$out); then \
	    verdict="PASSED, so the self-test FAILS"; status=1; \
	  elif grep -q "^CLOCK SLEW SS $$mode FAIL: " $$out/SS_$$mode.log \
	    && awk -v pin="$$pin" '$$1 == pin && $$5 == "over" && $$4 > 60 { found = 1 } END { exit !found }' \
	      $$out/SS_$$mode.txt; then \
	    verdict="FAILED with $$pin over 60 ps, as it must"; \
	  else \
	    verdict="FAILED without $$pin over 60 ps, so the self-test FAILS"; status=1; \
	  fi; \
	  grep -m1 '^CLOCK SLEW ' $$out/SS_$$mode.log || grep -m3 -E '^Error|rror:' $$out/SS_$$mode.log; \
	  awk -v pin="$$pin" '$$1 == pin' $$out/SS_$$mode.txt; \
	  echo "check-clock-slew SS $$mode on the damaged netlist: $$verdict"; \
	done; \
	if [ $$status = 0 ]; then \
	  { echo 'source constraints/func.sdc'; \
	    echo "set_disable_timing [get_cells -of_objects [get_pins -of_objects \
	      [get_nets -of_objects [get_pins {$$pin}]] -filter {direction == output}]]"; } > $$out/no_slew/func.sdc; \
	  sdc=$$out/no_slew/func.sdc; \
	  if $(call clock_slew_run,$(CLOCK_SLEW_NETLIST),$(CLOCK_SLEW_SPEF),SS,func,$$sdc,$$out/no_slew); then \
	    verdict="PASSED, so the self-test FAILS"; status=1; \
	  elif grep -q '^CLOCK SLEW SS func FAIL: .* [1-9][0-9]* without slew' $$out/no_slew/SS_func.log \
	    && awk -v pin="$$pin" '$$1 == pin && $$4 == "-" && $$5 == "no" { found = 1 } END { exit !found }' \
	      $$out/no_slew/SS_func.txt; then \
	    verdict="FAILED with $$pin without slew, as it must"; \
	  else \
	    verdict="FAILED without $$pin listed as without slew, so the self-test FAILS"; status=1; \
	  fi; \
	  awk -v pin="$$pin" '$$1 == pin' $$out/no_slew/SS_func.txt; \
	  echo "check-clock-slew SS func with the driver's arcs disabled: $$verdict"; \
	fi; \
	if [ $$status = 0 ]; then \
	  echo "check-clock-slew-selftest PASS"; \
	else \
	  echo "check-clock-slew-selftest FAIL (logs in $(CLOCK_SLEW_SELFTEST_OUT))"; \
	fi; exit $$status

# clock structure of a routed layout: cells from the clk port to each clock pin, and buffers that drive one
# clock cell alone
.PHONY: check-clock-structure check-clock-structure-selftest
CLOCK_STRUCTURE_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
CLOCK_STRUCTURE_OUT ?= $(CHECK_DIR)/clock_structure
CLOCK_STRUCTURE_LOG ?= $(CLOCK_STRUCTURE_OUT)/check.log

check-clock-structure:
	@mkdir -p $(dir $(CLOCK_STRUCTURE_LOG))
	@python3 checks/clock_structure.py $(CLOCK_STRUCTURE_DEF) > $(CLOCK_STRUCTURE_LOG) 2>&1; \
	status=$$?; \
	cat $(CLOCK_STRUCTURE_LOG); \
	if [ $$status = 0 ] && grep -q '^CLOCK STRUCTURE PASS' $(CLOCK_STRUCTURE_LOG); then \
	  echo "check-clock-structure PASS ($(CLOCK_STRUCTURE_DEF))"; \
	else \
	  echo "check-clock-structure FAIL ($(CLOCK_STRUCTURE_DEF), log $(CLOCK_STRUCTURE_LOG))"; exit 1; \
	fi

# A clock_fanout_* buffer left with one clock-cell load must fail the fanout_one item, and three leaf buffers
# chained must fail the depth item, each with a higher count on that line than the layout itself, which must
# pass.
check-clock-structure-selftest:
	@mkdir -p $(CLOCK_STRUCTURE_OUT)/selftest
	@status=0; \
	out=$(CLOCK_STRUCTURE_OUT)/selftest; \
	if $(CHECK_MAKE) check-clock-structure CLOCK_STRUCTURE_LOG=$$out/layout.log > $$out/layout.out 2>&1; then \
	  echo "$(CLOCK_STRUCTURE_DEF): passes, as it must"; \
	else \
	  echo "$(CLOCK_STRUCTURE_DEF): FAILS, so the self-test FAILS"; grep -E '^FAIL|^Error' $$out/layout.log; status=1; \
	fi; \
	for case in fanout:fanout_one depth:depth; do \
	  damage=$${case%%:*}; item=$${case#*:}; \
	  rm -f $$out/$$damage.def $$out/$$damage.log; \
	  python3 checks/damage.py clock_structure $(CLOCK_STRUCTURE_DEF) $$out/$$damage.def $$damage \
	    || { status=1; continue; }; \
	  before=$$(awk -v item=$$item '$$2 == item { print $$3 }' $$out/layout.log); \
	  if $(CHECK_MAKE) check-clock-structure CLOCK_STRUCTURE_DEF=$$out/$$damage.def \
	    CLOCK_STRUCTURE_LOG=$$out/$$damage.log > $$out/$$damage.out 2>&1; then \
	    echo "$$damage damage: passed, so the self-test FAILS"; status=1; \
	  elif awk -v item=$$item -v before=$${before:-0} '$$1 == "FAIL" && $$2 == item && $$3 > before { found = 1 } \
	    END { exit !found }' $$out/$$damage.log; then \
	    echo "$$damage damage fails: $$(grep "^FAIL $$item " $$out/$$damage.log)"; \
	  else \
	    echo "$$damage damage: failed without a higher count on $$item, so the self-test FAILS"; \
	    grep -E '^FAIL|^Error' $$out/$$damage.log; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-clock-structure-selftest PASS"; \
	else \
	  echo "check-clock-structure-selftest FAIL (logs in $$out)"; exit 1; \
	fi

# threshold mix of the final netlist
VT_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v

check-vt:
	@if python3 checks/vt_mix.py $(VT_NETLIST) checks/targets.tcl; then \
	  echo "check-vt PASS ($(VT_NETLIST))"; \
	else \
	  echo "check-vt FAIL ($(VT_NETLIST))"; exit 1; \
	fi

check-vt-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@python3 checks/damage.py slvt $(VT_NETLIST) $(CHECK_DIR)/selftest/slvt.v
	$(call expect_failure,check-vt VT_NETLIST=$(CHECK_DIR)/selftest/slvt.v,$(CHECK_DIR)/selftest/vt.log)

# floorplan, pins, srams, scan chains and routing layers of a placed or final layout
LAYOUT ?= $(CHECK_LAYOUT_DIR)/place.def
PENDING_LIST ?= signoff/pending
FLOORPLAN_LOG ?= $(CHECK_DIR)/floorplan/$(notdir $(LAYOUT:.def=.log))

check-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@PLATFORM_DIR=$(CHECK_PLATFORM) LAYOUT=$(LAYOUT) TARGETS=checks/targets.tcl NETLIST=$(CHECK_SYNTH_NETLIST) \
	  PENDING=$(PENDING_LIST) \
	  FLOW_DIR=flow $(CHECK_OPENROAD) checks/floorplan.tcl > $(FLOORPLAN_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(ok|FAIL|LIST|skip) |^FLOORPLAN|^\[ERROR|^Error' $(FLOORPLAN_LOG); \
	if [ $$status = 0 ] && grep -q '^FLOORPLAN PASS' $(FLOORPLAN_LOG); then \
	  echo "check-floorplan PASS ($(LAYOUT))"; \
	else \
	  echo "check-floorplan FAIL ($(LAYOUT), log $(FLOORPLAN_LOG))"; exit 1; \
	fi

check-floorplan-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@python3 checks/damage.py layout $(LAYOUT) $(CHECK_DIR)/selftest/layout.def
	$(call expect_failure,check-floorplan LAYOUT=$(CHECK_DIR)/selftest/layout.def \
	  FLOORPLAN_LOG=$(CHECK_DIR)/selftest/floorplan/layout.log,$(CHECK_DIR)/selftest/floorplan.log)

# the final layout without its south-west spare cluster must fail the spares item
.PHONY: check-spares-selftest
check-spares-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/floorplan
	@python3 checks/damage.py spares $(CHECK_LAYOUT_DIR)/final.def $(CHECK_DIR)/selftest/spares.def 0
	$(call expect_failure,check-floorplan LAYOUT=$(CHECK_DIR)/selftest/spares.def \
	  FLOORPLAN_LOG=$(CHECK_DIR)/selftest/floorplan/spares.log,$(CHECK_DIR)/selftest/floorplan_spares.log)
	@grep -q '^FAIL spares .*farthest row site' $(CHECK_DIR)/selftest/floorplan/spares.log \
	  && echo "check-spares-selftest PASS: a missing cluster fails the spares item" \
	  || { echo "check-spares-selftest FAIL: the missing cluster did not fail the spares item"; exit 1; }

# scan shift through every chain of a netlist
SCAN_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
SCAN_OUT ?= $(CHECK_DIR)/scan

check-scan: $(CHECK_MODELS)
	@mkdir -p $(SCAN_OUT)
	@status=0; \
	python3 checks/scan_chains.py $(SCAN_NETLIST) $(SCAN_OUT)/chains.args > $(SCAN_OUT)/chains.log 2>&1 || status=1; \
	tail -1 $(SCAN_OUT)/chains.log; grep 'stops' $(SCAN_OUT)/chains.log; \
	ls $(SCAN_NETLIST) $(SRAM_MODELS) $(CHECK_MODELS) checks/scan_shift_tb.sv > $(SCAN_OUT)/files.f || status=1; \
	$(call check_simulate_netlist,$(SCAN_OUT)/files.f $(SCAN_OUT)/chains.args,scan_shift_tb,1) \
	  > $(SCAN_OUT)/sim.log 2>&1 && grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/sim.log || status=1; \
	grep -E '^chain' $(SCAN_OUT)/sim.log; grep -m5 'ERROR' $(SCAN_OUT)/sim.log; \
	if [ $$status = 0 ]; then \
	  echo "check-scan PASS: every chain of $(SCAN_NETLIST) shifts its length, inverted as traced"; \
	else \
	  echo "check-scan FAIL: $(SCAN_NETLIST) (logs in $(SCAN_OUT))"; exit 1; \
	fi

check-scan-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/scan
	@python3 checks/damage.py scan $(SCAN_NETLIST) $(CHECK_DIR)/selftest/scan/netlist.v
	$(call expect_failure,check-scan SCAN_NETLIST=$(CHECK_DIR)/selftest/scan/netlist.v \
	  SCAN_OUT=$(CHECK_DIR)/selftest/scan,$(CHECK_DIR)/selftest/scan.log)

# counters past 2^32 on the RTL: the bench's wrap test with the counters and its model preset a few counts
# short of the wrap, once with both halves about to carry and once with the lower half alone
WRAPS_PRESET ?= checks/counter_preset.sv
WRAPS_OUT ?= $(CHECK_DIR)/wraps
WRAPS_STARTS = fffffffd 0000fffd

check-wraps: $(CHECK_MODELS)
	@mkdir -p $(WRAPS_OUT)
	@status=0; \
	ls rtl/*.sv $(SRAM_MODELS) $(CHECK_MODELS) tb/sdp_tb_arith.sv tb/sdp_tb.sv $(WRAPS_PRESET) > $(WRAPS_OUT)/files.f \
	  || status=1; \
	for start in $(WRAPS_STARTS); do \
	  log=$(WRAPS_OUT)/$$start.log; \
	  $(call check_simulate_rtl,$(WRAPS_OUT)/files.f,sdp_tb,1) +test=wrap +start=$$start > $$log 2>&1 || status=1; \
	  grep -q "^counters preset to $$start" $$log || status=1; \
	  grep -q '^BENCH PASS' $$log || status=1; \
	  ! grep -q 'BENCH FAIL\| ERROR ' $$log || status=1; \
	  counts=$$(grep -m1 '^ELEMENTS ' $$log); \
	  echo "from $$start: $${counts:-no counts}"; \
	  high=$$(echo $$start | cut -c1-4); \
	  for value in $$(echo "$$counts" | awk '{print $$2, $$4, $$6, $$8, $$10}'); do \
	    if [ "$$(echo $$value | cut -c1-4)" = "$$high" ]; then status=1; fi; \
	  done; \
	  grep -m3 'ERROR\|BENCH FAIL' $$log; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-wraps PASS: every counter carried past its upper half and matched the model"; \
	else \
	  echo "check-wraps FAIL: a counter off the model, a count that did not carry, or a run that did not finish (logs in $(WRAPS_OUT))"; \
	fi; exit $$status

check-wraps-selftest:
	@mkdir -p $(CHECK_DIR)/selftest/wraps
	@sed 's/sdp_tb.count_loads = start;/sdp_tb.count_loads = start + 1;/' checks/counter_preset.sv \
	  > $(CHECK_DIR)/selftest/wraps/counter_preset.sv
	@! cmp -s checks/counter_preset.sv $(CHECK_DIR)/selftest/wraps/counter_preset.sv
	$(call expect_failure,check-wraps WRAPS_PRESET=$(CHECK_DIR)/selftest/wraps/counter_preset.sv \
	  WRAPS_OUT=$(CHECK_DIR)/selftest/wraps,$(CHECK_DIR)/selftest/wraps.log)

# Open-query depth at other lane counts, on copies of the RTL whose default LANES is changed, since a bench
# may not override parameters. DEPTH_LANES_DAMAGE lowers QUERY_DEPTH in every copy, for the self-tests.
DEPTH_LANES_RTL ?= rtl
DEPTH_LANES_OUT ?= build/depth-lanes
DEPTH_LANES_DAMAGE ?=
DEPTH_LANES_RUNS = test=stream test=credits,seed=2 test=wrap,seed=3 test=wrap,seed=4

# end of the QUERY_DEPTH line of sdp_top, and the same lowered by DEPTH_LANES_DAMAGE
depth_lanes_rule = + 7) / 8;
depth_lanes_lowered = + 7) / 8 - $(DEPTH_LANES_DAMAGE);

# copy at $$lanes in $$out, and the specification's depth ceil(L x (35 + 8) / 8) in $$depth
define depth_lanes_copy
mkdir -p $$out/rtl && rm -f $$out/rtl/*.sv && cp $(DEPTH_LANES_RTL)/*.sv $$out/rtl/ && \
sed -i -e 's/parameter int LANES = 4$$/parameter int LANES = '$$lanes'/' \
  $(if $(DEPTH_LANES_DAMAGE),-e 's|$(depth_lanes_rule)|$(depth_lanes_lowered)|') $$out/rtl/sdp_top.sv && \
grep -q "parameter int LANES = $$lanes\$$" $$out/rtl/sdp_top.sv && \
$(if $(DEPTH_LANES_DAMAGE),grep -q '$(depth_lanes_lowered)' $$out/rtl/sdp_top.sv,true) || status=1; \
depth=$$(( (lanes * 43 + 7) / 8 )); \
echo "lanes $$lanes: $$out/rtl, a copy of $(DEPTH_LANES_RTL) with LANES = $$lanes$(if $(DEPTH_LANES_DAMAGE), and \
QUERY_DEPTH lowered by $(DEPTH_LANES_DAMAGE)), the specification's depth $$depth"
endef

# The depth bench's four runs at three and five lanes. At five lanes the stream run must fail as the
# specification states, at about 8/9 of L/8 and only with the errors of that limit. The bench keeps the
# depths of the rule before CREDIT_HOLD = 35 (16 and 28 at three and five lanes), so its credits run must
# fail there with exactly one error, the specification's Q + 3L + 2 accepted against the bench's count.
check-depth-lanes: $(CHECK_MODELS)
	@status=0; \
	for lanes in 3 5; do \
	  out=$(DEPTH_LANES_OUT)/lanes$$lanes; \
	  $(depth_lanes_copy); \
	  case $$lanes in 3) bench_depth=16;; 5) bench_depth=28;; esac; \
	  ls $$out/rtl/*.sv $(SRAM_MODELS) $(CHECK_MODELS) tb/sdp_tb_arith.sv tests/sdp_depth_tb.sv > $$out/depth.f \
	    || status=1; \
	  for run in $(DEPTH_LANES_RUNS); do \
	    plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
	    log=$$out/$$(echo $$run | sed 's/test=//; s/,seed=/-/').log; \
	    echo "  $(call check_simulate_rtl,$$out/depth.f,sdp_depth_tb,1) $$plusargs > $$log"; \
	    $(call check_simulate_rtl,$$out/depth.f,sdp_depth_tb,1) $$plusargs > $$log 2>&1; \
	    code=$$?; \
	    errors=$$(grep -c ' ERROR ' $$log); \
	    ok=1; \
	    grep -q "^lanes $$lanes\$$" $$log || ok=0; \
	    case $$lanes/$$run in \
	    5/test=stream) \
	      expect="failure at the accumulators' limit"; \
	      ratio=$$(sed -n 's/^stream: .* cycles, \([0-9.]*\) of L\/8$$/\1/p' $$log); \
	      awk -v ratio="$${ratio:-0}" 'BEGIN { exit !(ratio >= 0.884 && ratio <= 0.894) }' || ok=0; \
	      grep -q '^longest credit hold: 35 cycles after a burst' $$log || ok=0; \
	      grep -q ' ERROR the stream reached ' $$log || ok=0; \
	      ! grep ' ERROR ' $$log | grep -q -v -e ' ERROR the stream reached ' -e ' ERROR qry_tready low in ' \
	        -e ' ERROR a query of the stream held its credit ' -e ' ERROR STALLS after the stream reads ' || ok=0; \
	      grep -q "^BENCH FAIL $$errors errors" $$log && [ $$code = 1 ] || ok=0;; \
	    */test=credits*) \
	      limit=$$((depth + 3 * lanes + 2)); \
	      expect="failure by $$limit queries at the credit limit against the bench's $$((bench_depth + 3 * lanes + 2))"; \
	      grep -q " ERROR $$limit queries accepted with sc_tready low, expected $$((bench_depth + 3 * lanes + 2))\$$" \
	        $$log || ok=0; \
	      grep -q '^BENCH FAIL 1 errors' $$log && [ $$errors = 1 ] && [ $$code = 1 ] || ok=0;; \
	    *) \
	      expect="pass"; \
	      grep -q '^BENCH PASS' $$log && [ $$errors = 0 ] && [ $$code = 0 ] || ok=0;; \
	    esac; \
	    if [ $$ok = 1 ]; then verdict=seen; else verdict="NOT SEEN"; status=1; fi; \
	    echo "  lanes $$lanes $$plusargs: expected $$expect, $$verdict (exit status $$code, error lines $$errors)"; \
	    grep -E '^(stream|credits|wrap):|^longest credit hold:' $$log | sed 's/^/    /'; \
	    grep -m6 -E ' ERROR |^BENCH|rror:' $$log | sed 's/^/    /'; \
	  done; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-depth-lanes PASS: every run of the depth bench at three and five lanes gave its expected result"; \
	else \
	  echo "check-depth-lanes FAIL: a run with another result, or a copy not made (logs in $(DEPTH_LANES_OUT))"; \
	fi; exit $$status

check-depth-lanes-selftest:
	@mkdir -p $(DEPTH_LANES_OUT)/selftest
	$(call expect_failure,check-depth-lanes DEPTH_LANES_DAMAGE=1 DEPTH_LANES_OUT=$(DEPTH_LANES_OUT)/selftest/lanes,\
	  $(DEPTH_LANES_OUT)/selftest/lanes.log)

# The pause bench at three, four and five lanes. After a burst in the stream's slots, the first reducer
# pause at which STALLS rises must exceed the specification's margin of 8 cycles.
check-depth-pause: $(CHECK_MODELS)
	@status=0; \
	for lanes in 3 4 5; do \
	  out=$(DEPTH_LANES_OUT)/pause-lanes$$lanes; \
	  $(depth_lanes_copy); \
	  ls $$out/rtl/*.sv $(SRAM_MODELS) $(CHECK_MODELS) tb/sdp_tb_arith.sv tests/sdp_pause_tb.sv > $$out/pause.f \
	    || status=1; \
	  echo "  $(call check_simulate_rtl,$$out/pause.f,sdp_pause_tb,1) +seed=1 > $$out/pause.log"; \
	  $(call check_simulate_rtl,$$out/pause.f,sdp_pause_tb,1) +seed=1 > $$out/pause.log 2>&1 \
	    && grep -q "^lanes $$lanes\$$" $$out/pause.log && grep -q '^BENCH PASS' $$out/pause.log \
	    && ! grep -q ' ERROR ' $$out/pause.log || status=1; \
	  grep -E '^burst of|^pause [0-9]+: STALLS \+[1-9]' $$out/pause.log | sed 's/^/    /'; \
	  grep -E '^pause:|^BENCH| ERROR |rror:' $$out/pause.log | head -6 | sed 's/^/    /'; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "check-depth-pause PASS: after a burst the depth carries more than the pause margin at 3, 4 and 5 lanes"; \
	else \
	  echo "check-depth-pause FAIL: a stall within the margin, or a run that did not finish (logs in $(DEPTH_LANES_OUT))"; \
	fi; exit $$status

check-depth-pause-selftest:
	@mkdir -p $(DEPTH_LANES_OUT)/selftest
	$(call expect_failure,check-depth-pause DEPTH_LANES_DAMAGE=3 DEPTH_LANES_OUT=$(DEPTH_LANES_OUT)/selftest/pause,\
	  $(DEPTH_LANES_OUT)/selftest/pause.log)

# Enable duty of every clock gate on the locked bench's workload at the 1.1 GHz grade's period, folded by gate
# class and held to the bounds in checks/gate_activity.sv. The registers behind a class are counted from
# synthesis' registers list, which may be older than GATES_RTL.
.PHONY: check-gates check-gate-mutants
GATES_RTL ?= rtl
GATES_OUT ?= $(CHECK_DIR)/gates
GATES_REGISTERS ?= build/synth/registers.tsv
GATES_CHECK ?= checks/gate_activity.sv
GATES_THREADS ?= 4
GATES_MUTANTS_OUT ?= $(CHECK_DIR)/gate-mutants
GATES_MUTANTS_RTL ?= rtl
GATES_MUTANTS_THREADS ?= 1

# A run of the simulator keeps two threads busy even at one thread, so two jobs take four.
GATES_MUTANTS_JOBS ?= 2

# $(call gates_simulate,FILES,TOP,SEED,THREADS): the thread count is replaced, so that parallel jobs keep to
# their share of the machine
gates_simulate = $(if $(findstring --threads 4 ,$(CHECK_SIMULATOR) ),\
  $(subst --threads 4 ,--threads $(4) --build-threads $(4) ,$(call check_simulate_rtl,$(1),$(2),$(3))),\
  $(error the simulator command has no --threads 4 to replace))

check-gates: $(CHECK_MODELS)
	@mkdir -p $(GATES_OUT)
	@status=0; \
	awk -F'\t' '$$2 == "kept" && $$6 ~ /^behind the clock gate / { \
	  gate = $$6; sub(/^behind the clock gate /, "", gate); sub(/\.u_cell$$/, "", gate); \
	  gsub(/\[[0-9]+\]/, "[*]", gate); count[gate]++ } END { for (gate in count) print gate, count[gate] }' \
	  $(GATES_REGISTERS) > $(GATES_OUT)/registers.txt && [ -s $(GATES_OUT)/registers.txt ] \
	  || { echo "no clock-gated register read from $(GATES_REGISTERS)"; status=1; }; \
	ls $(GATES_RTL)/*.sv $(SRAM_MODELS) $(CHECK_MODELS) tb/sdp_tb_arith.sv tb/sdp_tb.sv $(GATES_CHECK) \
	  > $(GATES_OUT)/files.f || status=1; \
	$(call gates_simulate,$(GATES_OUT)/files.f,sdp_tb,1,$(GATES_THREADS)) +test=workload +period_ns=0.909 \
	  +registers=$(GATES_OUT)/registers.txt > $(GATES_OUT)/workload.log 2>&1 || status=1; \
	grep -q '^BENCH PASS' $(GATES_OUT)/workload.log && ! grep -q 'BENCH FAIL' $(GATES_OUT)/workload.log || status=1; \
	grep -q '^GATE ACTIVITY PASS' $(GATES_OUT)/workload.log || status=1; \
	grep -E '^throughput|^BENCH' $(GATES_OUT)/workload.log; \
	sed -n '/^gate activity on/,/^GATE ACTIVITY/p' $(GATES_OUT)/workload.log | grep -v '^ *Time: '; \
	grep -q '^gate activity on' $(GATES_OUT)/workload.log || grep -E -m12 'ERROR|rror' $(GATES_OUT)/workload.log; \
	if [ $$status = 0 ]; then \
	  echo "check-gates PASS: every gate class of $(GATES_RTL) within its duty bound on the workload"; \
	else \
	  echo "check-gates FAIL: a class over its bound, a class or bound unmatched, or a run that did not finish (log $(GATES_OUT)/workload.log)"; \
	fi; exit $$status

# Each new gate class with its enable stuck at 0 after reset, which a run of the locked benches must fail, and
# stuck at 1, which must fail check-gates by its class's bound. A FIFO entry clocked in every cycle also loses
# its data, so some stuck-at-1 copies fail the bench as well.
check-gate-mutants: $(CHECK_MODELS)
	@mkdir -p $(GATES_MUTANTS_OUT)
	@python3 checks/gate_mutants.py --rtl $(GATES_MUTANTS_RTL) --out $(GATES_MUTANTS_OUT) --jobs $(GATES_MUTANTS_JOBS) \
	  --simulate '$(call gates_simulate,FILES,TOP,1,$(GATES_MUTANTS_THREADS))' \
	  --models '$(SRAM_MODELS) $(CHECK_MODELS)' \
	  --gates '$(CHECK_MAKE) check-gates GATES_THREADS=$(GATES_MUTANTS_THREADS)' \
	  > $(GATES_MUTANTS_OUT)/mutants.log 2>&1; \
	status=$$?; \
	cat $(GATES_MUTANTS_OUT)/mutants.log; \
	if [ $$status = 0 ]; then \
	  echo "check-gate-mutants PASS: every mutant of the new clock gate enables was caught"; \
	else \
	  echo "check-gate-mutants FAIL: a mutant not caught or not run, or a run that fails unchanged (log $(GATES_MUTANTS_OUT)/mutants.log)"; \
	fi; exit $$status

# Load-enable duty of the register groups on the workload at the 1.1 GHz grade's period, from a monitor bound
# into sdp_top. It is built with Verilator, as the sign-off command builds the bench, and the clock gate cell
# comes from the kit's models. RTL_DIR can name another release's rtl folder, extracted elsewhere.
.PHONY: duty
RTL_DIR ?= rtl
DUTY_OUT ?= build/duty
DUTY_MONITOR ?= checks/duty_monitor.sv
DUTY_THREADS ?= 2
DUTY_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module sdp_tb -j $(DUTY_THREADS) --output-split 20000 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

duty: $(CHECK_MODELS)
	@mkdir -p $(DUTY_OUT)
	@rm -f $(DUTY_OUT)/duty.txt
	@status=0; \
	python3 -c 'import json, sys; files = json.load(open("design.json"))["files"]; \
	  assert all(f.startswith("rtl/") for f in files), "a design file outside rtl/"; \
	  print("\n".join(sys.argv[1] + f[3:] for f in files))' $(RTL_DIR) > $(DUTY_OUT)/rtl.f || status=1; \
	ls $$(cat $(DUTY_OUT)/rtl.f) > /dev/null || status=1; \
	if [ $$status = 0 ]; then \
	  timeout 1800 $(DUTY_VERILATOR) --Mdir $(DUTY_OUT)/obj -o bench $(CHECK_MODELS) $(SRAM_MODELS) \
	    $$(cat $(DUTY_OUT)/rtl.f) tb/sdp_tb_arith.sv tb/sdp_tb.sv $(DUTY_MONITOR) > $(DUTY_OUT)/build.log 2>&1 \
	    || { status=1; grep -A3 '%Error' $(DUTY_OUT)/build.log | head -20; }; \
	fi; \
	if [ $$status = 0 ]; then \
	  timeout 300 $(DUTY_OUT)/obj/bench +test=workload +period_ns=0.909 > $(DUTY_OUT)/workload.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(DUTY_OUT)/workload.log && ! grep -q 'BENCH FAIL' $(DUTY_OUT)/workload.log || status=1; \
	  grep -q '^DUTY DONE' $(DUTY_OUT)/workload.log && ! grep -q '%Error' $(DUTY_OUT)/workload.log || status=1; \
	  grep -E '^throughput|^BENCH|^MONITOR|^DUTY (lanes|score_out|reduce|dispatch)\.|^ENTRY|%Error|DUTY FAIL' \
	    $(DUTY_OUT)/workload.log; \
	fi; \
	if [ $$status = 0 ]; then \
	  { echo "# generated by make duty from $(DUTY_MONITOR) on $(RTL_DIR), test=workload at 0.909 ns"; \
	    grep -E '^(MONITOR|DUTY|ENTRY) ' $(DUTY_OUT)/workload.log; } > $(DUTY_OUT)/duty.txt; \
	  echo "duty PASS: $(DUTY_OUT)/duty.txt"; \
	else \
	  echo "duty FAIL: a build error, a missing signal, no cycle counted or a bench that did not pass (logs in $(DUTY_OUT))"; \
	fi; exit $$status
