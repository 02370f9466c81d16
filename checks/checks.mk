# INPUTS
# The checks read the final layouts. CHECK_STAGE=cts (or groute, route), or CHECK_STAGE_csx_top
# for one level alone, points them at an earlier saved stage instead, whose netlist and
# placement-estimated parasitics are written here first.
CHECK_STAGE ?= final
CHECKS_OUT = build/checks
CHECK_LEVELS = csx_part csx_top
SIGNOFF_REPORTS ?= build/signoff/csx_part/report.json build/signoff/csx_top/report.json
SIGNOFF_PART_REPORT ?= build/signoff/csx_part/report.json
SIGNOFF_TOP_IR ?= build/signoff/csx_top/ir

stage_of = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
check_netlist = $(if $(filter final,$(call stage_of,$(1))),build/$(1)/final.v,$(CHECKS_OUT)/stage/$(1)_$(call stage_of,$(1)).v)
check_spef = $(if $(filter final,$(call stage_of,$(1))),build/$(1)/final.spef,$(CHECKS_OUT)/stage/$(1)_$(call stage_of,$(1)).spef)
check_def = build/$(1)/$(call stage_of,$(1)).def
PART_LEF = build/csx_part/csx_part.lef

# The stage is read as it lies, and never rebuilt from here.
define stage_views
$(call check_netlist,$(1)) $(call check_spef,$(1)): PNR_THREADS = 2
$(call check_netlist,$(1)) $(call check_spef,$(1)) &: checks/stage_netlist.tcl FORCE
	@mkdir -p $(CHECKS_OUT)/stage
	CHECK_ODB=build/$(1)/$(call stage_of,$(1)).odb CHECK_NETLIST=$(call check_netlist,$(1)) CHECK_SPEF=$(call check_spef,$(1)) \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LIBS="$(call corner_libs,SS) $(MACRO_LIBS_$(1)) $(VIEW_LIBS_$(1))" \
	$(PNR) checks/stage_netlist.tcl > $(CHECKS_OUT)/stage/$(1)_$(call stage_of,$(1)).log 2>&1
endef
$(foreach level,$(CHECK_LEVELS),$(if $(filter final,$(call stage_of,$(level))),,$(eval $(call stage_views,$(level)))))

# FLAT TIMING AND SKEW
# One session for each mode and corner: OUT, MODE, CORNER, partition SPEF, and a top SPEF in
# place of the layout's. The sessions run in OpenSTA, the timer that sign-off's timing runs on,
# so that flat figures and sign-off's block figures come from one delay model. The layout tool's
# timer adds delay for inputs that switch together, which sign-off does not (runs/r17_faults_and_skew.rst).
FLAT_STA ?= sta
FLAT_THREADS = 2
CHECK_MODES = func shift bist
CHECK_CORNERS = SS FF
flat_session = CHECK_OUT=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_PART_SPEF=$(4) \
	CHECK_TOP_NETLIST=$(call check_netlist,csx_top) CHECK_PART_NETLIST=$(call check_netlist,csx_part) \
	CHECK_TOP_SPEF=$(or $(5),$(call check_spef,csx_top)) CHECK_SKEW_PARTITION=60 CHECK_SKEW_HIERARCHY=120 \
	CHECK_LIBS="$(call corner_libs,$(3)) $(MACRO_LIBS_csx_top)" $(FLAT_STA) -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl

flat_figures = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_OUT)/flat/$(mode)_$(corner).figures))
flat_inputs = checks/flat_timing.tcl $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)) $(call check_spef,$(level)))

$(CHECKS_OUT)/flat/%.figures: $(flat_inputs) $(foreach mode,$(CHECK_MODES),constraints/csx_top_$(mode).sdc)
	@mkdir -p $(CHECKS_OUT)/flat
	@rm -f $@
	$(call flat_session,$(CHECKS_OUT)/flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(call check_spef,csx_part)) \
	  > $(CHECKS_OUT)/flat/$*.log 2>&1

check-flat: $(flat_figures)
	python3 checks/figures.py --names 'setup_wns_ps|setup_tns_ps|hold_wns_ps|hold_tns_ps|unannotated_drivers|partly_annotated_drivers' --expect 36 $^

# Each mode and corner gives five skews, four with SRAMs, the insertion, five sink counts and the
# APB flops' count.
check-skew: $(flat_figures)
	python3 checks/figures.py --names 'skew_ps|skew_with_srams_ps|insertion_ps|sinks|apb_sinks' --expect 96 $^

