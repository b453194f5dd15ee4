# ==============================================================================
# checks.mk  Project checks beside the sign-off command
# ==============================================================================

PYTHON         ?= python3
CHECKS_BUILD   ?= build/checks
CHECKS_RESULTS  = $(or $(FLOW_ODB),build/flow/results/asap7/wds/base)

.PHONY: own-checks xcheck vt-mix

own-checks: xcheck vt-mix

# ------------------------------------------------------------------------------
# Outputs after reset, four-state
# ------------------------------------------------------------------------------

xcheck:
	$(PYTHON) scripts/xcheck/xcheck.py --out $(CHECKS_BUILD)/xcheck --figure $(CHECKS_BUILD)/xcheck.txt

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
