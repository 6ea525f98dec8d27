# Brenta-SMI project targets

SIGNOFF_CONFIG := signoff/brenta_smi.toml
SIGNOFF_CONFIG_ECO := signoff/brenta_smi_eco.toml
SIGNOFF_CONFIG_CROSSING := signoff/brenta_smi_crossing.toml
ECO_SRC := build/eco/src
NUM_THREADS ?= 4
export NUM_THREADS

.PHONY: test test-function test-function-eco test-flow test-early test-scripts test-crossing test-crossing-eco test-xcheck-eco model model-eco model-eco-drain synth floorplan place cts route eco finish trunk_eco eco-src crossing_eco handoff signoff signoff-base scripts eco-drc clean

# CI entry point: the testbenches, the flow through placement, the crossing sweeps and the four-state
# check side by side (the sweeps and the check each take one core), then the checks on the placement
test:
	$(MAKE) eco-src
	$(MAKE) -j6 test-function test-function-eco test-flow test-crossing test-crossing-eco test-xcheck-eco
	$(MAKE) test-early test-scripts

# Run the testbench, coverage and mutants through sign-off
# Mutants run on one core: with several, the check once stopped with 'Text file busy' while it
# started the bench's run scripts side by side.
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 1 --out build/signoff/mutants

# Run the patched testbench of the crossing ECO on the patched RTL (make eco-src first)
test-function-eco:
	signoff run $(SIGNOFF_CONFIG_CROSSING) --only lock,design,bench,coverage --out build/signoff/function_eco
	signoff run $(SIGNOFF_CONFIG_CROSSING) --only mutants -j 1 --out build/signoff/mutants_eco

# Sweep the order in which the synchronized handshake signals arrive
test-crossing:
	tests/crossing/run.sh build/crossing

# The same sweep, with the crossing ECO's testbench, on the patched RTL
test-crossing-eco:
	$(ECO_SRC)/tests/crossing/run.sh $(abspath build/crossing_eco)

# Run the crossing ECO's four-state check on the patched RTL: both resets, then a stream to DONE
test-xcheck-eco:
	env -C $(ECO_SRC) scripts/xcheck.sh rtl
	env -C $(ECO_SRC) tests/xcheck_fails.sh rtl

# Run the flow through detailed placement with its checks
test-flow:
	$(MAKE) -C flow ci

# Hold the placed constraints and taps to the limits
test-early:
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb --out build/signoff/early

# Hold the placed design to the floorplan and scan targets
test-scripts:
	scripts/check_floorplan.sh build/flow/3_place.odb
	tests/check_floorplan_fails.sh build/flow/3_place.odb

model:
	$(MAKE) -C model model

# The models of the crossing ECO's patched sources (make eco-src first)
model-eco:
	$(MAKE) -C $(ECO_SRC)/model model

# The patched protocol model's two-reset run with the drain property, outside model-eco (make eco-src first)
model-eco-drain:
	$(MAKE) -C $(ECO_SRC)/model protocol-resets-drain

synth:
	$(MAKE) -C flow synth

floorplan:
	$(MAKE) -C flow floorplan

place:
	$(MAKE) -C flow place

cts:
	$(MAKE) -C flow cts

route:
	$(MAKE) -C flow route

# Repair hold, slew and capacitance in both modes on the routed database
eco:
	$(MAKE) -C flow eco

finish:
	$(MAKE) -C flow finish

# Write the hand-off views from the final database into build/handoff, with their checks
# (the crossing ECO's database, 9_final, release 1.4; FINAL=8_final and FINAL=6_final write those of
# releases 1.3 and 1.2)
handoff:
	$(MAKE) -C flow handoff

# Run the metal-only trunk ECO on release 1.2's final database (flow/trunk_eco.py): every clock-trunk
# wire on M6 and M7, cells, pins and ports unchanged
trunk_eco:
	$(MAKE) -C flow trunk_eco

# Apply the crossing ECO's patch (eco/crossing.patch) to a copy of the sources in build/eco/src,
# which the ECO's synthesis, sign-off configuration (eco/design.json) and tests read
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@tar -cf - rtl tb tests model scripts design.json | tar -xf - -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < eco/crossing.patch

# Run the crossing ECO on release 1.3's final database (flow/crossing_eco.py): the reset answers and
# the early ABORTED view of the patch as gates in filler sites, no cell moved (release 1.4)
crossing_eco: eco-src
	$(MAKE) -C flow crossing_eco

