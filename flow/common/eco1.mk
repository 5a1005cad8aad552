# ============================================================================
# eco1.mk  Release 1.1: functional ECO 1 on the routed release 1.0 lane
# ============================================================================
# The change (the EDC_FAIL_WORDS register) lives in eco/ as patches to the
# RTL, the model and both benches. They are applied to a copy under
# ECO_SRC; the release sources stay as they are, and make still builds the
# release 1.0 layouts from them in build/lane and build/top.
#
#   make eco       the patched sources, the ECO lane on the routed release
#                  lane, its views and GDS, and the top with the ECO lane
#
# The ECO lane is build/lane_eco1 and the top that takes it build/top_eco1.
# Every own check runs on them with LEVEL, BUILD and LANE_VIEWS set as
# eco-checks does.

ECO_NAME      = eco1
ECO_SRC       = build/$(ECO_NAME)/src
ECO_PATCHES   = eco/rtl.patch eco/tx_room.patch $(wildcard eco/model.patch eco/lane_tb.patch eco/top_tb.patch)
ECO_COPY      = rtl tb model tests/cases
ECO_LANE      = build/lane_$(ECO_NAME)
ECO_TOP       = build/top_$(ECO_NAME)
RELEASE_LANE  = build/lane
RELEASE_TOP   = build/top

# Patched RTL of each level, in the release file order
ECO_LANE_RTL  = $(addprefix $(ECO_SRC)/,$(shell cat rtl/lane/files.f))
ECO_TOP_RTL   = $(addprefix $(ECO_SRC)/,$(shell cat rtl/lane/files.f rtl/top/files.f))

.PHONY: eco eco-src eco-lane eco-top eco-checks eco-compare eco-compare-case eco-arcs eco-arcs-case eco-image eco-top-unchanged eco-top-unchanged-case

# Builds that make handoff collects for each release
HANDOFF_BUILD_1.0_lane =
HANDOFF_BUILD_1.0_top  =
HANDOFF_BUILD_1.1_lane = BUILD=$(ECO_LANE) ECO_STAGE=$(ECO_NAME)
HANDOFF_BUILD_1.1_top  = BUILD=$(ECO_TOP) ECO_STAGE=$(ECO_NAME) LANE_VIEWS=$(ECO_LANE) \
                         PIN_ORDER=$(ECO_TOP)/reports/top_phy_pins.csv

