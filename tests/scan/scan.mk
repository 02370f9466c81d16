# SCAN SHIFT SIMULATION
# A pattern is shifted through every chain of a level's final netlist and compared at scan_out.
# The chain lengths come from a trace of the netlist, which must agree with the stitching report.
SCAN_BUILD = build/scansim
SCAN_NETLIST_csx_part ?= build/csx_part/final.v
SCAN_NETLIST_csx_top ?= build/csx_top/final.v
SCAN_REPORT_csx_part ?= build/csx_part/scan_chains.rpt
SCAN_REPORT_csx_top ?= build/csx_top/scan_chains.rpt

# The kit ships RVT models only, so the SLVT cells get wrappers around them.
SCAN_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS = $(wildcard $(SCAN_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(SCAN_MODEL_DIR)/empty.v
SCAN_CELLS = $(SCAN_MODELS) $(SCAN_BUILD)/slvt_cells.v

$(SCAN_BUILD)/slvt_cells.v: tests/scan/cells.py
	@mkdir -p $(SCAN_BUILD)
	python3 tests/scan/cells.py --out $@ $(SCAN_MODELS)

# A netlist of the placed database serves before the final one exists: make scan-place-netlist-csx_part,
# then the check with SCAN_NETLIST_csx_part=build/scansim/csx_part_place.v. The database is only read,
# and not named as a prerequisite, so that this never starts a layout stage.
scan-place-netlist-%:
	@mkdir -p $(SCAN_BUILD)
	test -f build/$*/place.odb
	SCAN_ODB=build/$*/place.odb SCAN_NETLIST=$(SCAN_BUILD)/$*_place.v $(PNR) tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/$*_place.log 2>&1

# Folder, testbench, then the files to simulate.
scan_simulate = printf '%s\n' $(3) tb/scan/scan_check.sv tb/scan/$(2).sv > $(1)/files.f && \
  python3 tests/scan/measure.py --log $(1)/sim.log --record $(1)/sim.time -- $(call scan_sim,$(1)/files.f,$(2))

# PARTITION
scan-sim-csx_part: $(SCAN_BUILD)/slvt_cells.v $(SCAN_NETLIST_csx_part) $(SCAN_REPORT_csx_part)
	@mkdir -p $(SCAN_BUILD)/csx_part
	python3 tests/scan/measure.py --log $(SCAN_BUILD)/csx_part/chains.log --record $(SCAN_BUILD)/csx_part/chains.time -- \
	  python3 tests/scan/chains.py --netlist $(SCAN_NETLIST_csx_part) --top csx_part --chains 24 \
	  --expect $(SCAN_REPORT_csx_part) --report $(SCAN_BUILD)/csx_part/chains.rpt \
	  --package $(SCAN_BUILD)/csx_part/scan_chains_pkg.sv --inputs $(SCAN_BUILD)/csx_part/inputs.txt
	$(call scan_simulate,$(SCAN_BUILD)/csx_part,scan_part_tb,$(SCAN_CELLS) tb/models/fakeram_fault_pkg.sv tb/models/fakeram_256x128.v \
	  $(SCAN_NETLIST_csx_part) $(SCAN_BUILD)/csx_part/scan_chains_pkg.sv)
	grep -q "^scan shift passed on csx_part" $(SCAN_BUILD)/csx_part/sim.log

# TOP
# The top's netlist holds csx_part as a black box, so the partition's netlist comes along.
scan-sim-csx_top: $(SCAN_BUILD)/slvt_cells.v $(SCAN_NETLIST_csx_top) $(SCAN_NETLIST_csx_part) \
  $(SCAN_REPORT_csx_top) $(SCAN_REPORT_csx_part)
	@mkdir -p $(SCAN_BUILD)/csx_top
	python3 tests/scan/measure.py --log $(SCAN_BUILD)/csx_top/chains.log --record $(SCAN_BUILD)/csx_top/chains.time -- \
	  python3 tests/scan/chains.py --netlist $(SCAN_NETLIST_csx_top) --top csx_top --chains 112 \
	  --expect $(SCAN_REPORT_csx_top) --part-netlist $(SCAN_NETLIST_csx_part) \
	  --part-expect $(SCAN_REPORT_csx_part) --report $(SCAN_BUILD)/csx_top/chains.rpt \
	  --package $(SCAN_BUILD)/csx_top/scan_chains_pkg.sv --inputs $(SCAN_BUILD)/csx_top/inputs.txt
	$(call scan_simulate,$(SCAN_BUILD)/csx_top,scan_top_tb,$(SCAN_CELLS) tb/models/fakeram_fault_pkg.sv tb/models/fakeram_256x128.v \
	  tb/models/fakeram7_64x28.v $(SCAN_NETLIST_csx_part) $(SCAN_NETLIST_csx_top) \
	  $(SCAN_BUILD)/csx_top/scan_chains_pkg.sv)
	grep -q "^scan shift passed on csx_top" $(SCAN_BUILD)/csx_top/sim.log

# FAULT
# The scan input of the 301st flop of partition chain 5 is tied low in a copy of the netlist. The trace
# must call the chain broken, and the shift, run against the good chain table, must fail on chain 5 alone.
SCAN_FAULT = $(SCAN_BUILD)/fault
scan-sim-fault: scan-sim-csx_part
	@mkdir -p $(SCAN_FAULT)
	net=$$(awk '$$1 == 5 && $$2 == 300 { print $$4 }' $(SCAN_BUILD)/csx_part/inputs.txt); \
	test -n "$$net" && grep -c "\.SI($$net)" $(SCAN_NETLIST_csx_part) | grep -qx 1 || \
	  { echo "no single plain scan input net at chain 5 element 300"; exit 1; }; \
	sed "s/\.SI($$net)/.SI(1'b0)/" $(SCAN_NETLIST_csx_part) > $(SCAN_FAULT)/csx_part.v
	if python3 tests/scan/chains.py --netlist $(SCAN_FAULT)/csx_part.v --top csx_part --chains 24 \
	  --expect $(SCAN_REPORT_csx_part) --report $(SCAN_FAULT)/chains.rpt \
	  --package $(SCAN_FAULT)/scan_chains_pkg.sv > $(SCAN_FAULT)/chains.log; then \
	  echo "the chain trace passed a cut chain"; exit 1; fi
	grep -q "^FAIL csx_part chain 5: broken" $(SCAN_FAULT)/chains.rpt
	if $(call scan_simulate,$(SCAN_FAULT),scan_part_tb,$(SCAN_CELLS) tb/models/fakeram_fault_pkg.sv tb/models/fakeram_256x128.v \
	  $(SCAN_FAULT)/csx_part.v $(SCAN_BUILD)/csx_part/scan_chains_pkg.sv); then \
	  echo "the scan shift passed a cut chain"; exit 1; fi
	grep -q "^scan shift: .* 1 chains failed" $(SCAN_FAULT)/sim.log
	grep -q "^scan chain 5: length .*, [1-9][0-9]* mismatches" $(SCAN_FAULT)/sim.log
	@echo "scan fault caught by the trace and by the shift"

# Without test mode from the TAP the clock mux leaves the APB flops on the stopped clk_apb, so the
# chains that hold them must fail.
scan-sim-fault-csx_top: scan-sim-csx_top
	@mkdir -p $(SCAN_FAULT)/csx_top
	if python3 tests/scan/measure.py --log $(SCAN_FAULT)/csx_top/sim.log --record $(SCAN_FAULT)/csx_top/sim.time -- \
	  $(call scan_sim,$(SCAN_BUILD)/csx_top/files.f,scan_top_tb) +skip_test_mode; then \
	  echo "the scan shift passed without test mode"; exit 1; fi
	grep -q "^scan shift: .* [1-9][0-9]* chains failed" $(SCAN_FAULT)/csx_top/sim.log
	@echo "scan shift without test mode failed as it must"

scan-sim: scan-sim-csx_part scan-sim-csx_top scan-sim-fault scan-sim-fault-csx_top

.PHONY: scan-sim scan-sim-csx_part scan-sim-csx_top scan-sim-fault scan-sim-fault-csx_top
