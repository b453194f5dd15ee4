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

# From the clock tree on, hold repair may use the kit's delay cells (HB*),
# which give about 40 ps at FF against 13 ps of a BUFx2 for 1.4 times the
# area. The platform's *xp* pattern bars them, so these stages name the other
# *xp* cells by their first letters.
FLOW_DONT_USE_LATE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp5_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
comma := ,
empty :=
space := $(empty) $(empty)

# A fresh checkout dates every file now. Files whose content matches the last
# build get an old date back before make reads any date, so that only changed
# inputs rebuild a stage.
FLOW_STAMPS := $(shell python3 scripts/stamps.py restore >&2)

# ORFS runs one stage at a time, also when make signoff runs both revisions
# side by side.
ORFS_BASE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	WDS_BUILD=$(FLOW_BUILD) \
	WDS_RTL=$(FLOW_RTL)
ORFS      = $(ORFS_BASE) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_LATE = $(ORFS_BASE) DONT_USE_CELLS="$(strip $(FLOW_DONT_USE_LATE))"

.PHONY: int4-src flow-synth flow-floorplan flow-place flow-global-place flow-cts flow-global-route flow-route flow-eco flow-final \
	flow-check flow-timing flow-hold-histogram flow-image flow-picture flow-handoff flow-handoff-update flow-clean

# ------------------------------------------------------------------------------
# Floorplan scripts
# ------------------------------------------------------------------------------

FLOW_FLOORPLAN = $(FLOW_BUILD)/floorplan/footprint.tcl

# The final revision takes outline, pins and macros from the base revision's
# routed database.
FLOW_REVISION ?= base
FLOW_BASE_ODB  = $(CURDIR)/build/flow/results/asap7/wds/base/6_final.odb

ifeq ($(FLOW_REVISION),base)
$(FLOW_FLOORPLAN): flow/floorplan.py
	python3 flow/floorplan.py --out $(FLOW_BUILD)/floorplan
else
$(FLOW_FLOORPLAN): flow/frozen_floorplan.py flow/floorplan.py $(FLOW_BASE_ODB)
	openroad -no_splash -no_init -exit -python flow/frozen_floorplan.py --odb $(FLOW_BASE_ODB) \
		--out $(FLOW_BUILD)/floorplan
endif

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# ORFS does not follow the hook scripts, so a stage whose hooks are newer than
# its database is removed, and make builds it and what follows again.
FLOW_CTS_HOOKS   = flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/clock_split.tcl flow/clock_branches.tcl \
	flow/clock_trim.tcl
FLOW_ROUTE_HOOKS = flow/hooks/pre_global_route.tcl flow/hooks/post_global_route.tcl
FLOW_FINAL_HOOKS = flow/hooks/pre_final_report.tcl

define flow_stale
	@if [ -f $(FLOW_ODB)/$(1) ] && [ -n "$$(find $(2) -newer $(FLOW_ODB)/$(1))" ]; then \
		echo "flow: $(2) changed, $(1) is built again"; rm -f $(FLOW_ODB)/$(1); fi
endef

flow-synth:
	$(ORFS) synth
	mkdir -p $(FLOW_LOG)
	WDS_SCAN_DB=$(FLOW_ODB)/1_synth.odb openroad -no_splash -no_init -exit flow/scan_swap.tcl \
		> $(FLOW_LOG)/1_3_scan_swap.log 2>&1 || (cat $(FLOW_LOG)/1_3_scan_swap.log; false)
	grep "^scan_swap:" $(FLOW_LOG)/1_3_scan_swap.log

flow-floorplan: $(FLOW_FLOORPLAN) flow-synth
	$(ORFS) floorplan

flow-global-place: flow-floorplan
	$(call flow_stale,3_3_place_gp.odb,flow/scan_stitch.tcl flow/hooks/post_global_place.tcl)
	$(ORFS) $(FLOW_ODB)/3_3_place_gp.odb

