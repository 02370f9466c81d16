.DEFAULT_GOAL := check

include flow/flow.mk
include tools/equiv.mk
include tests/scan/scan.mk
include tests/gate/gate.mk
include checks/checks.mk
include handoff/handoff.mk
include flow/csx_top/trials/trials.mk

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

signoff-coverage-%:
	signoff run signoff/$*.toml --only coverage -j 2 --out $(OUT)/$*_coverage

# LONG TESTBENCH RUNS
# Runs of the top testbench that the sign-off list leaves out. The carry and edge-case runs each have
# a fault run that must fail.
BENCH_TB = tb/models/fakeram_fault_pkg.sv tb/models/fakeram_256x128.v tb/models/fakeram7_64x28.v tb/csx_ref_pkg.sv tb/csx_tb.sv
bench_sim = $(GATE_SIM) $(GATE_SIM_TOP) csx_tb $(GATE_SIM_FILES) $(GATE)/cells.f $(1) $(BENCH_TB) $(2) > $(3) 2>&1

bench-carry: $(GATE)/cells.f
	mkdir -p $(OUT)
	$(call bench_sim,$(FILES_csx_top),+test=carry,$(OUT)/bench_carry.log)
	tail -n 1 $(OUT)/bench_carry.log | grep -qx "BENCH PASS"

bench-carry-fault: $(GATE)/cells.f
	mkdir -p $(OUT)/carry_fault
	sed "s/high_q <= high_q + 16'd1;/high_q <= high_q;/" rtl/top/csx_regs.sv > $(OUT)/carry_fault/csx_regs.sv
	! cmp -s rtl/top/csx_regs.sv $(OUT)/carry_fault/csx_regs.sv
	if $(call bench_sim,$(subst rtl/top/csx_regs.sv,$(OUT)/carry_fault/csx_regs.sv,$(FILES_csx_top)),+test=carry,$(OUT)/carry_fault/sim.log); \
	  then echo "the carry run passed a counter without carry"; exit 1; fi
	grep -q "CHECK FAILED: carry: RX_DROP_LEN reads" $(OUT)/carry_fault/sim.log

bench-edges-fault: $(GATE)/cells.f
	mkdir -p $(OUT)/edges_fault
	sed 's/tms ? EXIT2_DR : PAUSE_DR/tms ? EXIT2_DR : SHIFT_DR/' rtl/top/csx_tap.sv > $(OUT)/edges_fault/csx_tap.sv
	! cmp -s rtl/top/csx_tap.sv $(OUT)/edges_fault/csx_tap.sv
	if $(call bench_sim,$(subst rtl/top/csx_tap.sv,$(OUT)/edges_fault/csx_tap.sv,$(FILES_csx_top)),+test=edges,$(OUT)/edges_fault/sim.log); \
	  then echo "the edge-case run passed a faulty TAP"; exit 1; fi
	grep -q "CHECK FAILED: IDCODE scan with pauses" $(OUT)/edges_fault/sim.log

# The receive rate at L = 8 and 9, with the schedule package generated for that L in place of
# rtl/gen/csx_sched_pkg.sv. Every partition must rebuild one tone every P cycles.
bench-rate-8 bench-rate-9: bench-rate-%: $(GATE)/cells.f
	mkdir -p $(OUT)/rate_$*
	python3 model/gen_schedule.py --L $* --out $(OUT)/rate_$*/csx_sched_pkg.sv > $(OUT)/rate_$*/schedule.log
	$(call bench_sim,$(subst rtl/gen/csx_sched_pkg.sv,$(OUT)/rate_$*/csx_sched_pkg.sv,$(FILES_csx_top)),+test=rate,$(OUT)/rate_$*/sim.log)
	tail -n 1 $(OUT)/rate_$*/sim.log | grep -qx "BENCH PASS"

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

# LAYOUT
# Both levels to GDS, with the partition's abstract and timing views, which the top is built against.
layout: final-csx_part views-csx_part final-csx_top

