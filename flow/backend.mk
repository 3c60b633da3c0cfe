# ==============================================================================
# backend.mk  Back-end, hand-off and sign-off targets
# ==============================================================================

ROUTE_THREADS ?= 8
BACKEND       := flow/backend.tcl

export ROUTE_THREADS

.PHONY: cts route eco finish views signoff clock-report clock-analysis

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_cts    := flow/cts.tcl flow/cts_repair.tcl flow/cts_shift.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC) \
                 constraints/pimc_shift.sdc
INPUTS_route  := flow/route.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)
INPUTS_eco    := flow/extract.tcl flow/eco.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)
INPUTS_finish := flow/finish.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)
INPUTS_views  := flow/views.tcl scripts/shape_lef.py scripts/scan_chains.py scripts/scan_shift.py \
                 $(BACKEND) $(CONFIG) $(SDC_FUNC) constraints/pimc_shift.sdc

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds

# The tree is built in one session and corrected and repaired in another.
# A third repairs the shift mode's hold, with that mode's SDC alone.
$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/sums/cts.sum
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/logs/cts_repair.log flow/cts_repair.tcl
	$(OPENROAD) -log $(BUILD)/logs/cts_shift.log flow/cts_shift.tcl || { rm -f $@; exit 1; }

# Detailed routing raises its own thread count to ROUTE_THREADS.
$(BUILD)/route.odb: $(BUILD)/cts.odb $(BUILD)/sums/route.sum
	$(OPENROAD) -log $(BUILD)/logs/route.log flow/route.tcl

# The ECO repairs the last hold and slew misses on an extraction of the
# routed database, which needs a session of its own. A round that had to
# route again past a pin without access point (DRT-1231) leaves
# eco_retry.txt, and its result is then extracted and repaired by another
# round, at most ECO_ROUNDS in all. Each result is moved aside before the
# next round reads it, so a failed round leaves no eco.odb for make to take
# as up to date.
ECO_ROUNDS := 3

# The first round always reads the routed database
unexport ECO_ROUND ECO_DB ECO_SPEF

$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/sums/eco.sum
	rm -f $(BUILD)/eco_round*.odb $(BUILD)/eco_round*.spef $(BUILD)/reports/eco_round* \
	    $(BUILD)/logs/extract_round*.log $(BUILD)/logs/eco_round*.log
	$(OPENROAD) -log $(BUILD)/logs/extract.log flow/extract.tcl
	$(OPENROAD) -log $(BUILD)/logs/eco.log flow/eco.tcl
	@round=1; \
	while [ -f $(BUILD)/eco_retry.txt ]; do \
	    mv $(BUILD)/eco.odb $(BUILD)/eco_round$$round.odb; \
	    if [ $$round -ge $(ECO_ROUNDS) ]; then \
	        echo "eco: round $$round still routed again past a pin without access point, see $(BUILD)/eco_retry.txt"; \
	        exit 1; \
	    fi; \
	    export ECO_DB=$(BUILD)/eco_round$$round.odb ECO_SPEF=$(BUILD)/eco_round$$round.spef; \
	    round=$$((round + 1)); \
	    export ECO_ROUND=$$round; \
	    echo "eco: round $$round on $$ECO_DB"; \
	    $(OPENROAD) -log $(BUILD)/logs/extract_round$$round.log flow/extract.tcl || exit 1; \
	    $(OPENROAD) -log $(BUILD)/logs/eco_round$$round.log flow/eco.tcl || exit 1; \
	done

