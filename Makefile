# Brenta-SMI project targets

SIGNOFF_CONFIG := signoff/brenta_smi.toml
NUM_THREADS ?= 4
export NUM_THREADS

.PHONY: test test-function test-flow test-early test-scripts test-crossing model synth floorplan place cts route eco finish trunk_eco handoff signoff signoff-base scripts clean

# CI entry point: the testbench and the flow side by side, then the crossing sweep and the checks on the placement
test:
	$(MAKE) -j2 test-function test-flow
	$(MAKE) test-crossing test-early test-scripts

# Run the testbench, coverage and mutants through sign-off
# Mutants run on one core: with several, the check once stopped with 'Text file busy' while it
# started the bench's run scripts side by side.
test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 1 --out build/signoff/mutants

# Sweep the order in which the synchronized handshake signals arrive
test-crossing:
	tests/crossing/run.sh build/crossing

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
# (the trunk ECO's database, 8_final, release 1.3; FINAL=6_final writes them from release 1.2's)
handoff:
	$(MAKE) -C flow handoff

# Run the metal-only trunk ECO on release 1.2's final database (flow/trunk_eco.py): every clock-trunk
# wire on M6 and M7, cells, pins and ports unchanged
trunk_eco:
	$(MAKE) -C flow trunk_eco

# Rebuild release 1.2 to GDS, run the trunk ECO on it, sign off both databases side by side (release
# 1.2's configuration and the ECO's, whose [frozen] table holds the ECO to release 1.2's database),
# then run the team's scripts on the ECO's database and write the hand-off views. Release 1.2's log
# goes to build/signoff/brenta_smi.log and the ECO's to build/signoff/brenta_smi_eco.log. The target
# fails unless both sign-off runs end in SIGNOFF PASS (an open item on the pending list gives SIGNOFF
# OPEN, which the command itself exits 0 on) and every script passes.
# Its recipe is one shell line that calls $(MAKE), so make -n signoff runs it for real: don't.
SIGNOFF_CONFIG_ECO := signoff/brenta_smi_eco.toml
signoff: finish trunk_eco
	@status=0; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/brenta_smi > build/signoff/brenta_smi.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_CONFIG_ECO) --record --out build/signoff/brenta_smi_eco 2>&1 | tee build/signoff/brenta_smi_eco.log; \
	wait $$base; cat build/signoff/brenta_smi.log; \
	for log in build/signoff/brenta_smi.log build/signoff/brenta_smi_eco.log; do \
	  tail -n 1 $$log | grep -q "^SIGNOFF PASS" || { echo "signoff: $$log does not end in SIGNOFF PASS"; status=1; }; done; \
	$(MAKE) scripts FINAL_DB=build/flow/8_final.odb || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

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
scripts:
	@failed=""; \
	for check in "scripts/check_floorplan.sh $(FINAL_DB)" \
	    "openroad -python -exit -no_splash scripts/check_rules.py $(FINAL_DB) build/flow/reports/rules.txt" \
	    "tests/check_rules_fails.sh $(FINAL_DB)" \
	    "env STAGE_DB=$(FINAL_DB) openroad -no_init -no_splash -exit tests/footprint_fails.tcl" \
	    "openroad -python -exit -no_splash scripts/slvt_share.py $(FINAL_DB)" \
	    "scripts/clock_skew.sh $(FINAL_DB)" \
	    "scripts/xcheck.sh $(FINAL_NETLIST)" \
	    "tests/xcheck_fails.sh $(FINAL_NETLIST)" \
	    "tests/scan_shift/run.sh $(FINAL_DB)" \
	    "tests/scan_shift/break_chain.sh $(FINAL_DB)"; do \
	    echo "scripts: $$check"; $$check || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then printf "scripts failed:$$failed\n"; exit 1; fi

clean:
	rm -rf build/flow build/platform build/signoff build/handoff build/tests build/xcheck build/scanshift build/crossing build/skew