# The flat check must fail when the partition's wires are twenty times as heavy.
check-flat-fault: $(flat_inputs)
	@mkdir -p $(CHECKS_OUT)/fault
	@rm -rf $(CHECKS_OUT)/fault/heavy
	python3 checks/doctor.py spef --factor 20 $(call check_spef,csx_part) $(CHECKS_OUT)/fault/heavy.spef
	$(call flat_session,$(CHECKS_OUT)/fault/heavy,func,SS,$(CHECKS_OUT)/fault/heavy.spef) > $(CHECKS_OUT)/fault/heavy.log 2>&1
	grep "^FAIL setup_wns_ps" $(CHECKS_OUT)/fault/heavy/func_SS.figures

# The skew check must fail when the partition's clock nets are twenty times as heavy, and in
# shift when the top's nets below u_apb_clkmux are. Those nets take the name of the mux's output.
check-skew-fault: $(flat_inputs)
	@mkdir -p $(CHECKS_OUT)/fault
	@rm -rf $(CHECKS_OUT)/fault/clock $(CHECKS_OUT)/fault/apb_clock
	python3 checks/doctor.py spef --factor 20 --nets '^clknet' $(call check_spef,csx_part) $(CHECKS_OUT)/fault/clock.spef
	$(call flat_session,$(CHECKS_OUT)/fault/clock,func,SS,$(CHECKS_OUT)/fault/clock.spef) > $(CHECKS_OUT)/fault/clock.log 2>&1
	grep "^FAIL skew_ps func_SS/u_part" $(CHECKS_OUT)/fault/clock/func_SS.figures
	net=$$(awk '/u_apb_clkmux.u_cell/ {found = 1} found && /\.Y\(/ {sub(/.*\.Y\(/, ""); sub(/\).*/, ""); print; exit}' \
	  $(call check_netlist,csx_top)); test -n "$$net" && \
	python3 checks/doctor.py spef --factor 20 --nets "^(clknet_.*_)?$$net\$$" $(call check_spef,csx_top) $(CHECKS_OUT)/fault/apb_clock.spef
	$(call flat_session,$(CHECKS_OUT)/fault/apb_clock,shift,SS,$(call check_spef,csx_part),$(CHECKS_OUT)/fault/apb_clock.spef) \
	  > $(CHECKS_OUT)/fault/apb_clock.log 2>&1
	grep "^PASS apb_sinks shift_SS" $(CHECKS_OUT)/fault/apb_clock/shift_SS.figures
	grep "^FAIL skew_ps shift_SS/hierarchy" $(CHECKS_OUT)/fault/apb_clock/shift_SS.figures

# HOLD BUFFERS
# Both levels are judged before the target fails.
check-hold: $(foreach level,$(CHECK_LEVELS),$(call check_def,$(level)))
	status=0; \
	python3 checks/hold_buffers.py csx_part $(call check_def,csx_part) || status=1; \
	python3 checks/hold_buffers.py csx_top $(call check_def,csx_top) --lef $(PART_LEF) || status=1; \
	exit $$status

# The check must fail when every hold buffer of the partition stands thirty times over.
check-hold-fault: $(call check_def,csx_part)
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py hold --copies 30 $< $(CHECKS_OUT)/fault/hold.def
	if python3 checks/hold_buffers.py csx_part $(CHECKS_OUT)/fault/hold.def > $(CHECKS_OUT)/fault/hold.log; then \
	  echo "hold buffer check passed a bad layout"; exit 1; fi
	grep "^FAIL hold_buffer_area_share" $(CHECKS_OUT)/fault/hold.log

# SLVT SHARE
check-slvt: $(foreach level,$(CHECK_LEVELS),$(call check_def,$(level)))
	status=0; \
	python3 checks/slvt_share.py csx_part $(call check_def,csx_part) || status=1; \
	python3 checks/slvt_share.py csx_top $(call check_def,csx_top) --lef $(PART_LEF) || status=1; \
	exit $$status

# The check must fail when every logic cell of the partition is SLVT.
check-slvt-fault: $(call check_def,csx_part)
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py slvt $< $(CHECKS_OUT)/fault/slvt.def
	if python3 checks/slvt_share.py csx_part $(CHECKS_OUT)/fault/slvt.def > $(CHECKS_OUT)/fault/slvt.log; then \
	  echo "SLVT check passed a bad layout"; exit 1; fi
	grep "^FAIL slvt_share" $(CHECKS_OUT)/fault/slvt.log

