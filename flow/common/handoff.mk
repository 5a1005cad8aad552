# ============================================================================
# handoff.mk  Hand-off folders of the lane and the top
# ============================================================================

# A sign-off run is named by its folder under SIGNOFF_RUNS. HANDOFF_RELEASE
# names the folder only: the builds are the flow's own.
HANDOFF_RELEASE  ?= 1.3
HANDOFF_DIR      ?= build/handoff/release-$(HANDOFF_RELEASE)
SIGNOFF_RUNS     ?= build/signoff
HANDOFF_RUN_LANE ?=
HANDOFF_RUN_TOP  ?=
HANDOFF_RUN_lane  = $(HANDOFF_RUN_LANE)
HANDOFF_RUN_top   = $(HANDOFF_RUN_TOP)

HANDOFF_OUT = $(HANDOFF_DIR)/$(DESIGN_TOP)

# ---------------------------------------------------------------- files of a level
# SOURCE=NAME renames a file in the folder. The lane's functional SDC
# sources its common part, which comes along.
HANDOFF_COPY = $(BUILD)/final.odb=$(DESIGN_TOP).odb $(BUILD)/final.def=$(DESIGN_TOP).def \
               $(BUILD)/final.gds=$(DESIGN_TOP).gds $(BUILD)/final.v=$(DESIGN_TOP).v \
               $(BUILD)/final.spef=$(DESIGN_TOP).spef $(VIEW_FILES) \
               constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc $(HANDOFF_EXTRA_$(LEVEL))
HANDOFF_EXTRA_lane = constraints/lane_common.sdc
HANDOFF_EXTRA_top  = $(PIN_ORDER)

# Reports that must exist, and further ones that come along where they do
HANDOFF_REPORTS_lane      = $(BUILD)/reports/skew_ss.rpt $(BUILD)/reports/skew_ff.rpt
HANDOFF_REPORTS_top       = $(BUILD)/reports/phy_skew_ss.rpt $(BUILD)/reports/phy_skew_ff.rpt
HANDOFF_MORE_REPORTS_top  = $(BUILD)/reports/phy_skew_*.rpt

# The top's GDS holds the lanes from their own GDS and the SRAMs as empty
# cells. Its abstract leaves M8 and M9 to the supply mesh, and its PHY pin
# order is held to the abstract.
HANDOFF_ARGS_top = --upper-layers M8 M9 --gds-block pce_lane=$(LANE_VIEWS)/final.gds --gds-empty 'fakeram_.*' \
                   --pin-order $(PIN_ORDER)

handoff_name  = $(if $(findstring =,$(1)),$(lastword $(subst =, ,$(1))),$(notdir $(1)))
HANDOFF_NAMES = $(foreach item,$(HANDOFF_COPY) $(HANDOFF_REPORTS_$(LEVEL)),$(call handoff_name,$(item)))

.PHONY: handoff handoff-level handoff-check handoff-check-level handoff-case

# ---------------------------------------------------------------- both levels
# Both levels are collected even when the first fails, and the check runs
# on what they left.
handoff:
	@test -n "$(HANDOFF_RUN_LANE)" -a -n "$(HANDOFF_RUN_TOP)" || { \
	  echo "name the sign-off run of each layout: make handoff HANDOFF_RUN_LANE=RUN HANDOFF_RUN_TOP=RUN,"; \
	  echo "each with its $(SIGNOFF_RUNS)/RUN/report.json"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory handoff-level LEVEL=lane || status=1; \
	$(MAKE) --no-print-directory handoff-level LEVEL=top || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

handoff-level: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/final.gds $(VIEW_FILES)
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff.py collect --design $(DESIGN_TOP) --out $(HANDOFF_OUT) --database $(BUILD)/final.odb \
	  --copy $(HANDOFF_COPY) --report $(HANDOFF_REPORTS_$(LEVEL)) --extra-reports '$(HANDOFF_MORE_REPORTS_$(LEVEL))' \
	  --signoff $(SIGNOFF_RUNS)/$(HANDOFF_RUN_$(LEVEL))/report.json \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules $(HANDOFF_ARGS_$(LEVEL))

# ---------------------------------------------------------------- check
# Every file that a level hands off is in its manifest, present, not empty
# and as its checksum says, and the folder holds nothing else.
handoff-check:
	@status=0; \
	for level in lane top; do $(MAKE) --no-print-directory handoff-check-level LEVEL=$$level || status=1; done; \
	exit $$status

handoff-check-level:
	@python3 scripts/handoff.py check --dir $(HANDOFF_OUT) --require $(HANDOFF_NAMES)

# The faulty cases must make the checks fail; this target fails if either
# passes. A copy of the slow view loses the clk_wd arc of tx_fclk and the
# hold checks of one input, and a copy of the folder has an empty GDS and no
# fast view.
HANDOFF_CASE = $(BUILD)/handoff_case

handoff-case:
	@test -f $(HANDOFF_OUT)/manifest.txt || { echo "$(HANDOFF_OUT) is missing: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	@python3 tests/cases/handoff_faults.py view --input $(HANDOFF_OUT)/$(DESIGN_TOP)_slow.lib \
	  --output $(HANDOFF_CASE)/$(DESIGN_TOP)_slow.lib
	@if python3 scripts/check_views.py $(HANDOFF_CASE)/$(DESIGN_TOP)_slow.lib $(VIEW_CHECKS) > $(HANDOFF_CASE)/view.log; then \
	  echo "the view check passed a faulty view"; exit 1; \
	elif grep -q "arc from clk_wd" $(HANDOFF_CASE)/view.log && grep -q "no hold check" $(HANDOFF_CASE)/view.log; then \
	  cat $(HANDOFF_CASE)/view.log; echo "the view check failed the faulty view, as it must"; \
	else cat $(HANDOFF_CASE)/view.log; echo "the view check did not name both faults"; exit 1; fi
	@python3 tests/cases/handoff_faults.py folder --input $(HANDOFF_OUT) --output $(HANDOFF_CASE)/$(DESIGN_TOP) \
	  --empty $(DESIGN_TOP).gds --remove $(DESIGN_TOP)_fast.lib
	@if python3 scripts/handoff.py check --dir $(HANDOFF_CASE)/$(DESIGN_TOP) --require $(HANDOFF_NAMES) \
	    > $(HANDOFF_CASE)/folder.log; then \
	  echo "the hand-off check passed a faulty folder"; exit 1; \
	elif grep -q "$(DESIGN_TOP).gds is empty" $(HANDOFF_CASE)/folder.log \
	    && grep -q "$(DESIGN_TOP)_fast.lib is missing" $(HANDOFF_CASE)/folder.log; then \
	  cat $(HANDOFF_CASE)/folder.log; echo "the hand-off check failed the faulty folder, as it must"; \
	else cat $(HANDOFF_CASE)/folder.log; echo "the hand-off check did not name both faults"; exit 1; fi
