# ============================================================================
# Makefile  Kiwano-PCE implementation flow
# ============================================================================

LEVEL       ?= lane
NUM_THREADS ?= 4
BUILD       ?= build/$(LEVEL)

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/$(LEVEL)/config.mk

EXTRA_LIBS_SS ?=
EXTRA_LIBS_FF ?=

# Files that a level takes from another level's flow, such as the views of a
# hardened block. Every layout stage hashes them and waits for them, and
# STAGE_INPUTS_stage adds those that only one stage reads.
LEVEL_INPUTS ?=

STAGES := floorplan pdn place cts route eco finish

# Hand-off targets that a level builds after its last stage, such as the
# views of a hardened block (set in its config.mk)
HANDOFF ?=

.PHONY: signoff ci check-flow check-flow-case all synth flow $(STAGES) check-floorplan check-floorplan-case early clean FORCE \
        views gds image skew skew-case write-rate write-rate-case write-cross write-cross-case
.DELETE_ON_ERROR:

all: place

# The flow runs every stage that the level has a script for, in order.
FLOW_STAGES = $(foreach stage,$(STAGES),$(if $(wildcard flow/$(LEVEL)/$(stage).tcl),$(stage)))
flow: synth $(lastword $(FLOW_STAGES)) $(HANDOFF)

# ---------------------------------------------------------------- content keys
# A stage reruns when the content of its inputs changes, never for a date
# alone. Each key file holds the hashes of the inputs and settings, and is
# rewritten only when they differ.
define write_key
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

