# ==============================================================================
# eco1.mk  ECO 1, macro clock gating on the routed release 1.1
# ==============================================================================

# The frozen design is built in $(BUILD) by the rules of backend.mk, and the
# ECO works on a copy of its finished database in a folder of its own. Its
# RTL and test changes are patches, applied to a copy of rtl/, sim/ and tb/.
ECO          := pimc_eco1
ECO_BUILD    := build/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_RTL      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/$(ECO)_design.json'))['files']))")
ECO_PATCHES  := eco/$(ECO)_rtl.patch eco/$(ECO)_test.patch
ECO_SIGNOFF  := signoff run signoff/$(ECO).toml
ECO_VIEWS    := $(ECO_BUILD)/views

.PHONY: eco1-src eco1-synth eco1 eco1-views check-eco1 picture-eco1 signoff

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_eco1_src    := $(ECO_PATCHES) $(wildcard rtl/*.sv sim/*.sv tb/*.sv tb/*/*.sv)
INPUTS_eco1_synth  := $(INPUTS_synth) $(INPUTS_eco1_src)
INPUTS_eco1_gates  := flow/eco1.tcl $(BACKEND) $(CONFIG)
INPUTS_eco1_repair := $(INPUTS_eco)
INPUTS_eco1_finish := $(INPUTS_finish) flow/eco1.tcl
INPUTS_eco1_views  := $(INPUTS_views)

$(ECO_BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco1-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_BUILD)/sums/eco1_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl sim tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The frozen synthesis script on the patched RTL gives the netlist that
# equivalence compares the ECO's layout with.
eco1-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied $(ECO_BUILD)/sums/eco1_synth.sum
	@mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(YOSYS) -l $(ECO_BUILD)/logs/synth.log -c flow/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco1: $(ECO_BUILD)/final.odb

# Gates inserted, placed and routed on the finished frozen database
$(ECO_BUILD)/gates.odb: $(BUILD)/final.odb $(ECO_BUILD)/sums/eco1_gates.sum
	@mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) ECO1_START=$(BUILD)/final.odb \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/eco1_gates.log flow/eco1.tcl

# Timing repair by the frozen flow's ECO step, in rounds as in backend.mk,
# with the start cells locked
$(ECO_BUILD)/repair.odb: $(ECO_BUILD)/gates.odb $(ECO_BUILD)/sums/eco1_repair.sum
	rm -f $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco_retry.txt $(ECO_BUILD)/eco_round*.odb $(ECO_BUILD)/eco_round*.spef
	export BUILD=$(ECO_BUILD) ECO_DB=$(ECO_BUILD)/gates.odb ECO_SPEF=$(ECO_BUILD)/gates.spef; \
	$(OPENROAD) -log $(ECO_BUILD)/logs/extract.log flow/extract.tcl || exit 1; \
	$(OPENROAD) -log $(ECO_BUILD)/logs/eco.log flow/eco.tcl || exit 1; \
	round=1; \
	while [ -f $(ECO_BUILD)/eco_retry.txt ]; do \
	    mv $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco_round$$round.odb; \
	    if [ $$round -ge $(ECO_ROUNDS) ]; then \
	        echo "eco1: round $$round still routed again past a pin without access point"; \
	        exit 1; \
	    fi; \
	    export ECO_DB=$(ECO_BUILD)/eco_round$$round.odb ECO_SPEF=$(ECO_BUILD)/eco_round$$round.spef; \
	    round=$$((round + 1)); \
	    export ECO_ROUND=$$round; \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/extract_round$$round.log flow/extract.tcl || exit 1; \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/eco_round$$round.log flow/eco.tcl || exit 1; \
	done
	mv $(ECO_BUILD)/eco.odb $@

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/repair.odb $(ECO_BUILD)/sums/eco1_finish.sum
	BUILD=$(ECO_BUILD) ECO1_STEP=release $(OPENROAD) -log $(ECO_BUILD)/logs/eco1_release.log flow/eco1.tcl

# Fill, database, DEF, netlist, GDS and SPEF by the frozen finishing script
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds &: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/sums/eco1_finish.sum
	BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/finish.log flow/finish.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

eco1-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

$(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).spef \
        $(ECO_VIEWS)/$(DESIGN)_scan_chains.txt &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/sums/eco1_views.sum
	BUILD=$(ECO_BUILD) VIEW=layout $(OPENROAD) -log $(ECO_BUILD)/logs/views_layout.log flow/views.tcl

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_BUILD)/final.odb $(ECO_BUILD)/sums/eco1_views.sum
	BUILD=$(ECO_BUILD) VIEW=liberty_$* $(OPENROAD) -log $(ECO_BUILD)/logs/views_liberty_$*.log flow/views.tcl

