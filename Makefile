.DEFAULT_GOAL := check

include flow/flow.mk
include tests/scan/scan.mk
include tests/gate/gate.mk
include checks/checks.mk

L ?= 3
OUT = build/ci

# MODEL AND GENERATED FILES
schedule:
	python3 model/gen_schedule.py --L $(L) --out rtl/gen/csx_sched_pkg.sv

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# SIGN-OFF, FUNCTION ONLY
# Each run gets a folder of its own, because a run empties its folder first.
signoff-design-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(OUT)/$*_design

signoff-mutants-%:
	signoff run signoff/$*.toml --only mutants -j 4 --out $(OUT)/$*_mutants

signoff-early-%: place-%
	signoff run signoff/$*.toml --early build/$*/place.def --out $(OUT)/$*_early

# FLOORPLAN AND SCAN TARGETS
check-floorplan-csx_part: place-csx_part
	python3 checks/floorplan.py csx_part build/csx_part/place.def --settings flow/csx_part/settings.tcl

check-floorplan-csx_top: place-csx_top
	python3 checks/floorplan.py csx_top build/csx_top/place.def --lef build/csx_part/csx_part.lef --settings flow/csx_top/settings.tcl

# The check must fail on a placement whose SRAM pairs lost their mirroring.
check-floorplan-fault: place-csx_part
	mkdir -p $(OUT)
	sed 's/\(u_bank0_sram1.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' build/csx_part/place.def > $(OUT)/fault.def
	if python3 checks/floorplan.py csx_part $(OUT)/fault.def --settings flow/csx_part/settings.tcl > $(OUT)/fault.log; then \
	  echo "floorplan check passed a bad placement"; exit 1; fi
	grep -q "FAIL SRAM pairs mirrored" $(OUT)/fault.log

check-floorplan: check-floorplan-csx_part check-floorplan-csx_top check-floorplan-fault

# CI
check: model-test signoff-design-csx_part signoff-design-csx_top

mutants: signoff-mutants-csx_part signoff-mutants-csx_top

ci: check mutants place views-csx_part check-floorplan signoff-early-csx_part signoff-early-csx_top

.PHONY: schedule cases model-test check check-floorplan ci mutants \
  check-floorplan-csx_part check-floorplan-csx_top check-floorplan-fault