# The view writer and the picture views run after the stages and do not
# enter their keys.
COMMON_FLOW := $(sort $(filter-out flow/common/views.tcl flow/common/image.tcl,$(wildcard flow/common/*.tcl))) \
               flow/$(LEVEL)/config.tcl flow/$(LEVEL)/config.mk

# ---------------------------------------------------------------- synthesis
LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) $(EXTRA_LIBS_SS)
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF*

synth: $(BUILD)/synth.v

# Synthesis reads the timing views of the level's blocks with its
# libraries, so their content enters the key.
$(BUILD)/synth.key: FORCE $(LEVEL_INPUTS)
	$(call write_key,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk flow/$(LEVEL)/config.mk $(EXTRA_LIBS_SS),$(DESIGN_TOP) $(NUM_THREADS) $(DONT_USE_CELLS) $(SYNTH_LIBS))

$(BUILD)/synth.v: $(BUILD)/synth.key
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD)/synth_stages REPORT_DIR=$(BUILD)/reports \
	NUM_THREADS=$(NUM_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEFS="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	DESIGN_DIR=$(CURDIR) \
	$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(BUILD)/logs/synth.log $(BUILD)/reports/synth_results.rpt || true

# ---------------------------------------------------------------- layout stages
# Each stage reads the previous stage's database, runs flow/LEVEL/STAGE.tcl
# through flow/common/run_stage.tcl, and writes STAGE.odb and STAGE.def.

define stage_rules
$(1): $(BUILD)/$(1).odb

$(BUILD)/$(1).key: FORCE $(LEVEL_INPUTS) $(STAGE_INPUTS_$(1)) | $(call previous,$(1))
	$$(call write_key,$(call previous,$(1)) $(COMMON_FLOW) $(LEVEL_INPUTS) $(STAGE_INPUTS_$(1)) flow/$(LEVEL)/$(1).tcl $(SDC_FILES),$(LEVEL) $(1) $(NUM_THREADS) $(EXTRA_LIBS_SS) $(EXTRA_LIBS_FF))

$(BUILD)/$(1).odb: $(BUILD)/$(1).key
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@test -f flow/$(LEVEL)/$(1).tcl || { echo "flow/$(LEVEL)/$(1).tcl is missing"; exit 1; }
	LEVEL=$(LEVEL) STAGE=$(1) BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) DESIGN_TOP=$(DESIGN_TOP) \
	NETLIST=$(BUILD)/synth.v NUM_THREADS=$(NUM_THREADS) \
	EXTRA_LIBS_SS="$(EXTRA_LIBS_SS)" EXTRA_LIBS_FF="$(EXTRA_LIBS_FF)" \
	$(PNR_RUN) -log $(BUILD)/logs/$(1).log flow/common/run_stage.tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@cat $(BUILD)/reports/$(1).rpt
endef

previous_floorplan = $(BUILD)/synth.v
previous_pdn       = $(BUILD)/floorplan.odb
previous_place     = $(BUILD)/pdn.odb
previous_cts       = $(BUILD)/place.odb
previous_route     = $(BUILD)/cts.odb
previous_eco       = $(BUILD)/route.odb
previous_finish    = $(BUILD)/$(if $(wildcard flow/$(LEVEL)/eco.tcl),eco,route).odb
previous = $(previous_$(1))

$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# The DEF comes with the database of its stage.
$(BUILD)/%.def: $(BUILD)/%.odb ;

# ---------------------------------------------------------------- checks
CHECK_STAGE ?= place

CHECK_DB = $(BUILD)/$(CHECK_STAGE).odb

# The checks judge the database as it stands and never rebuild it.
check-floorplan:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) is missing: run make $(CHECK_STAGE) first"; exit 1; }
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(CHECK_DB) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) \
	EXTRA_LIBS_SS="$(EXTRA_LIBS_SS)" EXTRA_LIBS_FF="$(EXTRA_LIBS_FF)" \
	$(PNR_RUN) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The faulty case must make the check fail; this target fails if it passes.
check-floorplan-case:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) is missing: run make $(CHECK_STAGE) first"; exit 1; }
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(CHECK_DB) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) \
	EXTRA_LIBS_SS="$(EXTRA_LIBS_SS)" EXTRA_LIBS_FF="$(EXTRA_LIBS_FF)" \
	    CHECK_FAULTS=tests/cases/floorplan_faults.tcl \
	    $(PNR_RUN) -log $(BUILD)/logs/check_floorplan_case.log scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a faulty layout"; exit 1; \
	else echo "the floorplan check failed the faulty layout, as it must"; fi

# ---------------------------------------------------------------- hand-off
# The finish stage writes final.odb, final.def, final.v and final.spef. The
# release 1.1 ECO build (ECO_STAGE set, flow/common/eco1.mk) made them in its
# own stage.
ECO_STAGE ?=
ifeq ($(ECO_STAGE),)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/finish.odb ;
endif

# One timing view per corner, each in a session of its own, and the LEF
# abstract from the slow session. The top's sign-off reads the lane's
# typical view too. Each session reads the views of the level's macros at
# its own corner, and a view of a level whose SRAMs have a typical model
# only is marked as an estimate.
VIEW_CORNERS_lane = slow typical fast
VIEW_CORNERS_top  = slow fast
VIEW_CORNERS      = $(VIEW_CORNERS_$(LEVEL))
VIEW_FILES        = $(BUILD)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(DESIGN_TOP)_$(corner).lib)
VIEW_LIBS_slow    = $(EXTRA_LIBS_SS)
VIEW_LIBS_fast    = $(EXTRA_LIBS_FF)
VIEW_TYPICAL_ONLY = $(basename $(notdir $(SRAM_LIBS)))

# Every view carries the arc from clk_wd to tx_fclk, insertion at each clock
# pin and setup and hold at each input. The test inputs are constant in both
# modes and the resets have no hold check.
VIEW_CHECKS = --arc clk_wd:tx_fclk --constant scan_en scan_mode --reset core_rst_n rx_rst_n tx_rst_n

views: $(VIEW_FILES)

$(BUILD)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/common/views.tcl flow/$(LEVEL)/abstract.tcl \
                              $(SDC_FILES) $(LEVEL_INPUTS)
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) DESIGN_TOP=$(DESIGN_TOP) VIEW_CORNER=$* NUM_THREADS=$(NUM_THREADS) \
	VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_TYPICAL_ONLY="$(VIEW_TYPICAL_ONLY)" \
	$(PNR_RUN) -log $(BUILD)/logs/views_$*.log flow/common/views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$*.log; exit 1; }
	python3 scripts/check_views.py $@ $(VIEW_CHECKS) $(if $(and $(VIEW_TYPICAL_ONLY),$(filter-out typical,$*)),--estimate)

$(BUILD)/$(DESIGN_TOP).lef: $(BUILD)/$(DESIGN_TOP)_slow.lib ;

gds: $(BUILD)/final.gds

ifneq ($(wildcard flow/$(LEVEL)/gds.py),)
# The finish stage merges this level's GDS with its own script.
ifeq ($(ECO_STAGE),)
$(BUILD)/final.gds: $(BUILD)/finish.odb ;
endif
else
# GDS: the platform's cell layouts merged into the routed DEF by KLayout.
# The technology file names its LEFs relative to the DEF's real folder,
# since a DEF read from elsewhere loses its vias with only a warning, so
# every warning fails the merge but the DEF's finer units and its M6
# blockage, which has no GDS layer.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/klayout.lyt: $(BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(CELL_LEFS) --reference-dir $(realpath $(BUILD))

$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(realpath $(BUILD))/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(realpath $(BUILD))/final.tmp.gds \
	  -rd tech_file=$(realpath $(BUILD))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@! grep -i "warning" $(BUILD)/logs/gds.log | grep -v "DEF UNITS does not match\|purpose 'BLK'" \
	  || { echo "the GDS merge warned, see $(BUILD)/logs/gds.log"; exit 1; }
	mv $(BUILD)/final.tmp.gds $@
endif

include flow/common/handoff.mk

# ---------------------------------------------------------------- pictures
# The level's picture script draws each of IMAGES into
# IMAGE_WORK, and for a layout picture also a view of the supply grid alone,
# which is blended over it at IMAGE_GRID_OPACITY. IMAGE_DEF may name the
# routed DEF of another build.
IMAGE_DEF          ?= $(BUILD)/final.def
IMAGE_WORK         ?= $(BUILD)/image
IMAGE_GRID_OPACITY ?= 0.2
IMAGES_lane        = lane_routed
IMAGES_top         = top_routed top_routed_small top_routed_lane3 top_placed
IMAGES             ?= $(IMAGES_$(LEVEL))

IMAGE_SCRIPT       ?= flow/$(LEVEL)/image.tcl

image: $(IMAGE_DEF)
	@mkdir -p $(IMAGE_WORK) && rm -f $(IMAGE_WORK)/*.png
	IMAGE_DEF=$(IMAGE_DEF) IMAGE_DIR=$(IMAGE_WORK) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit $(IMAGE_SCRIPT) > $(IMAGE_WORK)/image.log 2>&1 \
	  || { tail -20 $(IMAGE_WORK)/image.log; exit 1; }
	@! grep "GUI-0014" $(IMAGE_WORK)/image.log || { echo "the viewer has no such display control"; exit 1; }
	@for name in $(IMAGES); do \
	  view=$(IMAGE_WORK)/$$name; \
	  test -f $$view.png || { echo "$$view.png is missing, see $(IMAGE_WORK)/image.log"; exit 1; }; \
	  if test -f $${view}_grid.png; then \
	    klayout -zz -rd layout=$$view.png -rd grid=$${view}_grid.png -rd opacity=$(IMAGE_GRID_OPACITY) \
	      -rd out=doc/images/$$name.png -r flow/common/image_blend.py || exit 1; \
	  else \
	    cp $$view.png doc/images/$$name.png; \
	  fi; \
	  echo "doc/images/$$name.png"; \
	done

# ---------------------------------------------------------------- skew report
# The lane's clock, TX window and RX spread targets at SS and FF, each corner
# in its own session. Both corners run before the target fails.
SKEW_DB ?= $(BUILD)/final.odb

define skew_run
LEVEL=$(LEVEL) CORNER=$(1) SKEW_DB=$(SKEW_DB) SKEW_REPORT=$(BUILD)/reports/skew_$(1).rpt NUM_THREADS=$(NUM_THREADS) \
SKEW_FAULTS=$(2) $(PNR_RUN) -log $(BUILD)/logs/skew_$(1).log scripts/lane_skew.tcl > /dev/null 2>&1
endef

skew:
	@test -f $(SKEW_DB) || { echo "$(SKEW_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@status=0; for corner in ss ff; do \
	  $(call skew_run,$$corner,) || status=1; \
	  grep -E "^(pass|FAIL)" $(BUILD)/reports/skew_$$corner.rpt || { echo "no skew report at $$corner"; status=1; }; \
	done; exit $$status

# The faulty case must make the report fail; this target fails if it passes.
skew-case:
	@test -f $(SKEW_DB) || { echo "$(SKEW_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@if $(call skew_run,ss,tests/cases/skew_faults.tcl); then \
	  echo "the skew report passed a faulty layout"; exit 1; \
	else grep FAIL $(BUILD)/reports/skew_ss.rpt; echo "the skew report failed the faulty layout, as it must"; fi

# ---------------------------------------------------------------- equivalence
include tools/equivalence.mk

early:
	@test -f $(BUILD)/$(CHECK_STAGE).def || { echo "$(BUILD)/$(CHECK_STAGE).def is missing"; exit 1; }
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/$(CHECK_STAGE).def

# ---------------------------------------------------------------- own simulations
# Scan shift and capture through every chain of the level's final netlist,
# and a four-state reset run of the RTL. Each prints one verdict line and
# fails on any miss. Each -case target passes only when its check fails on
# a faulty copy of its input.
OWNSIM_DIR   = build/ownsims/$(LEVEL)
CELL_MODELS  = build/ownsims/cells.v
SIM_MACROS   = $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v
LANE_BUILD  ?= build/lane

SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_REPORT  ?= $(BUILD)/reports/scan_chains.rpt
RESET_RTL     = $(shell cat rtl/lane/files.f)
RESET_LEVEL_ARGS =

# The top runs each lane from the lane's own netlist, and takes the lanes'
# chain lengths and registers from the lane build.
ifeq ($(LEVEL),top)
SCAN_LANE_NETLIST ?= $(LANE_VIEWS)/final.v
SCAN_LANE_REPORT  ?= $(LANE_BUILD)/reports/scan_chains.rpt
SCAN_LEVEL_ARGS    = --lane-report $(SCAN_LANE_REPORT)
RESET_RTL          = $(shell cat rtl/lane/files.f rtl/top/files.f)
RESET_LEVEL_ARGS   = --lane-registers $(LANE_BUILD)/synth.v --lane-exempt tests/reset/lane_no_reset.txt
endif

.PHONY: scan-sim scan-sim-case reset-sim reset-sim-case

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

# $(1) netlist, $(2) work folder
define scan_sim_run
test -f $(1) || { echo "SCAN SIM FAIL $(LEVEL): $(1) is missing"; exit 1; }; \
mkdir -p $(2) && \
python3 scripts/scan_sim.py prepare --level $(LEVEL) --top $(DESIGN_TOP) --netlist $(1) $(SCAN_LANE_NETLIST) \
  --report $(SCAN_REPORT) $(SCAN_LEVEL_ARGS) --work $(2) > $(2)/prepare.log 2>&1 \
  || { cat $(2)/prepare.log; exit 1; }; \
$(call SIM_GATE_RUN,$(LEVEL)_scan_tb,$(CELL_MODELS) $(SIM_MACROS),$(SCAN_LANE_NETLIST) $(1) tests/scan/$(LEVEL)_scan_tb.sv,$(2)/plusargs.f) \
  > $(2)/sim.log 2>&1 || { tail -5 $(2)/sim.log; echo "SCAN SIM FAIL $(LEVEL): the simulation did not finish"; exit 1; }; \
python3 scripts/scan_sim.py judge --level $(LEVEL) --work $(2) --log $(2)/sim.log --output $(2)/chains.rpt
endef

scan-sim: $(CELL_MODELS)
	@$(call scan_sim_run,$(SCAN_NETLIST),$(OWNSIM_DIR)/scan)

# A bypassed flop, and at the lane a falling-edge flop moved behind a
# rising-edge one, which keeps the chain's length
SCAN_FAULTS = bypass $(if $(filter lane,$(LEVEL)),order)

scan-sim-case: $(CELL_MODELS)
	@for fault in $(SCAN_FAULTS); do \
	  mkdir -p $(OWNSIM_DIR)/scan_$$fault; \
	  python3 tests/cases/scan_faults.py --fault $$fault --top $(DESIGN_TOP) --input $(SCAN_NETLIST) \
	    --output $(OWNSIM_DIR)/scan_$$fault/netlist.v || exit 1; \
	  if ( $(call scan_sim_run,$(OWNSIM_DIR)/scan_$$fault/netlist.v,$(OWNSIM_DIR)/scan_$$fault) ); then \
	    echo "the scan simulation passed the $$fault fault"; exit 1; \
	  else echo "the scan simulation failed the $$fault fault, as it must"; fi; \
	done

# $(1) RTL files, $(2) work folder
define reset_sim_run
test -f $(BUILD)/synth.v || { echo "RESET SIM FAIL $(LEVEL): $(BUILD)/synth.v, the register list, is missing"; exit 1; }; \
mkdir -p $(2) && \
$(call SIM_RTL_RUN,$(LEVEL)_reset_tb,$(CELL_MODELS) $(SIM_MACROS),$(1) tests/reset/$(LEVEL)_reset_tb.sv,+snapshot=$(2)/snapshot.vcd) \
  > $(2)/sim.log 2>&1 || { tail -5 $(2)/sim.log; echo "RESET SIM FAIL $(LEVEL): the simulation did not finish"; exit 1; }; \
python3 scripts/reset_sim.py --level $(LEVEL) --registers $(BUILD)/synth.v $(RESET_LEVEL_ARGS) \
  --exempt tests/reset/$(LEVEL)_no_reset.txt --snapshot $(2)/snapshot.vcd --scope $(LEVEL)_reset_tb.dut \
  --log $(2)/sim.log --output $(2)/registers.rpt
endef

reset-sim: $(CELL_MODELS)
	@$(call reset_sim_run,$(RESET_RTL),$(OWNSIM_DIR)/reset)

reset-sim-case: $(CELL_MODELS)
	@mkdir -p $(OWNSIM_DIR)/reset_case
	@files=$$(python3 tests/cases/reset_removed.py --level $(LEVEL) --output $(OWNSIM_DIR)/reset_case/rtl $(RESET_RTL)) || exit 1; \
	if ( $(call reset_sim_run,$$files,$(OWNSIM_DIR)/reset_case) ); then \
	  echo "the reset simulation passed RTL with a reset removed"; exit 1; \
	else echo "the reset simulation failed RTL with a reset removed, as it must"; fi

# ---------------------------------------------------------------- WRITE rate
# The top bench's write_rate run, once per draw of the lanes' clk_wd phases
# and the PHY slot start (draws 1 to RATE_SETS), against interface section
# 4.3. RATE_CROSS=F_B runs it with the lanes' TX FIFO pointer crossings
# delayed by F ps to clk_wd and B ps back (tb/pce_tb_cross.sv), 0_0 without
# the delays. write-rate-case passes only when a TX FIFO whose room ends
# two words early fails it. Run with -j, each simulation takes SIM_THREADS.
RATE_DIR    = build/ownsims/write_rate
RATE_SETS  ?= 1000
RATE_CROSS ?= 0_0
RATE_CSV   ?= runs/write_rate.csv
DESIGN_RTL  = -f rtl/lane/files.f -f rtl/top/files.f
CROSS_FILES = tb/pce_tb_cross.sv tb/pce_tb_room.sv
RATE_INPUTS = $(shell cat rtl/lane/files.f rtl/top/files.f tb/pce_tb.f) $(CROSS_FILES) tests/cases
RATE_LOGS   = $(foreach set,$(shell seq 1 $(RATE_SETS)),$(RATE_DIR)/$(RATE_CROSS)/set_$(set).log)

# $(1) test, $(2) log, $(3) design files, $(4) bench files beside tb/pce_tb.f:
# one simulation of the top bench with the crossing delays that the log's
# folder names
define cross_run
delay=$$(basename $$(dirname $(2))); set=$$(basename $(2) .log); \
$(call SIM_RTL_RUN,pce_tb,$(CELL_MODELS),$(3) -f tb/pce_tb.f $(4),+test=$(1) +phase=$${set#set_} +period_ns=0.7407 +cross_fwd_ps=$${delay%_*} +cross_back_ps=$${delay#*_}) \
  > $(2).part 2>&1; mv $(2).part $(2)
endef

$(RATE_DIR)/%.log: $(CELL_MODELS) $(RATE_INPUTS)
	@mkdir -p $(dir $@)
	@$(call cross_run,write_rate,$@,$(DESIGN_RTL),$(if $(filter 0_0,$(RATE_CROSS)),,$(CROSS_FILES)))

write-rate: $(RATE_LOGS)
	@python3 scripts/write_rate.py --output $(RATE_CSV) $(RATE_LOGS)

write-rate-case: $(CELL_MODELS)
	@mkdir -p $(RATE_DIR)/case/0_0
	@sed "s#(counted <= 5'(TX_ROOM_WORDS))#(counted <= 5'(TX_ROOM_WORDS - 2))#" rtl/lane/pce_tx_fifo.sv > $(RATE_DIR)/case/pce_tx_fifo.sv
	@cmp -s rtl/lane/pce_tx_fifo.sv $(RATE_DIR)/case/pce_tx_fifo.sv && { echo "the TX FIFO's room line was not found"; exit 1; } || true
	@sed "s#^rtl/lane/pce_tx_fifo.sv#$(RATE_DIR)/case/pce_tx_fifo.sv#" rtl/lane/files.f > $(RATE_DIR)/case/files.f
	@rm -f $(RATE_DIR)/case/0_0/set_1.log
	@$(call cross_run,write_rate,$(RATE_DIR)/case/0_0/set_1.log,-f $(RATE_DIR)/case/files.f -f rtl/top/files.f)
	@if python3 scripts/write_rate.py --output $(RATE_DIR)/case/rates.csv $(RATE_DIR)/case/0_0/set_1.log; then \
	  echo "the WRITE rate check passed a TX FIFO whose room ends two words early"; exit 1; \
	else echo "the WRITE rate check failed a TX FIFO whose room ends two words early, as it must"; fi

# ---------------------------------------------------------------- FIFO crossings
# The top bench's write_cross run (OP 2 at WRITE_LEAD 0 to 3, ca_ready in
# every slot) with the lanes' TX FIFO pointer crossings delayed by each
# F_B of CROSS_DELAYS (ps to clk_wd, ps back) and the TX flow control's
# token timing checked (tb/pce_tb_room.sv), once per draw of phases (draws
# 1 to CROSS_SETS). Every word must arrive, STATUS.TX_DROP stay clear and no
# push find the TX FIFO full. write-cross-case passes only when a top that
# ignores its grant window fails it.
CROSS_DIR     = build/ownsims/write_cross
CROSS_SETS   ?= 8
CROSS_DELAYS ?= 0_0 431_204 500_500
CROSS_CSV    ?= build/ownsims/write_cross/write_cross.csv
CROSS_LOGS    = $(foreach delay,$(CROSS_DELAYS),$(foreach set,$(shell seq 1 $(CROSS_SETS)),$(CROSS_DIR)/$(delay)/set_$(set).log))

$(CROSS_DIR)/%.log: $(CELL_MODELS) $(RATE_INPUTS)
	@mkdir -p $(dir $@)
	@$(call cross_run,write_cross,$@,$(DESIGN_RTL),$(CROSS_FILES))

write-cross: $(CROSS_LOGS)
	@python3 scripts/write_cross.py --output $(CROSS_CSV) $(CROSS_LOGS)

write-cross-case: $(CELL_MODELS)
	@mkdir -p $(CROSS_DIR)/case/500_500
	@sed "s#^  assign window_ok = .*#  assign window_ok = 1'b1;#" rtl/top/pce_ca_gen.sv > $(CROSS_DIR)/case/pce_ca_gen.sv
	@cmp -s rtl/top/pce_ca_gen.sv $(CROSS_DIR)/case/pce_ca_gen.sv && { echo "the grant window line was not found"; exit 1; } || true
	@sed "s#^rtl/top/pce_ca_gen.sv#$(CROSS_DIR)/case/pce_ca_gen.sv#" rtl/top/files.f > $(CROSS_DIR)/case/top.f
	@rm -f $(CROSS_DIR)/case/500_500/set_1.log
	@$(call cross_run,write_cross,$(CROSS_DIR)/case/500_500/set_1.log,-f rtl/lane/files.f -f $(CROSS_DIR)/case/top.f,$(CROSS_FILES))
	@if python3 scripts/write_cross.py --output $(CROSS_DIR)/case/cross.csv $(CROSS_DIR)/case/500_500/set_1.log; then \
	  echo "the crossing check passed a top that ignores its grant window"; exit 1; \
	else echo "the crossing check failed a top that ignores its grant window, as it must"; fi

# ---------------------------------------------------------------- flow result gate
# Placement, supplies, routing, router markers and slack of a stage, held
# to signoff/pending's own rows.
check-flow:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) is missing: run make $(CHECK_STAGE) first"; exit 1; }
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) NUM_THREADS=$(NUM_THREADS) \
	$(PNR_RUN) -log $(BUILD)/logs/check_flow.log scripts/check_flow.tcl > /dev/null 2>&1; \
	status=$$?; grep -E "^(pass|open|FAIL) |^flow check" $(BUILD)/logs/check_flow.log; exit $$status

# The faulty case must make the gate fail; this target fails if it passes.
check-flow-case:
	@test -f $(CHECK_DB) || { echo "$(CHECK_DB) is missing: run make $(CHECK_STAGE) first"; exit 1; }
	@if LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) NUM_THREADS=$(NUM_THREADS) \
	    CHECK_FAULTS=tests/cases/flow_faults.tcl \
	    $(PNR_RUN) -log $(BUILD)/logs/check_flow_case.log scripts/check_flow.tcl > /dev/null 2>&1; then \
	  echo "the flow gate passed a faulty layout"; exit 1; \
	else grep FAIL $(BUILD)/logs/check_flow_case.log; echo "the flow gate failed the faulty layout, as it must"; fi

# ---------------------------------------------------------------- sign-off of every level
# Both levels from their sources to GDS, then sign-off of both and the
# project's own checks. Every step runs, and the target fails if any of them
# fails.
# Sign-off's own jobs don't change the layouts, which stay at NUM_THREADS.
# It runs with address randomization off, as in CI (see the README).
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_ARGS ?=
SIGNOFF_RUN   = setarch $$(uname -m) -R signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff:
	$(MAKE) flow LEVEL=lane
	$(MAKE) flow LEVEL=top
	@status=0; \
	$(SIGNOFF_RUN) signoff/lane.toml || status=1; \
	$(SIGNOFF_RUN) signoff/top.toml || status=1; \
	for level in lane top; do \
	  $(MAKE) check-flow LEVEL=$$level CHECK_STAGE=finish || status=1; \
	  $(MAKE) scan-sim LEVEL=$$level || status=1; \
	  $(MAKE) reset-sim LEVEL=$$level || status=1; \
	  $(MAKE) equivalence LEVEL=$$level || status=1; \
	done; \
	$(MAKE) skew LEVEL=lane || status=1; \
	$(MAKE) flat-timing LEVEL=top || status=1; \
	$(MAKE) top-report LEVEL=top || status=1; \
	$(MAKE) phy-skew LEVEL=top || status=1; \
	$(MAKE) vt-mix LEVEL=top || status=1; \
	$(MAKE) ir-drop LEVEL=top || status=1; \
	exit $$status

# ---------------------------------------------------------------- integration
ci:
	scripts/ci.sh


clean:
	rm -rf $(BUILD)