$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO_BUILD)/final.odb $(ECO_BUILD)/sums/eco1_views.sum
	BUILD=$(ECO_BUILD) VIEW=sdc_$* $(OPENROAD) -log $(ECO_BUILD)/logs/views_sdc_$*.log flow/views.tcl

# Release 1.2's power targets: the whole block in idle at most 15% of its
# own full load, the macros at most 1.0 mW in idle and below release 1.1's
# 15.640 mW at full load (run 21)
ECO_POWER         := $(ECO_BUILD)/power
ECO_POWER_TARGETS := --block-idle 0.15 --macro-idle-mw 1.0 --macro-full-below 15.640
INPUTS_eco1_power := $(INPUTS_power) eco/$(ECO)_design.json signoff/$(ECO).toml signoff/$(ECO).limits.toml

$(ECO_VIEWS)/$(DESIGN)_power.rst: $(ECO_BUILD)/final.odb $(ECO_BUILD)/sums/eco1_power.sum
	$(PYTHON) scripts/power_workloads.py --netlist $(ECO_BUILD)/final.v --odb $(ECO_BUILD)/final.odb \
	    --spef $(ECO_BUILD)/final.spef --build $(ECO_POWER) --report $(ECO_POWER) --jobs 2 --threads 2 \
	    --design eco/$(ECO)_design.json $(ECO_POWER_TARGETS) \
	    $(if $(wildcard $(ECO_SIGNOFF_OUT)/report.json),--signoff $(ECO_SIGNOFF_OUT)/report.json)
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_POWER)/$(DESIGN)_power.rst $@

# ------------------------------------------------------------------------------
# Sign-off of release 1.2
# ------------------------------------------------------------------------------

# The ECO's configuration and the project's own scripts on the ECO's layout.
# Every step runs even after a failure, and the target fails if any failed.
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)
ECO_CHECKS      := build/checks_$(ECO)
ECO_VIEW_FILES  := $(addprefix $(ECO_VIEWS)/,$(filter-out $(DESIGN)_power.rst,$(VIEW_FILES)))

signoff: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v $(ECO_VIEW_FILES)
	@mkdir -p $(ECO_CHECKS)
	@failed=""; \
	$(ECO_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place.odb || failed="$$failed floorplan"; \
	$(OPENROAD) -python scripts/check_floorplan.py $(ECO_BUILD)/final.odb --final --lef $(ECO_VIEWS)/$(DESIGN).lef \
	    || failed="$$failed layout"; \
	$(PYTHON) scripts/check_gating.py $(ECO_BUILD)/synth.v || failed="$$failed gating"; \
	BUILD=$(ECO_BUILD) CLOCK_DB=$(ECO_BUILD)/final.odb CLOCK_SPEF=$(ECO_BUILD)/final.spef \
	    $(OPENROAD) -log $(ECO_BUILD)/logs/clock_report.log scripts/clock_report.tcl || failed="$$failed clocks"; \
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_BUILD)/final.v --build $(ECO_CHECKS)/scan_final \
	    --threads $(THREADS) || failed="$$failed scan"; \
	$(PYTHON) scripts/four_state.py --design eco/$(ECO)_design.json --build $(ECO_CHECKS)/four_state \
	    || failed="$$failed four_state"; \
	$(PYTHON) scripts/eco1_macro_check.py --netlist $(ECO_BUILD)/final.v --build $(ECO_CHECKS)/macro_clocks \
	    || failed="$$failed macro_clocks"; \
	$(MAKE) $(ECO_VIEWS)/$(DESIGN)_power.rst || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Part of the repository's test command: the ECO configuration's RTL checks
# and the unit benches on the patched RTL
check-eco1: $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/check-eco1
	$(MAKE) check-units UNITS=build/units_$(ECO) UNIT_RTL=$(ECO_SRC)/rtl UNIT_TB=$(ECO_SRC)/tb/unit \
	    UNIT_MORE=$(ECO_SRC)/rtl/pimc_macro_clock_gate.sv

# Layout picture of the release
picture-eco1: $(ECO_BUILD)/final.odb
	klayout -b -r scripts/layout_picture.py -rd def=$(ECO_BUILD)/final.def -rd png=runs/pimc_layout.png