flow-place: flow-floorplan
	$(call flow_stale,3_3_place_gp.odb,flow/scan_stitch.tcl flow/hooks/post_global_place.tcl)
	$(ORFS) place
	python3 scripts/stamps.py record --exclude $(FLOW_CTS_HOOKS) $(FLOW_ROUTE_HOOKS) $(FLOW_FINAL_HOOKS)

flow-cts: flow-place
	$(call flow_stale,4_1_cts.odb,$(FLOW_CTS_HOOKS))
	$(ORFS_LATE) cts
	python3 scripts/stamps.py record --only $(FLOW_CTS_HOOKS)

flow-global-route: flow-cts
	$(ORFS_LATE) grt

# Detailed routing takes most of the run and scales with threads, so it has
# twelve of the machine's fifteen cores, a fixed count so that runs repeat.
flow-route: flow-global-route
	$(ORFS_LATE) route NUM_CORES=12

# The ECO reads the routed database as the router left it, so a second run
# repeats the same repair instead of adding to it. It lies on the path to
# GDS: the final stage reads its result as the routed database. Repair
# estimates the nets that it changes from their stored global routes; where
# one of those misses a pin, repair stops (RSZ-0074) after its first changes,
# and the repair runs again in a new session with the placement's estimate.
#
# A second round repeats the repair on the first round's routed and extracted
# result. The first round's estimate of the nets that it builds is only a
# global route's: in run 20 a slew buffer that it put on the offset loop's
# fan-out drove 72 pins over a wire that routed 42 ps long, and its estimate
# of +10.9 ps of setup came out at -1.2 ps. The second round sees that wire as
# routed, and its few changes leave little to estimate. It estimates them
# from the placement, as the first round does where its global route misses
# a pin.
FLOW_ECO_REPAIR = $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl NUM_CORES=12

# eco_repair,IN,STEM[,ESTIMATE]: extract FLOW_ODB/IN into STEM_in.spef (log
# STEM_extract) and repair it into STEM_repair.odb (log STEM).
# eco_route,STEM: route STEM_repair.odb into STEM.odb (log STEM_route).
define eco_repair
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract NUM_CORES=12 \
		WDS_ECO_IN=$(FLOW_ODB)/$(1) WDS_ECO_SPEF=$(FLOW_ODB)/$(2)_in.spef && \
	{ $(FLOW_ECO_REPAIR) RUN_LOG_NAME_STEM=$(2) $(if $(3),WDS_ECO_ESTIMATE=$(3)) WDS_ECO_SPEF=$(FLOW_ODB)/$(2)_in.spef \
			WDS_ECO_IN=$(FLOW_ODB)/$(1) WDS_ECO_OUT=$(FLOW_ODB)/$(2)_repair.odb || \
		{ grep -q "RSZ-0074" $(FLOW_LOG)/$(2).log && \
		$(FLOW_ECO_REPAIR) RUN_LOG_NAME_STEM=$(2)_placement WDS_ECO_ESTIMATE=placement WDS_ECO_SPEF=$(FLOW_ODB)/$(2)_in.spef \
			WDS_ECO_IN=$(FLOW_ODB)/$(1) WDS_ECO_OUT=$(FLOW_ODB)/$(2)_repair.odb; }; }
endef
define eco_route
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route NUM_CORES=12 \
		WDS_ECO_IN=$(FLOW_ODB)/$(1)_repair.odb WDS_ECO_OUT=$(FLOW_ODB)/$(1).odb
endef

# The second round's 'before' line times the first round's result as sign-off
# does (run 20: the same setup and hold to 0.1 ps). Where it shows no setup,
# hold or slew miss, the first round's result is kept as it is and the second
# round's changes and route (about 45 minutes) are left out.
ECO_CLEAN = ^eco: before .* misses 0 setup, 0 hold, 0 slew$$