# ---------------------------------------------------------------- patched sources
# The patches are applied to a fresh copy, which is then synchronized by
# content, so that an unchanged file keeps its date and nothing downstream
# is redone for a date alone. A patch that does not apply cleanly fails.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r --parents $(ECO_COPY) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  ( cd $(ECO_SRC).new && patch -p1 --forward --no-backup-if-mismatch --reject-file=- -s ) < $$patch \
	    || { echo "$$patch does not apply to this checkout"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco: eco-src
	$(MAKE) eco-lane
	$(MAKE) eco-top

# ---------------------------------------------------------------- the ECO lane
# Synthesis of the patched RTL with the release settings, then the ECO stage
# on the routed release lane, then the lane's views and GDS as the release
# flow makes them.
ECO_LANE_ARGS = LEVEL=lane BUILD=$(ECO_LANE) ECO_STAGE=$(ECO_NAME) RTL_FILES="$(ECO_LANE_RTL)"

eco-lane: eco-src
	$(MAKE) flow LEVEL=lane
	$(MAKE) flow LEVEL=top
	$(MAKE) $(ECO_LANE)/synth.v $(ECO_LANE_ARGS)
	$(MAKE) $(ECO_LANE)/final.odb views gds $(ECO_LANE_ARGS)

# Any make call on an ECO build reads the patched sources, so that no target
# of it can synthesize the release RTL into the ECO build.
ifneq ($(ECO_STAGE),)
ifeq ($(LEVEL),lane)
RTL_FILES = $(ECO_LANE_RTL)
RESET_RTL = $(ECO_LANE_RTL)
else
RTL_FILES = $(ECO_TOP_SYNTH_RTL)
RESET_RTL = $(ECO_TOP_RTL)
endif
endif

ifneq ($(ECO_STAGE),)
ifeq ($(LEVEL),lane)
ECO_INPUTS = $(BUILD)/synth.v $(RELEASE_LANE)/final.odb $(RELEASE_LANE)/final.v eco/lane.joins \
             $(RELEASE_TOP)/final.def scripts/eco_top_wires.py $(RELEASE_LANE)/pce_lane.lef scripts/eco_lane_gaps.py \
             scripts/eco_cones.py scripts/netlist.py flow/lane/eco1.tcl flow/lane/finish.tcl

# The top's signal wires over the lanes, on the layers that the top uses
# there below its M6 band, each at its layer's width
ECO_TOP_WIRE_LAYERS = M2 M3 M4 M5
ECO_TOP_WIRE_WIDTHS = M2=0.018 M3=0.018 M4=0.024 M5=0.024
# The release abstract's gaps within 2 um of the lane's edges on the same
# layers and 0.1 um past them, shrunk by each layer's spacing to a wide
# shape (the M4 and M5 spacing tables give 0.072 um beside a shape wider
# than 0.024 um)
ECO_GAP_BAND     = 2.0
ECO_GAP_BEYOND   = 0.1
ECO_GAP_SPACINGS = M2=0.018 M3=0.018 M4=0.072 M5=0.072

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/$(ECO_STAGE).odb ;

$(BUILD)/$(ECO_STAGE).key: FORCE $(BUILD)/synth.v
	$(call write_key,$(ECO_INPUTS) $(COMMON_FLOW) $(SDC_FILES),$(LEVEL) $(ECO_STAGE) $(NUM_THREADS) \
	  $(ECO_TOP_WIRE_LAYERS) $(ECO_TOP_WIRE_WIDTHS) $(ECO_GAP_BAND) $(ECO_GAP_BEYOND) $(ECO_GAP_SPACINGS))

$(BUILD)/$(ECO_STAGE).odb: $(BUILD)/$(ECO_STAGE).key
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/eco_cones.py --patched $(BUILD)/synth.v --release $(RELEASE_LANE)/final.v --top $(DESIGN_TOP) \
	  --joins eco/lane.joins --prefix $(ECO_STAGE) --output $(BUILD)/$(ECO_STAGE)_cells.tcl
	python3 scripts/eco_top_wires.py --def $(RELEASE_TOP)/final.def --block $(DESIGN_TOP) --size 127.44 95.58 \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --layers $(ECO_TOP_WIRE_LAYERS) --width $(ECO_TOP_WIRE_WIDTHS) --output $(BUILD)/$(ECO_STAGE)_top_wires.tcl
	python3 scripts/eco_lane_gaps.py --lef $(RELEASE_LANE)/pce_lane.lef --band $(ECO_GAP_BAND) --beyond $(ECO_GAP_BEYOND) \
	  --spacing $(ECO_GAP_SPACINGS) --output $(BUILD)/$(ECO_STAGE)_lane_gaps.tcl
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) \
	ECO_START=$(RELEASE_LANE)/final.odb ECO_CELLS=$(BUILD)/$(ECO_STAGE)_cells.tcl ECO_PREFIX=$(ECO_STAGE) \
	ECO_TOP_WIRES=$(BUILD)/$(ECO_STAGE)_top_wires.tcl ECO_LANE_GAPS=$(BUILD)/$(ECO_STAGE)_lane_gaps.tcl \
	$(PNR_RUN) -log $(BUILD)/logs/$(ECO_STAGE).log flow/lane/$(ECO_STAGE).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(ECO_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/$(ECO_STAGE).rpt
endif
endif

# ---------------------------------------------------------------- the top with the ECO lane
# The routed top of release 1.0 is taken as it is: its database, DEF,
# netlist, parasitics, router markers and chain report are copied, it is timed with the
# ECO lane's views for the flow gate, and only its GDS is merged again with
# the ECO lane's layout. The ECO may change the lane abstract's obstructions,
# which follow its wires, but never its size or pins, so the copy stops if
# the two abstracts differ outside their OBS sections. The top is also
# synthesized again from the patched sources, for sign-off's equivalence.
ECO_TOP_SYNTH_RTL = $(addprefix $(ECO_SRC)/,rtl/common/pce_pkg.sv \
                      $(filter-out rtl/common/pce_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv)))