# SCAN CHAIN BALANCE
# Each chain's own line stays in the log.
check-scan: $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))
	@mkdir -p $(CHECKS_OUT)
	status=0; \
	python3 checks/scan_balance.py csx_part $(call check_netlist,csx_part) > $(CHECKS_OUT)/scan_csx_part.log || status=1; \
	python3 checks/scan_balance.py csx_top $(call check_netlist,csx_top) > $(CHECKS_OUT)/scan_csx_top.log || status=1; \
	grep -hv "^INFO chain " $(CHECKS_OUT)/scan_csx_part.log $(CHECKS_OUT)/scan_csx_top.log; \
	exit $$status

# The check must fail when chain 0 of the partition skips its first 100 flops.
check-scan-fault: $(call check_netlist,csx_part)
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py shorten --module csx_part --skip 100 $< $(CHECKS_OUT)/fault/scan.v
	if python3 checks/scan_balance.py csx_part $(CHECKS_OUT)/fault/scan.v > $(CHECKS_OUT)/fault/scan.log; then \
	  echo "scan check passed a bad netlist"; exit 1; fi
	grep "^FAIL scan_balance" $(CHECKS_OUT)/fault/scan.log

# PARTITION UTILIZATION AND CHANNELS
check-utilization: $(call check_def,csx_part)
	python3 checks/utilization.py csx_part $<

# The check must fail when every cell of the partition is doubled, and when every second one is gone.
check-utilization-fault: $(call check_def,csx_part)
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py crowd $< $(CHECKS_OUT)/fault/crowded.def
	if python3 checks/utilization.py csx_part $(CHECKS_OUT)/fault/crowded.def > $(CHECKS_OUT)/fault/crowded.log; then \
	  echo "utilization check passed a crowded layout"; exit 1; fi
	grep "^FAIL utilization" $(CHECKS_OUT)/fault/crowded.log
	python3 checks/doctor.py thin $< $(CHECKS_OUT)/fault/thin.def
	if python3 checks/utilization.py csx_part $(CHECKS_OUT)/fault/thin.def > $(CHECKS_OUT)/fault/thin.log; then \
	  echo "utilization check passed a sparse layout"; exit 1; fi
	grep "^FAIL utilization" $(CHECKS_OUT)/fault/thin.log

check-channels: $(call check_def,csx_top)
	python3 checks/channels.py csx_top $< --lef $(PART_LEF)

# The check must fail when u_part3 stands 20 um further east.
check-channels-fault: $(call check_def,csx_top)
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py move --instance u_part3 --shift 20000 $< $(CHECKS_OUT)/fault/moved.def
	if python3 checks/channels.py csx_top $(CHECKS_OUT)/fault/moved.def --lef $(PART_LEF) > $(CHECKS_OUT)/fault/moved.log; then \
	  echo "channel check passed a bad layout"; exit 1; fi
	grep "^FAIL channel_width_um u_part2-u_part3" $(CHECKS_OUT)/fault/moved.log

# IR DROP OF BOTH LEVELS
check-ir:
	python3 checks/ir_drop.py $(SIGNOFF_REPORTS)

# The check must fail on drops of 2.0% and 0.5% (3.1% at 1.25 times the power), on a report
# without the figure, and on a top whose power leaves out its partitions'.
check-ir-fault:
	@mkdir -p $(CHECKS_OUT)/fault
	python3 checks/doctor.py report --value 2.0 --power 92.5 csx_part $(CHECKS_OUT)/fault/ir_part.json
	python3 checks/doctor.py report --value 0.5 --power 434.0 csx_top $(CHECKS_OUT)/fault/ir_top.json
	python3 checks/doctor.py report --value 0.3 --power 92.5 csx_part $(CHECKS_OUT)/fault/ir_part_low.json
	python3 checks/doctor.py report --value 1.3 --power 63.8 csx_top $(CHECKS_OUT)/fault/ir_top_alone.json
	python3 checks/doctor.py report csx_part $(CHECKS_OUT)/fault/ir_missing.json
	if python3 checks/ir_drop.py $(CHECKS_OUT)/fault/ir_part_low.json $(CHECKS_OUT)/fault/ir_top_alone.json > $(CHECKS_OUT)/fault/ir_alone.log; then \
	  echo "IR check passed a top without its partitions' power"; exit 1; fi
	grep "^FAIL csx_top's run counts 63.80 mW" $(CHECKS_OUT)/fault/ir_alone.log
	if python3 checks/ir_drop.py $(CHECKS_OUT)/fault/ir_part.json $(CHECKS_OUT)/fault/ir_top.json > $(CHECKS_OUT)/fault/ir_high.log; then \
	  echo "IR check passed a drop of 3.1%"; exit 1; fi
	grep "^FAIL ir_drop_pct_sum" $(CHECKS_OUT)/fault/ir_high.log
	if python3 checks/ir_drop.py $(CHECKS_OUT)/fault/ir_missing.json $(CHECKS_OUT)/fault/ir_top.json > $(CHECKS_OUT)/fault/ir_missing.log; then \
	  echo "IR check passed a report without its figure"; exit 1; fi
	grep "^FAIL no ir_drop_pct" $(CHECKS_OUT)/fault/ir_missing.log

