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
ECO_PATCHES   = eco/rtl.patch $(wildcard eco/model.patch eco/lane_tb.patch eco/top_tb.patch)
ECO_COPY      = rtl tb model tests/cases
ECO_LANE      = build/lane_$(ECO_NAME)
ECO_TOP       = build/top_$(ECO_NAME)
RELEASE_LANE  = build/lane
RELEASE_TOP   = build/top

# Patched RTL of each level, in the release file order
ECO_LANE_RTL  = $(addprefix $(ECO_SRC)/,$(shell cat rtl/lane/files.f))
ECO_TOP_RTL   = $(addprefix $(ECO_SRC)/,$(shell cat rtl/lane/files.f rtl/top/files.f))

.PHONY: eco eco-src eco-lane eco-top eco-checks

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

eco-lane:
	$(MAKE) flow LEVEL=lane
	$(MAKE) $(ECO_LANE)/synth.v $(ECO_LANE_ARGS)
	$(MAKE) $(ECO_LANE)/final.odb views gds $(ECO_LANE_ARGS)

ifneq ($(ECO_STAGE),)
ifeq ($(LEVEL),lane)
ECO_INPUTS = $(BUILD)/synth.v $(RELEASE_LANE)/final.odb $(RELEASE_LANE)/final.v eco/lane.joins \
             scripts/eco_cones.py scripts/netlist.py flow/lane/eco1.tcl flow/lane/finish.tcl

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/$(ECO_STAGE).odb ;

$(BUILD)/$(ECO_STAGE).key: FORCE $(BUILD)/synth.v
	$(call write_key,$(ECO_INPUTS) $(COMMON_FLOW) $(SDC_FILES),$(LEVEL) $(ECO_STAGE) $(NUM_THREADS))

$(BUILD)/$(ECO_STAGE).odb: $(BUILD)/$(ECO_STAGE).key
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	python3 scripts/eco_cones.py --patched $(BUILD)/synth.v --release $(RELEASE_LANE)/final.v --top $(DESIGN_TOP) \
	  --joins eco/lane.joins --prefix $(ECO_STAGE) --output $(BUILD)/$(ECO_STAGE)_cells.tcl
	LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_SDC=$(FLOW_SDC) NUM_THREADS=$(NUM_THREADS) \
	ECO_START=$(RELEASE_LANE)/final.odb ECO_CELLS=$(BUILD)/$(ECO_STAGE)_cells.tcl ECO_PREFIX=$(ECO_STAGE) \
	$(PNR_RUN) -log $(BUILD)/logs/$(ECO_STAGE).log flow/lane/$(ECO_STAGE).tcl > /dev/null 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(ECO_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/$(ECO_STAGE).rpt
endif
endif

# ---------------------------------------------------------------- the top with the ECO lane
# The routed top of release 1.0 is taken as it is: its database, DEF,
# netlist and parasitics are copied, and only its GDS is merged again with
# the ECO lane's layout. The ECO may change the lane abstract's obstructions,
# which follow its wires, but never its size or pins, so the copy stops if
# the two abstracts differ outside their OBS sections. The top is also
# synthesized again from the patched sources, for sign-off's equivalence.
ECO_TOP_SYNTH_RTL = $(addprefix $(ECO_SRC)/,rtl/common/pce_pkg.sv \
                      $(filter-out rtl/common/pce_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/top/*.sv)))
ECO_TOP_ARGS = LEVEL=top BUILD=$(ECO_TOP) ECO_STAGE=$(ECO_NAME) LANE_VIEWS=$(ECO_LANE) RTL_FILES="$(ECO_TOP_SYNTH_RTL)"

eco-top:
	$(MAKE) flow LEVEL=top
	$(MAKE) $(ECO_TOP)/synth.v $(ECO_TOP_ARGS)
	$(MAKE) $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds views $(ECO_TOP_ARGS)

lef_without_obstructions = awk '/^ *OBS *$$/{skip=1} !skip{print} skip && /^ *END *$$/{skip=0}' $(1) | grep -v '^\#'

ifneq ($(ECO_STAGE),)
ifeq ($(LEVEL),top)
ECO_TOP_COPY = final.odb final.def final.v final.spef

$(BUILD)/$(ECO_STAGE).key: FORCE
	$(call write_key,$(addprefix $(RELEASE_TOP)/,$(ECO_TOP_COPY)) $(RELEASE_LANE)/pce_lane.lef $(LANE_VIEWS)/pce_lane.lef,$(LEVEL) $(ECO_STAGE))

$(BUILD)/final.odb: $(BUILD)/$(ECO_STAGE).key
	@mkdir -p $(BUILD)/logs
	@$(call lef_without_obstructions,$(RELEASE_LANE)/pce_lane.lef) > $(BUILD)/logs/lef_release.txt
	@$(call lef_without_obstructions,$(LANE_VIEWS)/pce_lane.lef) > $(BUILD)/logs/lef_eco.txt
	@cmp -s $(BUILD)/logs/lef_release.txt $(BUILD)/logs/lef_eco.txt \
	  || { echo "eco: the ECO lane's abstract differs from the release lane's outside its obstructions"; exit 1; }
	@for file in $(ECO_TOP_COPY); do cp $(RELEASE_TOP)/$$file $(BUILD)/$$file.tmp && mv $(BUILD)/$$file.tmp $(BUILD)/$$file; done
	@echo "eco: the routed release top copied to $(BUILD); the lane's pins and outline are the release's"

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
