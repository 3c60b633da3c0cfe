# ==============================================================================
# backend.mk  Clock tree, routing and finishing targets
# ==============================================================================

ROUTE_THREADS ?= 8
BACKEND       := flow/backend.tcl

export ROUTE_THREADS

.PHONY: cts route finish clock-report

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

INPUTS_cts    := flow/cts.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)
INPUTS_route  := flow/route.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)
INPUTS_finish := flow/finish.tcl $(BACKEND) $(CONFIG) $(SDC_FUNC)

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/sums/cts.sum
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl

# Detailed routing raises its own thread count to ROUTE_THREADS.
$(BUILD)/route.odb: $(BUILD)/cts.odb $(BUILD)/sums/route.sum
	$(OPENROAD) -log $(BUILD)/logs/route.log flow/route.tcl

$(BUILD)/final.odb $(BUILD)/final.gds &: $(BUILD)/route.odb $(BUILD)/sums/finish.sum
	$(OPENROAD) -log $(BUILD)/logs/finish.log flow/finish.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

clock-report: $(BUILD)/cts.odb
	$(OPENROAD) -log $(BUILD)/logs/clock_report.log scripts/clock_report.tcl
