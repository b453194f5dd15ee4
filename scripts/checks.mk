# ==============================================================================
# checks.mk  Project checks beside the sign-off command
# ==============================================================================

PYTHON         ?= python3
CHECKS_BUILD   ?= build/checks
CHECKS_RESULTS  = $(or $(FLOW_ODB),build/flow/results/asap7/wds/base)

.PHONY: own-checks xcheck vt-mix scan-shift port-clocks floorplan-check abstract-check

own-checks: xcheck vt-mix scan-shift port-clocks floorplan-check

# ------------------------------------------------------------------------------
# Outputs after reset, four-state
# ------------------------------------------------------------------------------

XCHECK_DESIGN ?= design.json

xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --design $(XCHECK_DESIGN) --out $(CHECKS_BUILD)/xcheck \
		--figure $(CHECKS_BUILD)/xcheck.txt

# ------------------------------------------------------------------------------
# Threshold-voltage mix
# ------------------------------------------------------------------------------

# The placed count reads the latest stage that the flow has written.
VT_MIX_NETLIST = $(CHECKS_RESULTS)/1_2_yosys.v
VT_MIX_ODB     = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

vt-mix:
	$(PYTHON) scripts/vt_mix.py --netlist $(VT_MIX_NETLIST) --out $(CHECKS_BUILD)/vt_mix_synth.txt
	rm -f $(CHECKS_BUILD)/vt_mix_placed.txt
	$(if $(VT_MIX_ODB),openroad -no_splash -no_init -exit -python scripts/vt_mix.py --odb $(VT_MIX_ODB) \
		--out $(CHECKS_BUILD)/vt_mix_placed.txt,@echo "vt_mix: no placed database in $(CHECKS_RESULTS), placed count not run")

# ------------------------------------------------------------------------------
# Clock arrival at the port registers
# ------------------------------------------------------------------------------

# The routed database is read with its extracted parasitics, the tree's
# database with the placement estimate.
CHECKS_REVISION ?= $(or $(FLOW_REVISION),base)
PORT_CLOCKS_ODB  = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,4_cts.odb 5_1_grt.odb 6_final.odb)))
PORT_CLOCKS_SPEF = $(if $(filter %6_final.odb,$(PORT_CLOCKS_ODB)),$(CHECKS_RESULTS)/6_final.spef)

port-clocks:
	@test -n "$(PORT_CLOCKS_ODB)" || (echo "port_clocks: no database after the clock tree in $(CHECKS_RESULTS)"; false)
	mkdir -p $(CHECKS_BUILD)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_clocks.tcl RUN_LOG_NAME_STEM=7_port_clocks WDS_SCAN_FREE=0 \
		WDS_CLOCKS_ODB=$(abspath $(PORT_CLOCKS_ODB)) WDS_CLOCKS_SPEF=$(if $(PORT_CLOCKS_SPEF),$(abspath $(PORT_CLOCKS_SPEF))) \
		WDS_CLOCKS_SDC=$(CURDIR)/constraints/func.sdc WDS_CLOCKS_FIGURE=$(abspath $(CHECKS_BUILD))/port_clocks.txt \
		WDS_CLOCKS_REVISION=$(CHECKS_REVISION)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# The chains exist from global placement on, so the check reads the latest
# stage that the flow has written.
SCAN_SHIFT_ODB = $(lastword $(wildcard $(addprefix $(CHECKS_RESULTS)/,3_3_place_gp.odb 3_place.odb 4_cts.odb \
	5_route.odb 6_final.odb)))

scan-shift:
	$(if $(SCAN_SHIFT_ODB),,$(error scan_shift: no placed database in $(CHECKS_RESULTS)))
	$(PYTHON) scripts/scan_shift/scan_shift.py --odb $(SCAN_SHIFT_ODB) --out $(CHECKS_BUILD)/scan_shift \
		--figure $(CHECKS_BUILD)/scan_shift.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization, region density, keep-outs and pin sides on the detailed
# placement, without building it: make flow-check builds it first.
CHECKS_UTILIZATION ?= --utilization 43.5

floorplan-check:
	@test -f $(CHECKS_RESULTS)/3_place.odb || (echo "floorplan_check: no detailed placement in $(CHECKS_RESULTS)"; false)
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py --placed $(CHECKS_RESULTS)/3_place.odb \
		--netlist $(CHECKS_RESULTS)/1_synth.odb --config flow/config.mk --floorplan flow/floorplan.py \
		$(CHECKS_UTILIZATION)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The committed abstracts of both revisions; make handoff checks each one
# that it builds.
ABSTRACT_LEFS ?= handoff/base/wds.lef handoff/int4/wds.lef

abstract-check:
	$(foreach lef,$(ABSTRACT_LEFS),$(PYTHON) scripts/check_abstract.py --lef $(lef) --floorplan flow/floorplan.py &&) true