ECO_TOP_ARGS = LEVEL=top BUILD=$(ECO_TOP) ECO_STAGE=$(ECO_NAME) LANE_VIEWS=$(ECO_LANE) RTL_FILES="$(ECO_TOP_SYNTH_RTL)"

eco-top: eco-src
	$(MAKE) flow LEVEL=top
	$(MAKE) $(ECO_TOP)/synth.v $(ECO_TOP_ARGS)
	$(MAKE) $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds views $(ECO_TOP_ARGS)

lef_without_obstructions = awk '/^ *OBS *$$/{skip=1} !skip{print} skip && /^ *END *$$/{skip=0}' $(1) | grep -v '^\#'

ifneq ($(ECO_STAGE),)
ifeq ($(LEVEL),top)
ECO_TOP_COPY = final.odb final.def final.v final.spef

$(BUILD)/$(ECO_STAGE).key: FORCE
	$(call write_key,$(addprefix $(RELEASE_TOP)/,$(ECO_TOP_COPY)) $(RELEASE_TOP)/reports/eco_drc.rpt $(RELEASE_TOP)/reports/scan_chains.rpt $(RELEASE_LANE)/pce_lane.lef \
	  $(LANE_VIEW_FILES) flow/top/$(ECO_STAGE).tcl $(COMMON_FLOW) $(SDC_FILES),$(LEVEL) $(ECO_STAGE) $(NUM_THREADS))

$(BUILD)/final.odb: $(BUILD)/$(ECO_STAGE).key
	@mkdir -p $(BUILD)/logs
	@$(call lef_without_obstructions,$(RELEASE_LANE)/pce_lane.lef) > $(BUILD)/logs/lef_release.txt
	@$(call lef_without_obstructions,$(LANE_VIEWS)/pce_lane.lef) > $(BUILD)/logs/lef_eco.txt
	@cmp -s $(BUILD)/logs/lef_release.txt $(BUILD)/logs/lef_eco.txt \
	  || { echo "eco: the ECO lane's abstract differs from the release lane's outside its obstructions"; exit 1; }
	@for file in $(ECO_TOP_COPY); do cp $(RELEASE_TOP)/$$file $(BUILD)/$$file.tmp && mv $(BUILD)/$$file.tmp $(BUILD)/$$file; done
	@echo "eco: the routed release top copied to $(BUILD); the lane's pins and outline are the release's"
	@mkdir -p $(BUILD)/reports && cp $(RELEASE_TOP)/reports/eco_drc.rpt $(RELEASE_TOP)/reports/scan_chains.rpt $(BUILD)/reports/
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) \
	EXTRA_LIBS_SS="$(EXTRA_LIBS_SS)" EXTRA_LIBS_FF="$(EXTRA_LIBS_FF)" \
	$(PNR_RUN) -log $(BUILD)/logs/$(ECO_STAGE).log flow/top/$(ECO_STAGE).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(ECO_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/$(ECO_STAGE).rpt

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# The lanes come from the ECO lane's GDS, the SRAMs stay black boxes, as in
# the top's finish stage.
ECO_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

$(BUILD)/final.gds: $(BUILD)/final.def $(LANE_VIEWS)/final.gds flow/top/gds.py
	@mkdir -p $(BUILD)/logs
	klayout -zz -r flow/top/gds.py -rd def_file=$(BUILD)/final.def -rd out=$(BUILD)/final.tmp.gds \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_GDS_LEFS)" \
	  -rd cell_gds="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd block_gds=$(LANE_VIEWS)/final.gds -rd empty='fakeram_.*' > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	mv $(BUILD)/final.tmp.gds $@
endif
endif

# ---------------------------------------------------------------- pictures
# The ECO lane, whole and around its new cells, with the new gates and flops
# in two highlight colours
eco-image:
	$(MAKE) image LEVEL=lane BUILD=$(ECO_LANE) ECO_STAGE=$(ECO_NAME) IMAGE_SCRIPT=flow/lane/image_eco1.tcl \
	  IMAGES="lane_eco1_routed lane_eco1_detail"