# IR DROP AT THE PARTITIONS' PINS
# Sign-off feeds each partition's current at the midpoints of its M6 pins. This check reads the
# worst M6-M7 via beside the midpoints, so it leaves out the pin metal from each midpoint to its
# via, which sign-off's figure counts.
ir_pins_session = python3 checks/ir_pins.py $(1) --lef $(PART_LEF) --part-report $(SIGNOFF_PART_REPORT) --limits signoff/csx_top.limits.toml

check-ir-pins:
	$(call ir_pins_session,$(SIGNOFF_TOP_IR))

# The check must fail when u_part0's node lies 10 mV lower, on a folder without the solver's files,
# and when the solver was given no power for u_part0.
IR_PINS_FAULT = $(CHECKS_OUT)/fault/ir_pins
check-ir-pins-fault:
	@rm -rf $(IR_PINS_FAULT) $(IR_PINS_FAULT)_empty $(IR_PINS_FAULT)_unpowered
	@mkdir -p $(IR_PINS_FAULT) $(IR_PINS_FAULT)_empty $(IR_PINS_FAULT)_unpowered
	for name in VDD.current.csv VDD.voltage.csv VDD.log VSS.current.csv VSS.voltage.csv VSS.log VSS.tcl; do \
	  ln -s $(abspath $(SIGNOFF_TOP_IR))/$$name $(IR_PINS_FAULT)_unpowered/$$name || exit 1; done
	sed 's/"u_part0" "[^"]*"/"u_part0" "0.0"/' $(SIGNOFF_TOP_IR)/VDD.tcl > $(IR_PINS_FAULT)_unpowered/VDD.tcl
	if $(call ir_pins_session,$(IR_PINS_FAULT)_unpowered) --def $(SIGNOFF_TOP_IR)/../layout/final.def > $(IR_PINS_FAULT)_unpowered.log; then \
	  echo "IR pin check passed a solver run without u_part0's power"; exit 1; fi
	grep "^FAIL the VDD solver gave u_part0 0.00 mW" $(IR_PINS_FAULT)_unpowered.log
	for name in VDD.current.csv VDD.log VDD.tcl VSS.current.csv VSS.voltage.csv VSS.log VSS.tcl; do \
	  ln -s $(abspath $(SIGNOFF_TOP_IR))/$$name $(IR_PINS_FAULT)/$$name || exit 1; done
	python3 checks/doctor.py voltage --instance u_part0 --shift -0.010 $(SIGNOFF_TOP_IR)/VDD.voltage.csv $(IR_PINS_FAULT)/VDD.voltage.csv
	if $(call ir_pins_session,$(IR_PINS_FAULT)) --def $(SIGNOFF_TOP_IR)/../layout/final.def > $(IR_PINS_FAULT).log; then \
	  echo "IR pin check passed a partition 10 mV lower"; exit 1; fi
	grep "^FAIL ir_pins_drop_pct VDD" $(IR_PINS_FAULT).log
	if $(call ir_pins_session,$(IR_PINS_FAULT)_empty) --def $(SIGNOFF_TOP_IR)/../layout/final.def > $(IR_PINS_FAULT)_empty.log; then \
	  echo "IR pin check passed a folder without the solver's files"; exit 1; fi
	grep "^FAIL can't judge" $(IR_PINS_FAULT)_empty.log

# ALL
CHECK_NAMES = flat skew hold slvt scan utilization channels ir ir-pins
check-targets: $(addprefix check-,$(CHECK_NAMES))
check-targets-fault: $(addsuffix -fault,$(addprefix check-,$(CHECK_NAMES)))

.PHONY: check-targets check-targets-fault $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -fault,$(addprefix check-,$(CHECK_NAMES)))