flow-eco: flow-route
	$(call flow_stale,5_4_eco.odb,flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl)
	$(call flow_stale,5_6_eco2.odb,flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl)
	if [ ! -f $(FLOW_ODB)/5_4_eco.odb ] || [ $(FLOW_ODB)/5_3_fillcell.odb -nt $(FLOW_ODB)/5_4_eco.odb ]; then \
		$(call eco_repair,5_3_fillcell.odb,5_4_eco) && $(call eco_route,5_4_eco); fi
	if [ ! -f $(FLOW_ODB)/5_6_eco2.odb ] || [ $(FLOW_ODB)/5_4_eco.odb -nt $(FLOW_ODB)/5_6_eco2.odb ]; then \
		$(call eco_repair,5_4_eco.odb,5_6_eco2,placement) && \
		if grep -q "$(ECO_CLEAN)" $(FLOW_LOG)/5_6_eco2.log; then \
			echo "flow: the first ECO round's result has no miss and is kept"; \
			cp $(FLOW_ODB)/5_4_eco.odb $(FLOW_ODB)/5_6_eco2.odb; \
		else $(call eco_route,5_6_eco2); fi; fi
	cmp -s $(FLOW_ODB)/5_6_eco2.odb $(FLOW_ODB)/5_route.odb || cp $(FLOW_ODB)/5_6_eco2.odb $(FLOW_ODB)/5_route.odb

flow-final: flow-eco
	$(ORFS_LATE) finish
	python3 scripts/stamps.py record

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

# The keep-out rule needs legal positions, so the check reads the detailed
# placement. The base's outline is sized for 43.5%; the final revision's
# utilization in that frozen outline is what the drop adds, about 47%, so
# its band is a point wide.
flow-check: flow-place
	$(MAKE) --no-print-directory CHECKS_RESULTS=$(FLOW_ODB) floorplan-check \
		$(if $(filter int4,$(FLOW_REVISION)),CHECKS_UTILIZATION="--utilization 47 --tolerance 1.0")

flow-timing: flow-global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_timing \
		WDS_TIMING_ODB=$(FLOW_ODB)/3_3_place_gp.odb

FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
	fakeram_256x128.lef fakeregfile_128x64.lef)

# Hold cells and the FF hold slack histogram on the global route's estimate.
flow-hold-histogram: flow-global-route
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/hold_histogram.tcl RUN_LOG_NAME_STEM=5_1_hold_histogram \
		WDS_TIMING_ODB=$(FLOW_ODB)/5_1_grt.odb

flow-image: flow-place
	echo "read_db $(FLOW_ODB)/3_place.odb; write_def $(FLOW_BUILD)/placed.def" \
		| openroad -no_splash -no_init -exit > $(FLOW_LOG)/3_image.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_BUILD)/placed.def \
		-rd lefs=$(subst $(space),$(comma),$(strip $(FLOW_LEFS))) -rd png=$(FLOW_BUILD)/placed.png

flow-picture: flow-final
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FLOW_ODB)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(FLOW_BUILD)/routed.png

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR     = $(CURDIR)/build/handoff/$(FLOW_REVISION)
HANDOFF_KEPT    = $(CURDIR)/handoff/$(FLOW_REVISION)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift capture

# read_liberty.tcl reads a list NAME_LIB_FILES for each corner in CORNERS. The
# platform has the TT libraries in TC_NLDM_LIB_FILES but no such list for a
# typical corner, so ORFS gets one, with $$ so that it expands inside ORFS.
HANDOFF_ORFS = $(ORFS) run NUM_CORES=4 WDS_SCAN_FREE=0 \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	WDS_HANDOFF_REVISION=$(FLOW_REVISION) WDS_HANDOFF_DIR=$(HANDOFF_DIR) \
	WDS_HANDOFF_ODB=$(FLOW_ODB)/6_final.odb WDS_HANDOFF_SPEF=$(FLOW_ODB)/6_final.spef

