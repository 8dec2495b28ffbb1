LANES ?= 4
SYNTH_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/sdp.v
SYNTH_SDC ?= constraints/func.sdc
RTL_FILES = $(wildcard rtl/*.sv)
CONSTRAINT_FILES = $(wildcard constraints/*.sdc)

# slow corner: LVT, RVT and SLVT, then the SRAMs
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_VT_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
SYNTH_LIBS = $(SLOW_VT_LIBS) $(SRAM_LIBS)

# barred cells, with a reason for each, in a list that the layout reads too
CELL_LIST ?= flow/cells.tcl

.PHONY: synth synth-units eqcheck equivalence lanes-changed

synth: $(SYNTH_NETLIST)

# The lane count is kept in a file, so that a change of LANES alone synthesizes again.
$(SYNTH_DIR)/lanes.txt: lanes-changed
	mkdir -p $(SYNTH_DIR)
	echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINT_FILES) $(CELL_LIST) tools/synth.tcl tools/synthesis.mk $(SYNTH_DIR)/lanes.txt
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" CELL_LIST=$(CELL_LIST) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true

# The same synthesis with the units kept apart, for cell counts by unit.
SYNTH_UNITS ?= sdp_cfg_port sdp_regs sdp_loader sdp_dispatch sdp_lane sdp_reduce sdp_score_out

synth-units: $(RTL_FILES) $(CONSTRAINT_FILES) $(CELL_LIST) tools/synth.tcl tools/synthesis.mk
	rm -rf $(SYNTH_DIR)/units
	mkdir -p $(SYNTH_DIR)/units
	LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" CELL_LIST=$(CELL_LIST) SYNTH_UNITS="$(SYNTH_UNITS)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/units/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_DIR)/units/synth.log || true

# Equivalence of a netlist with the RTL. EQUIV_SCAN=1 for a scan-stitched netlist. The EQUIV_ names and the
# target equivalence are the ones that files outside tools/ use.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_DIR ?= build/equivalence
EQCHECK_NETLIST ?= $(EQUIV_NETLIST)
EQCHECK_SCAN ?= $(EQUIV_SCAN)
EQCHECK_DIR ?= $(EQUIV_DIR)
EQCHECK_THREADS ?= $(SYNTH_THREADS)

# The checker refuses a path through a symbolic link, so it runs in the build folder's real path.
eqcheck: $(EQCHECK_NETLIST)
	mkdir -p $(EQCHECK_DIR)
	real=$$(realpath $(EQCHECK_DIR)) && \
	rm -rf $$real/* && mkdir -p $$real/in && \
	gatesyn ref --top sdp_top -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(if $(filter 1,$(EQCHECK_SCAN)),--remove-port scan_out) \
	  --findings $$real/in/ref.findings -o $$real/in/ref.v $(RTL_FILES) > $$real/ref.log 2>&1 && \
	EQCHECK_THREADS=$(EQCHECK_THREADS) tclsh tools/eqcheck/job.tcl $$real $(realpath $(EQCHECK_NETLIST)) \
	  $(realpath $(SYNTH_DIR))/stages $(EQCHECK_SCAN) $(SYNTH_LIBS) && \
	cd $$real && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -5 $$real/eqcheck.out; exit $$status

equivalence: eqcheck
