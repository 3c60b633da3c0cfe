# ==============================================================================
# Makefile  Build targets of the pimc block
# ==============================================================================

DESIGN    := pimc
RELEASE   := pimc_v2
BUILD     ?= build/$(RELEASE)
THREADS   ?= 4
PYTHON    := /usr/bin/python3
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

export BUILD THREADS RTL_FILES

OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS     := yosys -q
SIGNOFF   := signoff run signoff/$(RELEASE).toml
CONFIG    := flow/config.tcl
SDC_FUNC  := constraints/pimc_func.sdc

.PHONY: all synth floorplan pdn place check check-model check-generated \
        check-units unit-rsqrt unit-regport unit-product unit-datapath unit-rotation-array check-mutant-catches \
        check-function check-flow check-dft check-power check-macro-clocks check-floorplan picture cases clean FORCE

all: place

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Each stage reruns when the content of its inputs changes, not their dates,
# so a fresh checkout over a kept build folder redoes only what changed.
INPUTS_synth     := $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(CONFIG)
INPUTS_floorplan := flow/floorplan.tcl $(CONFIG) $(SDC_FUNC)
INPUTS_pdn       := flow/pdn.tcl $(CONFIG)
INPUTS_place     := flow/place.tcl flow/place_shift.tcl flow/scan.tcl scripts/report_regions.tcl $(CONFIG) \
                    $(SDC_FUNC) constraints/pimc_shift.sdc