$(BUILD)/final.odb $(BUILD)/final.gds &: $(BUILD)/eco.odb $(BUILD)/sums/finish.sum
	$(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, the scan netlist and SPEF come from one session, and each Liberty
# corner and SDC mode from a session of its own.
VIEWS      := $(BUILD)/views
VIEW_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_scan_chains.txt \
              $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc \
              $(DESIGN)_power.rst

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
        $(VIEWS)/$(DESIGN)_scan_chains.txt &: $(BUILD)/final.odb $(BUILD)/sums/views.sum
	VIEW=layout $(OPENROAD) -log $(BUILD)/logs/views_layout.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(BUILD)/sums/views.sum
	VIEW=liberty_$* $(OPENROAD) -log $(BUILD)/logs/views_liberty_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/final.odb $(BUILD)/sums/views.sum
	VIEW=sdc_$* $(OPENROAD) -log $(BUILD)/logs/views_sdc_$*.log flow/views.tcl

# The power report simulates the final netlist in the three bench workloads,
# about 13 minutes at 4 threads. It is written beside the analysis and copied
# into the views only when every step passed and every target is met: both
# standard-cell ratios, the whole block in idle at most 15% of its own full
# load and the macros at most 1.0 mW in idle. A sign-off report is read only
# if it judged the same database.
POWER_BUILD   := $(BUILD)/power
POWER_TARGETS := --block-idle 0.15 --macro-idle-mw 1.0
INPUTS_power  := scripts/power_workloads.py scripts/power_report.py scripts/scan_shift.py \
                 tb/pimc_tb.sv tb/power/pimc_power_top.sv design.json $(wildcard sim/*.sv) \
                 $(wildcard tests/cases/full_load/* tests/cases/partial_load/* tests/cases/idle/*) \
                 $(CONFIG) $(SDC_FUNC) signoff/$(RELEASE).toml signoff/$(RELEASE).limits.toml

$(VIEWS)/$(DESIGN)_power.rst: $(BUILD)/final.v $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/sums/power.sum
	$(PYTHON) scripts/power_workloads.py --netlist $(BUILD)/final.v --odb $(BUILD)/final.odb \
	    --spef $(BUILD)/final.spef --build $(POWER_BUILD) --report $(POWER_BUILD) --jobs 2 --threads 2 \
	    --config signoff/$(RELEASE).toml $(POWER_TARGETS) \
	    $(if $(wildcard $(SIGNOFF_OUT)/report.json),--signoff $(SIGNOFF_OUT)/report.json)
	@mkdir -p $(VIEWS)
	cp $(POWER_BUILD)/$(DESIGN)_power.rst $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off command judges the finished layout, and the project's own
# scripts the targets that it does not measure. Every step runs even after a
# failure, so that one run gives the whole picture, and the target fails if
# any of them failed.
SIGNOFF_OUT   ?= build/signoff/$(RELEASE)
SIGNOFF_FLAGS ?=
CHECKS        := build/checks

signoff: $(BUILD)/final.odb $(BUILD)/final.gds $(addprefix $(VIEWS)/,$(filter-out $(DESIGN)_power.rst,$(VIEW_FILES)))
	@mkdir -p $(CHECKS)
	@failed=""; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place.odb --start $(BUILD)/floorplan.odb || failed="$$failed floorplan"; \
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/final.odb --final --lef $(VIEWS)/$(DESIGN).lef || failed="$$failed layout"; \
	$(PYTHON) scripts/check_gating.py $(BUILD)/synth.v || failed="$$failed gating"; \
	CLOCK_DB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef \
	    $(OPENROAD) -log $(BUILD)/logs/clock_report.log scripts/clock_report.tcl || failed="$$failed clocks"; \
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/final.v --build $(CHECKS)/scan_final \
	    --threads $(THREADS) || failed="$$failed scan"; \
	$(PYTHON) scripts/four_state.py --build $(CHECKS)/four_state || failed="$$failed four_state"; \
	$(PYTHON) scripts/macro_clock_check.py --netlist $(BUILD)/final.v --build $(CHECKS)/macro_clocks \
	    || failed="$$failed macro_clocks"; \
	$(MAKE) $(VIEWS)/$(DESIGN)_power.rst || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

clock-report: $(BUILD)/cts.odb
	$(OPENROAD) -log $(BUILD)/logs/clock_report.log scripts/clock_report.tcl

# Make-up of the tree's latency and the hold endpoints by tree position, on
# the tree before timing repair
clock-analysis: $(BUILD)/cts.odb
	CLOCK_DB=$(BUILD)/cts_tree.odb CLOCK_OUT=$(BUILD)/reports/clock_analysis \
	    $(OPENROAD) -log $(BUILD)/logs/clock_analysis.log scripts/clock_analysis.tcl