# ---------------------------------------------------------------- own checks on the ECO builds
# The release's own checks, pointed at the ECO lane and the top with it, and
# the comparison of their PHY figures with the release's: the launch and
# capture strips and their trees are not touched, so every TX and RX figure
# must stay within 1 ps. The simulations work in folders of their own, and
# the top report writes the pin order into the ECO build, where it is held
# to the committed one.
ECO_LANE_CHECK = LEVEL=lane BUILD=$(ECO_LANE) ECO_STAGE=$(ECO_NAME) RTL_FILES="$(ECO_LANE_RTL)" \
                 RESET_RTL="$(ECO_LANE_RTL)" OWNSIM_DIR=build/ownsims/lane_$(ECO_NAME)
ECO_TOP_CHECK  = LEVEL=top BUILD=$(ECO_TOP) ECO_STAGE=$(ECO_NAME) LANE_VIEWS=$(ECO_LANE) LANE_BUILD=$(ECO_LANE) \
                 RTL_FILES="$(ECO_TOP_SYNTH_RTL)" RESET_RTL="$(ECO_TOP_RTL)" OWNSIM_DIR=build/ownsims/top_$(ECO_NAME) \
                 PIN_ORDER=$(ECO_TOP)/reports/top_phy_pins.csv IR_LANE_RUN=lane_$(ECO_NAME) IR_TOP_RUN=top_$(ECO_NAME)

eco-checks:
	@status=0; \
	$(MAKE) check-flow $(ECO_LANE_CHECK) CHECK_STAGE=$(ECO_NAME) || status=1; \
	$(MAKE) scan-sim $(ECO_LANE_CHECK) || status=1; \
	$(MAKE) reset-sim $(ECO_LANE_CHECK) || status=1; \
	$(MAKE) equivalence $(ECO_LANE_CHECK) || status=1; \
	$(MAKE) skew $(ECO_LANE_CHECK) || status=1; \
	$(MAKE) check-flow $(ECO_TOP_CHECK) CHECK_STAGE=$(ECO_NAME) CHECK_DB=$(ECO_TOP)/final.odb || status=1; \
	$(MAKE) scan-sim $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) reset-sim $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) equivalence $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) flat-timing $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) top-report $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) phy-skew $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) vt-mix $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) ir-drop $(ECO_TOP_CHECK) || status=1; \
	$(MAKE) eco-compare || status=1; \
	$(MAKE) eco-arcs || status=1; \
	$(MAKE) eco-top-unchanged || status=1; \
	exit $$status

# TX and RX figures at the lane's pins and per lane at the top's PHY pins,
# each corner against the release, and the PHY pin order against the
# committed one
eco-compare:
	@status=0; for corner in ss ff; do \
	  python3 scripts/eco_compare.py --kind lane --release $(RELEASE_LANE)/reports/skew_$$corner.rpt \
	    --eco $(ECO_LANE)/reports/skew_$$corner.rpt --output $(ECO_LANE)/reports/compare_$$corner.rpt || status=1; \
	  python3 scripts/eco_compare.py --kind phy --release $(RELEASE_TOP)/reports/phy_skew_$$corner.rpt \
	    --eco $(ECO_TOP)/reports/phy_skew_$$corner.rpt --output $(ECO_TOP)/reports/compare_$$corner.rpt || status=1; \
	done; \
	cmp doc/top_phy_pins.csv $(ECO_TOP)/reports/top_phy_pins.csv \
	  && echo "pass  PHY pin order of the ECO top equals doc/top_phy_pins.csv" \
	  || { echo "FAIL  PHY pin order of the ECO top differs from doc/top_phy_pins.csv"; status=1; }; \
	exit $$status

# The lane's pin timing in each timing view against the release view: the
# change must leave the arcs of stop_fail, up_* and the PHY pins as they
# were (the other pins are listed where they moved).
ECO_ARC_PINS = stop_fail 'up_*' 'tx_data*' tx_valid tx_flush tx_fclk 'rx_data*' rx_valid rx_clk