# A written constraint file holds no sourced file, variable, environment
# value, computed value or call of the sign-off command's procedures. Object names may
# hold a $$, but only inside their braces.
HANDOFF_UNRESOLVED = (^|[[;])[[:space:]]*(source|set|proc|if|foreach|expr)[[:space:]]|(^|[[:space:]])[$$]|\{\*\}|[$$](::)?env|mean_clock_arrival|at_mean_arrival

# The abstract is held to the L and the notch pins as soon as it is written.
# Each mode's constraints are written in a session with every corner loaded,
# and each corner's timing view in a session of its own. The platform's
# extraction rules hold one corner only, so the final report's SPEF serves
# SS, TT and FF alike.
flow-handoff: flow-final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/constraints
	$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/wds.lef --floorplan flow/floorplan.py
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
		RUN_LOG_NAME_STEM=7_handoff_$(mode) CORNERS="$(HANDOFF_CORNERS)" \
		WDS_HANDOFF_SDC=$(CURDIR)/constraints/$(mode).sdc &&) true
	$(foreach mode,$(HANDOFF_MODES),test -s $(HANDOFF_DIR)/constraints/$(mode).sdc && \
		! grep -n -E '$(HANDOFF_UNRESOLVED)' $(HANDOFF_DIR)/constraints/$(mode).sdc &&) true
	grep -v "^set_driving_cell" $(HANDOFF_DIR)/constraints/func.sdc > $(FLOW_BUILD)/handoff_view.sdc
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ORFS) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl \
		RUN_LOG_NAME_STEM=7_handoff_$(corner) CORNERS=$(corner) WDS_HANDOFF_SDC=$(FLOW_BUILD)/handoff_view.sdc &&) true
	cp $(FLOW_ODB)/6_final.gds $(HANDOFF_DIR)/wds.gds
	cp $(FLOW_ODB)/6_final.spef $(HANDOFF_DIR)/wds.spef
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

# The abstract and the pin table are kept in the repository, and sign-off
# compares them with the ones just built.
flow-handoff-update: flow-handoff
	mkdir -p $(HANDOFF_KEPT)
	cp $(HANDOFF_DIR)/wds.lef $(HANDOFF_DIR)/wds_pins.csv $(HANDOFF_KEPT)/

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects \
		$(FLOW_BUILD)/floorplan

# ------------------------------------------------------------------------------
# Final revision
# ------------------------------------------------------------------------------

# The INT4 drop is a patch set on a copy of the frozen base's RTL, model and
# bench. Its flow runs the same stages in a build folder of its own.
INT4_SRC     = build/int4/src
INT4_BUILD   = $(CURDIR)/build/int4/flow
INT4_PATCHES = eco/int4/rtl.patch eco/int4/model.patch eco/int4/bench.patch

$(INT4_SRC)/applied: $(INT4_PATCHES) $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py)
	rm -rf $(INT4_SRC) && mkdir -p $(INT4_SRC)
	tar cf - rtl tb model | tar xf - -C $(INT4_SRC)
	for patch in $(INT4_PATCHES); do patch -p1 -s -d $(INT4_SRC) < $$patch || exit 1; done
	cd $(INT4_SRC) && python3 model/wds_vectors.py --out tests/cases
	cd $(INT4_SRC) && python3 model/wds_queue_error_vectors.py --out tests/cases
	touch $@

int4-src: $(INT4_SRC)/applied

# Every stage of the final revision waits for the base's routed database,
# which its floorplan reads.
int4-flow-%: int4-src flow-final
	$(MAKE) --no-print-directory FLOW_BUILD=$(INT4_BUILD) FLOW_RTL=$(CURDIR)/$(INT4_SRC)/rtl FLOW_REVISION=int4 \
		CHECKS_RESULTS=$(INT4_BUILD)/results/asap7/wds/base CHECKS_BUILD=build/int4/checks flow-$*