# Rebuild release 1.2 to GDS, run the trunk ECO and the crossing ECO on it, and sign off all three
# databases: release 1.2's configuration and the trunk ECO's side by side, then the crossing ECO's
# (each ECO's [frozen] table holds it to the database it starts from). Then the team's scripts run on
# the crossing ECO's database, with the patched four-state bench, the differential DRC of the crossing
# ECO's region runs (make eco-drc), and the hand-off views are written.
# The logs go to build/signoff/NAME.log. The target fails unless every sign-off run ends in SIGNOFF
# PASS (an open item on the pending list gives SIGNOFF OPEN, which the command itself exits 0 on) and
# every script passes.
# Its recipe is one shell line that calls $(MAKE), so make -n signoff runs it for real: don't.
signoff: finish trunk_eco crossing_eco
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/brenta_smi > build/signoff/brenta_smi.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_CONFIG_ECO) --record --out build/signoff/brenta_smi_eco > build/signoff/brenta_smi_eco.log 2>&1; \
	wait $$base; cat build/signoff/brenta_smi.log build/signoff/brenta_smi_eco.log; \
	signoff run $(SIGNOFF_CONFIG_CROSSING) --record --out build/signoff/brenta_smi_crossing 2>&1 | tee build/signoff/brenta_smi_crossing.log; \
	for log in build/signoff/brenta_smi.log build/signoff/brenta_smi_eco.log build/signoff/brenta_smi_crossing.log; do \
	  tail -n 1 $$log | grep -q "^SIGNOFF PASS" || { echo "signoff: $$log does not end in SIGNOFF PASS"; status=1; }; done; \
	$(MAKE) scripts FINAL_DB=build/flow/9_final.odb XCHECK_ROOT=$(ECO_SRC) || status=1; \
	$(MAKE) eco-drc || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Differential DRC of the crossing ECO's region: the platform's deck on the same tiles of release 1.3's
# and release 1.4's layouts (scripts/eco_drc.sh), then its bad-input case
eco-drc:
	scripts/eco_drc.sh build/flow/8_final.gds build/flow/9_final.gds build/flow/9_final.odb build/eco_drc
	tests/eco_drc_fails.sh build/flow/8_final.gds build/flow/9_final.gds build/flow/9_final.odb build/eco_drc_fails

# Sign off release 1.2's database alone (no ECO), with the scripts and the views on it
signoff-base: finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/brenta_smi || status=1; \
	$(MAKE) scripts FINAL_DB=build/flow/6_final.odb || status=1; \
	$(MAKE) handoff FINAL=6_final || status=1; \
	exit $$status

# Run the team's own checks on the final database, all of them, and fail if any failed
FINAL_DB ?= build/flow/6_final.odb
FINAL_NETLIST := $(FINAL_DB:.odb=.v)
# The four-state check runs from this folder, with its bench and models (build/eco/src for the crossing ECO),
# whose patched check also runs a stream on the RTL
XCHECK_ROOT ?= .
XCHECK_RTL := $(if $(filter-out .,$(XCHECK_ROOT)),"env -C $(XCHECK_ROOT) scripts/xcheck.sh rtl" "env -C $(XCHECK_ROOT) tests/xcheck_fails.sh rtl")
scripts:
	@failed=""; \
	for check in "scripts/check_floorplan.sh $(FINAL_DB)" \
	    "openroad -python -exit -no_splash scripts/check_rules.py $(FINAL_DB) build/flow/reports/rules.txt" \
	    "tests/check_rules_fails.sh $(FINAL_DB)" \
	    "env STAGE_DB=$(FINAL_DB) openroad -no_init -no_splash -exit tests/footprint_fails.tcl" \
	    "openroad -python -exit -no_splash scripts/slvt_share.py $(FINAL_DB)" \
	    "scripts/clock_skew.sh $(FINAL_DB)" \
	    "env -C $(XCHECK_ROOT) scripts/xcheck.sh $(abspath $(FINAL_NETLIST))" \
	    "env -C $(XCHECK_ROOT) tests/xcheck_fails.sh $(abspath $(FINAL_NETLIST))" \
	    $(XCHECK_RTL) \
	    "tests/scan_shift/run.sh $(FINAL_DB)" \
	    "tests/scan_shift/break_chain.sh $(FINAL_DB)"; do \
	    echo "scripts: $$check"; $$check || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then printf "scripts failed:$$failed\n"; exit 1; fi

clean:
	rm -rf build/flow build/platform build/signoff build/handoff build/tests build/xcheck build/scanshift build/crossing build/skew build/eco_drc build/eco_drc_fails