eco-arcs:
	@status=0; for corner in slow typical fast; do \
	  python3 scripts/eco_arcs.py --release $(RELEASE_LANE)/$(DESIGN_TOP)_$$corner.lib \
	    --eco $(ECO_LANE)/$(DESIGN_TOP)_$$corner.lib --pins $(ECO_ARC_PINS) \
	    --output $(ECO_LANE)/reports/arcs_$$corner.rpt > /dev/null || status=1; \
	  tail -1 $(ECO_LANE)/reports/arcs_$$corner.rpt | sed "s/^/$$corner: /"; \
	  grep -E "^(FAIL|info)" $(ECO_LANE)/reports/arcs_$$corner.rpt | head -20; \
	done; exit $$status

# A copy of the ECO lane's slow view with one clock-to-output value of
# stop_fail 2 ps later must fail the arc comparison.
eco-arcs-case:
	@mkdir -p $(ECO_LANE)/cases
	@python3 tests/cases/eco_arcs_fault.py $(ECO_LANE)/$(DESIGN_TOP)_slow.lib $(ECO_LANE)/cases/arcs_slow.lib
	@if python3 scripts/eco_arcs.py --release $(ECO_LANE)/$(DESIGN_TOP)_slow.lib --eco $(ECO_LANE)/cases/arcs_slow.lib \
	    --pins $(ECO_ARC_PINS) --output $(ECO_LANE)/cases/arcs_slow.rpt > /dev/null; then \
	  echo "the arc comparison passed a clock-to-output value moved by 2 ps"; exit 1; \
	else grep FAIL $(ECO_LANE)/cases/arcs_slow.rpt; echo "the arc comparison failed the moved value, as it must"; fi

# The top's own layout is the release's: its DEF, netlist and parasitics
# must be byte-equal to the release build's, so that no cell is added or
# moved and no net is routed again. This stands in for sign-off's frozen
# check, which stops on a start of equal content.
ECO_TOP_SAME = final.def final.v final.spef

eco-top-unchanged:
	@status=0; for file in $(ECO_TOP_SAME); do \
	  if cmp -s $(RELEASE_TOP)/$$file $(ECO_TOP)/$$file; then echo "pass  $(ECO_TOP)/$$file equals the release's"; \
	  else echo "FAIL  $(ECO_TOP)/$$file differs from $(RELEASE_TOP)/$$file"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "pass  top: 0 cells added, 0 cells moved, 0 nets rerouted"; exit $$status

# A copy of the ECO top's DEF with one component moved by a site must fail.
eco-top-unchanged-case:
	@mkdir -p $(ECO_TOP)/cases/top && cp $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/cases/top/
	@awk 'BEGIN{done=0} !done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/{sub(/PLACED \( /,"PLACED ( 54"); done=1} {print}' \
	  $(ECO_TOP)/final.def > $(ECO_TOP)/cases/top/final.def
	@if $(MAKE) --no-print-directory eco-top-unchanged ECO_TOP=$(ECO_TOP)/cases/top > $(ECO_TOP)/cases/unchanged.log; then \
	  echo "the unchanged-top check passed a moved component"; exit 1; \
	else grep FAIL $(ECO_TOP)/cases/unchanged.log; echo "the unchanged-top check failed the moved component, as it must"; fi

# A copy of the ECO lane's SS report with one TX skew 2 ps later must fail
# the comparison; this target fails if it passes.
eco-compare-case:
	@mkdir -p $(ECO_LANE)/cases
	@python3 tests/cases/eco_compare_fault.py $(ECO_LANE)/reports/skew_ss.rpt $(ECO_LANE)/cases/skew_ss.rpt
	@if python3 scripts/eco_compare.py --kind lane --release $(RELEASE_LANE)/reports/skew_ss.rpt \
	    --eco $(ECO_LANE)/cases/skew_ss.rpt --output $(ECO_LANE)/cases/compare_ss.rpt > /dev/null; then \
	  echo "the ECO comparison passed a TX skew moved by 2 ps"; exit 1; \
	else grep FAIL $(ECO_LANE)/cases/compare_ss.rpt; echo "the ECO comparison failed the moved TX skew, as it must"; fi
