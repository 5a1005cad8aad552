# ============================================================================
# config.mk  Top level inputs for make
# ============================================================================

DESIGN_TOP = pce_top

# The rules below must not become make's default goal
.DEFAULT_GOAL := all
RTL_FILES ?= rtl/common/pce_pkg.sv \
             $(filter-out rtl/common/pce_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/top/*.sv))
FLOW_SDC   = constraints/top_flow.sdc
SDC_FILES  = constraints/top_flow.sdc constraints/top_func.sdc constraints/top_shift.sdc

# ---------------------------------------------------------------- macro views
# The lanes come in as the lane flow's abstract, one Liberty view per corner,
# where the sign-off configuration reads them too. The SRAMs have a typical
# view only, which serves both corners.
LANE_VIEWS ?= build/lane
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EXTRA_LIBS_SS = $(LANE_VIEWS)/pce_lane_slow.lib $(SRAM_LIBS)
EXTRA_LIBS_FF = $(LANE_VIEWS)/pce_lane_fast.lib $(SRAM_LIBS)

# The lane flow writes these views. CI runs it before the top, and a top
# stage stops here when any of them is missing. Only finish reads the GDS,
# with the merge script.
LANE_VIEW_FILES     = $(LANE_VIEWS)/pce_lane.lef \
                      $(foreach corner,slow typical fast,$(LANE_VIEWS)/pce_lane_$(corner).lib)
LEVEL_INPUTS        = $(LANE_VIEW_FILES)
STAGE_INPUTS_finish = $(LANE_VIEWS)/final.gds flow/top/gds.py

$(LANE_VIEW_FILES) $(LANE_VIEWS)/final.gds:
	@echo "$@ is missing: the top needs the lane's views, made by make flow LEVEL=lane"; exit 1

export MACRO_LEFS = $(LANE_VIEWS)/pce_lane.lef \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export LANE_GDS   = $(LANE_VIEWS)/final.gds

# ---------------------------------------------------------------- equivalence
# Every clock input, the test inputs held at their functional values, and
# the outputs that scan stitching drives in place of the RTL's constants.
# The lanes' scan outputs pass through the top and are compared.
CLOCK_PORTS      = clk_core clk_wd rx_clk scan_clk
TEST_HOLD        = scan_en=0 scan_mode=0
INSERTED_OUTPUTS = scan_out[67:64]
EQUIV_FAULT_PORT = tl_in_ready

# ---------------------------------------------------------------- flat timing
# The top and its eight lanes as one netlist, each lane copy with the lane's
# own parasitics, in both modes at SS and FF
FLAT_INPUTS = FLAT_TOP_NETLIST=$(BUILD)/final.v FLAT_TOP_SPEF=$(BUILD)/final.spef \
              FLAT_LANE_NETLIST=$(LANE_VIEWS)/final.v FLAT_LANE_SPEF=$(LANE_VIEWS)/final.spef

define flat_run
$(FLAT_INPUTS) FLAT_MODE=$(1) FLAT_FAULTS=$(2) FLAT_REPORT=$(BUILD)/reports/flat_$(1).rpt NUM_THREADS=$(NUM_THREADS) \
$(PNR_RUN) -log $(BUILD)/logs/flat_$(1).log scripts/flat_timing.tcl > /dev/null 2>&1
endef

.PHONY: flat-timing flat-timing-case

flat-timing:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; for mode in func shift; do \
	  rm -f $(BUILD)/reports/flat_$$mode.rpt; \
	  $(call flat_run,$$mode,) || status=1; \
	  cat $(BUILD)/reports/flat_$$mode.rpt 2>/dev/null || { echo "no flat timing in mode $$mode"; status=1; }; \
	done; exit $$status

# The faulty case must make the check fail; this target fails if it passes.
flat-timing-case:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/flat_func.rpt
	@if $(call flat_run,func,tests/cases/flat_timing_faults.tcl); then \
	  echo "flat timing passed a faulty input"; exit 1; \
	elif grep "parasitics" $(BUILD)/reports/flat_func.rpt | grep FAIL; then \
	  echo "flat timing failed the faulty input, as it must"; \
	else echo "flat timing did not fail on the missing parasitics"; exit 1; fi

# ---------------------------------------------------------------- clock, channel and pin report
# Insertion and skew per clock, channel widths and the PHY pin order of the
# routed top, at SS and FF in both modes. The pin order file is written from
# the SS functional session.
REPORT_DB   ?= $(BUILD)/final.odb
REPORT_SPEF ?= $(BUILD)/final.spef
PIN_ORDER    = doc/top_phy_pins.csv

define layout_report_run
REPORT_DB=$(REPORT_DB) REPORT_SPEF=$(REPORT_SPEF) REPORT_CORNER=$(1) REPORT_MODE=$(2) REPORT_FILE=$(BUILD)/reports/layout_$(1)_$(2).rpt \
PIN_FILE=$(3) REPORT_FAULTS=$(4) MACRO_LIBS="$(5)" NUM_THREADS=$(NUM_THREADS) \
$(PNR_RUN) -log $(BUILD)/logs/layout_$(1)_$(2).log scripts/top_layout_report.tcl > /dev/null 2>&1
endef

.PHONY: top-report top-report-case

top-report:
	@test -f $(REPORT_DB) || { echo "$(REPORT_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; \
	for mode in func shift; do \
	  rm -f $(BUILD)/reports/layout_ss_$$mode.rpt $(BUILD)/reports/layout_ff_$$mode.rpt; \
	  pins=; [ $$mode = func ] && pins=$(PIN_ORDER); \
	  $(call layout_report_run,ss,$$mode,$$pins,,$(EXTRA_LIBS_SS)) || status=1; \
	  $(call layout_report_run,ff,$$mode,,,$(EXTRA_LIBS_FF)) || status=1; \
	  for corner in ss ff; do \
	    cat $(BUILD)/reports/layout_$${corner}_$$mode.rpt 2>/dev/null || { echo "no report at $$corner in $$mode"; status=1; }; \
	  done; \
	done; exit $$status

# The faulty case must make the report fail; this target fails if it passes.
top-report-case:
	@test -f $(REPORT_DB) || { echo "$(REPORT_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/layout_ss_func.rpt
	@if $(call layout_report_run,ss,func,,tests/cases/top_layout_faults.tcl,$(EXTRA_LIBS_SS)); then \
	  echo "the layout report passed a faulty layout"; exit 1; \
	elif grep FAIL $(BUILD)/reports/layout_ss_func.rpt; then \
	  echo "the layout report failed the faulty layout, as it must"; \
	else echo "the layout report did not run on the faulty layout"; exit 1; fi
