# ==============================================================================
# flow.mk  Implementation targets of the wds block
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_RTL   ?= $(CURDIR)/rtl
FLOW_ODB    = $(FLOW_BUILD)/results/asap7/wds/base
FLOW_LOG    = $(FLOW_BUILD)/logs/asap7/wds/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin; the flops must map to DFFHQN for the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
comma := ,
empty :=
space := $(empty) $(empty)

# A fresh checkout dates every file now. Files whose content matches the last
# build get an old date back before make reads any date, so that only changed
# inputs rebuild a stage.
FLOW_STAMPS := $(shell python3 scripts/stamps.py restore >&2)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	WDS_BUILD=$(FLOW_BUILD) \
	WDS_RTL=$(FLOW_RTL) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-global-place flow-cts flow-route flow-final \
	flow-check flow-timing flow-image flow-clean

# ------------------------------------------------------------------------------
# Floorplan scripts
# ------------------------------------------------------------------------------

FLOW_FLOORPLAN = $(FLOW_BUILD)/floorplan/footprint.tcl

$(FLOW_FLOORPLAN): flow/floorplan.py
	python3 flow/floorplan.py --out $(FLOW_BUILD)/floorplan

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

flow-synth:
	$(ORFS) synth
	mkdir -p $(FLOW_LOG)
	WDS_SCAN_DB=$(FLOW_ODB)/1_synth.odb openroad -no_splash -no_init -exit flow/scan_swap.tcl \
		> $(FLOW_LOG)/1_3_scan_swap.log 2>&1 || (cat $(FLOW_LOG)/1_3_scan_swap.log; false)
	grep "^scan_swap:" $(FLOW_LOG)/1_3_scan_swap.log

flow-floorplan: $(FLOW_FLOORPLAN) flow-synth
	$(ORFS) floorplan

flow-global-place: flow-floorplan
	$(ORFS) $(FLOW_ODB)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(ORFS) place
	python3 scripts/stamps.py record

flow-cts: flow-place
	$(ORFS) cts

flow-route: flow-cts
	$(ORFS) route

flow-final: flow-route
	$(ORFS) finish
	python3 scripts/stamps.py record

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# The keep-out rule needs legal positions, so the check reads the detailed
# placement.
flow-check: flow-place
	openroad -no_splash -no_init -exit -python scripts/check_floorplan.py --placed $(FLOW_ODB)/3_place.odb \
		--netlist $(FLOW_ODB)/1_synth.odb --config flow/config.mk --floorplan flow/floorplan.py

flow-timing: flow-global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing \
		WDS_TIMING_ODB=$(FLOW_ODB)/3_3_place_gp.odb

FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeregfile_128x64.lef)

flow-image: flow-place
	echo "read_db $(FLOW_ODB)/3_place.odb; write_def $(FLOW_BUILD)/placed.def" \
		| openroad -no_splash -no_init -exit > $(FLOW_LOG)/3_image.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_BUILD)/placed.def \
		-rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) -rd png=$(FLOW_BUILD)/placed.png

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
		$(FLOW_BUILD)/floorplan