$(BUILD)/sums/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: $(BUILD)/sums/synth.sum
	@mkdir -p $(BUILD)/logs
	$(YOSYS) -l $(BUILD)/logs/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/sums/floorplan.sum
	$(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(BUILD)/sums/pdn.sum
	$(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

# The placed block is kept only when the shift mode's constraints also
# leave no endpoint unconstrained.
$(BUILD)/place.odb: $(BUILD)/pdn.odb $(BUILD)/sums/place.sum
	$(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl
	$(OPENROAD) -log $(BUILD)/logs/place_shift.log flow/place_shift.tcl || { rm -f $@; exit 1; }

-include flow/backend.mk


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The test command of the repository, run by CI. Its parts write to folders
# of their own, so they run side by side while placement takes its time.
CHECKS_ALL := check-model check-generated check-units check-mutant-catches check-function check-flow \
              check-dft check-power check-macro-clocks

check:
	$(MAKE) -j4 $(CHECKS_ALL)

check-model:
	$(PYTHON) -m pytest -q tests/model
	$(PYTHON) model/schedule.py

# Generated packages must equal what their generators write now
check-generated:
	@mkdir -p build/generated
	$(PYTHON) model/schedule.py --output build/generated/pimc_schedule_pkg.sv
	cmp build/generated/pimc_schedule_pkg.sv rtl/pimc_schedule_pkg.sv
	$(PYTHON) model/gen_rsqrt_pkg.py --output build/generated/pimc_rsqrt_table_pkg.sv
	cmp build/generated/pimc_rsqrt_table_pkg.sv rtl/pimc_rsqrt_table_pkg.sv

check-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/check-function

check-flow: $(BUILD)/place.odb
	$(PYTHON) scripts/check_gating.py $(BUILD)/synth.v
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/check-early
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place.odb --start $(BUILD)/floorplan.odb

# Scan shift through every chain of the placed netlist, and a four-state
# reset run of the RTL
check-dft: $(BUILD)/place.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/place.v --build build/checks/scan --threads $(THREADS)
	$(PYTHON) scripts/four_state.py --build build/checks/four_state

# Standard-cell power of the three workloads at TT, RTL activity on the
# placed netlist
check-power: $(BUILD)/place.odb
	$(PYTHON) scripts/power_workloads.py --odb $(BUILD)/place.odb --build build/checks/power

# Macro clock edges and accesses of the RTL in the three workloads, against
# release 1.2's RTL taken from git
check-macro-clocks:
	$(PYTHON) scripts/macro_clock_check.py --build build/checks/macro_clocks --jobs 2

check-floorplan: $(BUILD)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(BUILD)/place.odb --start $(BUILD)/floorplan.odb

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

UNITS     ?= build/units
UNIT_RTL  ?= rtl
UNIT_TB   ?= tb/unit
UNIT_MORE ?=
VERILATOR := verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style
ICG_MODEL := $(wildcard sim/ICG*.sv)

# A unit bench passes when it prints PASS and no FAIL. Its exit status is
# kept beside the log for scripts/mutant_catches.py.
define run_unit
	$(UNITS)/$(1)/V$(1) $(2) > $(UNITS)/$(1).$(3).log 2>&1; status=$$?; \
	echo $$status > $(UNITS)/$(1).$(3).status; \
	cat $(UNITS)/$(1).$(3).log | tail -3; \
	test $$status -eq 0 && grep -q "PASS" $(UNITS)/$(1).$(3).log && ! grep -q "FAIL" $(UNITS)/$(1).$(3).log
endef

# One bench after another, so that no more than THREADS jobs build at once
check-units:
	$(MAKE) --no-print-directory unit-rsqrt
	$(MAKE) --no-print-directory unit-regport
	$(MAKE) --no-print-directory unit-product
	$(MAKE) --no-print-directory unit-datapath
	$(MAKE) --no-print-directory unit-rotation-array

# The reciprocal square root takes an operand every RSQRT_SPACING cycles
unit-rsqrt:
	@mkdir -p $(UNITS)
	$(VERILATOR) --assert --Mdir $(UNITS)/pimc_rsqrt_tb --top-module pimc_rsqrt_tb -o Vpimc_rsqrt_tb \
	    $(UNIT_RTL)/pimc_schedule_pkg.sv $(UNIT_RTL)/pimc_rsqrt_table_pkg.sv $(UNIT_RTL)/pimc_clock_gate.sv \
	    $(UNIT_RTL)/pimc_rsqrt.sv $(ICG_MODEL) $(UNIT_TB)/pimc_rsqrt_tb.sv > $(UNITS)/pimc_rsqrt_tb.build.log 2>&1
	$(call run_unit,pimc_rsqrt_tb,+spacing=regular,regular)
	$(call run_unit,pimc_rsqrt_tb,+spacing=random +seed=1,random)

unit-regport:
	@mkdir -p $(UNITS)
	$(VERILATOR) --output-split-cfuncs 0 --Mdir $(UNITS)/pimc_regport_tb --top-module pimc_regport_tb \
	    -o Vpimc_regport_tb $(UNIT_RTL)/pimc_sync.sv $(UNIT_RTL)/pimc_reset_sync.sv $(UNIT_RTL)/pimc_clock_gate.sv \
	    $(UNIT_RTL)/pimc_regport.sv $(UNIT_RTL)/pimc_config.sv $(ICG_MODEL) $(UNIT_TB)/pimc_regport_tb.sv \
	    > $(UNITS)/pimc_regport_tb.build.log 2>&1
	$(call run_unit,pimc_regport_tb,+verilator+rand+reset+2 +verilator+seed+1 +seed=1,seed1)

# The product array takes a pair every 12 or more slot cycles
unit-product:
	@mkdir -p $(UNITS)
	$(VERILATOR) --Mdir $(UNITS)/pimc_product_tb --top-module pimc_product_tb -o Vpimc_product_tb \
	    $(UNIT_RTL)/pimc_clock_gate.sv $(UNIT_RTL)/pimc_product.sv $(ICG_MODEL) $(UNIT_TB)/pimc_product_tb.sv \
	    > $(UNITS)/pimc_product_tb.build.log 2>&1
	$(call run_unit,pimc_product_tb,+spacing=regular +seed=1,regular)
	$(call run_unit,pimc_product_tb,+spacing=random +seed=2,random)

unit-datapath:
	@mkdir -p $(UNITS)
	$(VERILATOR) --Mdir $(UNITS)/pimc_datapath_tb --top-module pimc_datapath_tb -o Vpimc_datapath_tb \
	    $(UNIT_RTL)/pimc_clock_gate.sv $(UNIT_RTL)/pimc_macro_clock_gate.sv $(UNIT_MORE) $(UNIT_RTL)/pimc_sram_256x128.sv $(UNIT_RTL)/pimc_sram_256x32.sv $(UNIT_RTL)/pimc_input.sv \
	    $(UNIT_RTL)/pimc_product.sv $(UNIT_RTL)/pimc_filter.sv $(UNIT_RTL)/pimc_capture.sv sim/fakeram_256x128.sv \
	    sim/fakeram7_256x32.sv $(ICG_MODEL) $(UNIT_TB)/pimc_datapath_tb.sv \
	    > $(UNITS)/pimc_datapath_tb.build.log 2>&1
	$(call run_unit,pimc_datapath_tb,+case=tests/cases/datapath/main,main)
	$(call run_unit,pimc_datapath_tb,+case=tests/cases/datapath/late,late)

unit-rotation-array:
	@mkdir -p $(UNITS)
	$(VERILATOR) --assert --Mdir $(UNITS)/pimc_rotation_array_tb --top-module pimc_rotation_array_tb \
	    -o Vpimc_rotation_array_tb $(UNIT_RTL)/pimc_schedule_pkg.sv $(UNIT_RTL)/pimc_rsqrt_table_pkg.sv \
	    $(UNIT_RTL)/pimc_clock_gate.sv $(UNIT_RTL)/pimc_macro_clock_gate.sv $(UNIT_MORE) $(UNIT_RTL)/pimc_sram_64x64.sv $(UNIT_RTL)/pimc_rsqrt.sv $(UNIT_RTL)/pimc_rotation_cell.sv \
	    $(UNIT_RTL)/pimc_sequencer.sv $(UNIT_RTL)/pimc_rotation_array.sv sim/fakeregfile_64x64.sv $(ICG_MODEL) \
	    $(UNIT_TB)/pimc_rotation_array_tb.sv > $(UNITS)/pimc_rotation_array_tb.build.log 2>&1
	$(call run_unit,pimc_rotation_array_tb,,main)

# The five power-only mutants of the sign-off list must each fail a unit
# bench, and the real RTL must pass them
check-mutant-catches:
	$(PYTHON) scripts/mutant_catches.py --build build/checks/mutant_catches --threads $(THREADS)

# ------------------------------------------------------------------------------
# Pictures and test vectors
# ------------------------------------------------------------------------------

picture: $(BUILD)/final.odb
	klayout -b -r scripts/layout_picture.py -rd def=$(BUILD)/final.def -rd png=runs/pimc_layout.png

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_datapath_cases.py
	$(PYTHON) model/gen_rotation_cases.py
	$(PYTHON) model/gen_rsqrt_cases.py

clean:
	rm -rf $(BUILD)