# Each routed level is held to sign-off's constraint, macro, supply, routing and slack checks. A
# miss that signoff/pending lists leaves the run open, not failed. The constraint checks rest on one
# single-threaded audit session a mode, which waits for the nine timing sessions; at -j 4 a clean
# CI run took 53 minutes, with the three audits (about 14 minutes each at the top) in two rounds.
SIGNOFF_LAYOUT_CHECKS = constrained,sdc,exceptions,macros,grid,routing,slack
SIGNOFF_LAYOUT_CORES = 7
signoff-layout-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_LAYOUT_CHECKS) -j $(SIGNOFF_LAYOUT_CORES) --out $(OUT)/$*_layout

# OWN CHECKS
# An own check of a target that fails stays open only while signoff/pending lists it under its
# target name, as sign-off does with its own rows.
own-check-%:
	$(MAKE) -j 2 $* || { grep -q "^$* " signoff/pending && echo "$* fails and is listed in signoff/pending"; }

# The skew check reads the flat sessions' figures, so it waits for the flat check rather than run
# the same sessions beside it.
own-check-check-skew: own-check-check-flat

OWN_CHECKS = check-flat check-skew check-hold check-slvt check-scan check-utilization check-channels
OWN_FAULTS = $(addsuffix -fault,$(OWN_CHECKS))

# WHOLE SIGN-OFF
# Every level from the sources to GDS, the sign-off command over each, then the project's own checks
# and simulations. It runs outside CI.
# SIGNOFF_FLAGS passes --record or --release to both levels. A level that fails sign-off leaves the
# other level and the own checks to run, and the target fails at the end.
SIGNOFF_FLAGS =
SIGNOFF_CORES = 6
signoff:
	$(MAKE) layout
	status=0; \
	signoff run signoff/csx_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/csx_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(addprefix own-check-,check-ir check-ir-pins $(OWN_CHECKS)) check-ir-fault check-ir-pins-fault \
	  $(OWN_FAULTS) scan-sim gate-checks equiv || status=1; \
	exit $$status

# A release: the whole sign-off with its figures recorded in runs/signoff.csv (sign-off takes the
# record only from a run of its own), then each level again under the release bars, which compare
# with that record, then the hand-off views of the layouts.
HANDOFF_RUN ?= unnamed
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--record || status=1; \
	signoff run signoff/csx_part.toml -j $(SIGNOFF_CORES) --release || status=1; \
	signoff run signoff/csx_top.toml -j $(SIGNOFF_CORES) --release || status=1; \
	$(MAKE) handoff HANDOFF_RUN=$(HANDOFF_RUN) || status=1; \
	exit $$status

# CI
check: model-test signoff-design-csx_part signoff-design-csx_top

mutants: signoff-mutants-csx_part signoff-mutants-csx_top

coverage: signoff-coverage-csx_part signoff-coverage-csx_top bench-carry bench-carry-fault bench-edges-fault \
  bench-rate-8 bench-rate-9

ci-function: check mutants coverage

# The netlist checks read the final layouts without building them, so the layout comes first.
LAYOUT_CHECKS = signoff-layout-csx_part signoff-layout-csx_top check-floorplan \
  signoff-early-csx_part signoff-early-csx_top equiv scan-sim gate-checks \
  $(addprefix own-check-,$(OWN_CHECKS)) $(OWN_FAULTS)

# The two sign-off runs come first and take most of the time; the other checks follow in the third
# slot and in those that the sign-off runs free.
ci-layout:
	$(MAKE) layout
	$(MAKE) -j 3 $(LAYOUT_CHECKS)

# The function checks and the layout run side by side. The layout comes first in the list, so that
# it takes a job slot at once: listed second, with two slots, it started only once all but one of
# the function half's ten targets had started, and the halves ran one after the other.
ci:
	$(MAKE) -j 3 ci-layout ci-function

.PHONY: release signoff schedule cases model-test check check-floorplan ci ci-function ci-layout mutants coverage \
  check-floorplan-csx_part check-floorplan-csx_top check-floorplan-fault layout signoff \
  bench-carry bench-carry-fault bench-edges-fault bench-rate-8 bench-rate-9
