# GATE SIMULATION
# Every check runs on the RTL and on the whole-chip netlist (top and partition). The netlists
# are the flow's final.v. Before the flow has finished, GATE_STAGE=place (or cts, route, and
# GATE_STAGE_csx_part or GATE_STAGE_csx_top for one level) writes them from that stage's
# database instead.
GATE = build/gatesim
GATE_STAGE ?= final
GATE_STAGE_csx_part ?= $(GATE_STAGE)
GATE_STAGE_csx_top ?= $(GATE_STAGE)
GATE_DESIGNS = rtl netlist
GATE_ORDERS = together core_first tck_first
GATE_WALL = 1800
GATE_TIME = /usr/bin/time -f "run time %e s, peak memory %M KB"

# Partition 2, u_bank1_sram0, fail index 6 * 2 + 3
GATE_STUCK_SRAM = u_dut.u_part2.u_store.u_bank1_sram0.u_macro
GATE_STUCK_INDEX = 15

gate_netlist = $(if $(filter final,$(GATE_STAGE_$(1))),build/$(1)/final.v,$(GATE)/$(1)_$(GATE_STAGE_$(1)).v)

# CELL MODELS
# The kit has models of its RVT cells only. The SLVT cells get renamed copies of them, with the
# kit's primitives and their include guards renamed as well. The physical cells (taps, fill,
# decaps) are empty modules.
GATE_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
GATE_RVT_MODELS = $(wildcard $(GATE_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)

$(GATE)/cells.f: $(GATE_RVT_MODELS) tests/gate/gate.mk
	@mkdir -p $(GATE)
	@test -n "$(GATE_RVT_MODELS)" || { echo "no cell models in $(GATE_CELL_DIR)"; exit 1; }
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/\baltos_/altos_sl_/g' -e 's/_udp_def_altos_/_udp_def_altos_sl_/g' \
	  $(GATE_RVT_MODELS) $(GATE_CELL_DIR)/empty.v > $(GATE)/cells_sl.v
	@printf '%s\n' $(GATE_RVT_MODELS) $(GATE_CELL_DIR)/empty.v $(GATE)/cells_sl.v > $@

# NETLISTS
# The flow's files are only read here. A missing final.v has no rule, so the check fails.
$(GATE)/csx_part_%.v: FORCE
	@mkdir -p $(GATE)
	@test -f build/csx_part/$*.odb || { echo "missing build/csx_part/$*.odb"; exit 1; }
	GATE_ODB=build/csx_part/$*.odb GATE_NETLIST=$@ $(PNR) tests/gate/write_netlist.tcl > $@.log 2>&1

$(GATE)/csx_top_%.v: FORCE
	@mkdir -p $(GATE)
	@test -f build/csx_top/$*.odb || { echo "missing build/csx_top/$*.odb"; exit 1; }
	GATE_ODB=build/csx_top/$*.odb GATE_NETLIST=$@ $(PNR) tests/gate/write_netlist.tcl > $@.log 2>&1

# FILE LISTS
$(GATE)/rtl.f $(GATE)/rtl_stuck.f: $(GATE)/rtl%.f: $(GATE)/cells.f FORCE
	@cat $(GATE)/cells.f > $@
	@printf '%s\n' $(FILES_csx_top) >> $@
	@cat tests/gate/models$*.f tests/gate/bench.f >> $@

$(GATE)/netlist.f $(GATE)/netlist_stuck.f: $(GATE)/netlist%.f: $(GATE)/cells.f $(call gate_netlist,csx_top) \
  $(call gate_netlist,csx_part) FORCE
	@cat $(GATE)/cells.f tests/gate/models$*.f > $@
	@printf '%s\n' $(call gate_netlist,csx_top) $(call gate_netlist,csx_part) >> $@
	@cat tests/gate/bench.f >> $@
	@echo "netlists: $(call gate_netlist,csx_top) $(call gate_netlist,csx_part)"

# RUNS
# A run passes only with exit status 0 and the bench's own PASS line: a crash, a time-out or a
# missing line fails. A fault run must fail, and with the message its fault gives.
gate_run = timeout $(GATE_WALL) $(GATE_TIME) $(GATE_SIM) $(GATE_SIM_TOP) csx_gate_tb $(GATE_SIM_FILES) $(1) $(3) > $(2) 2>&1

define gate_pass
if $(call gate_run,$(1),$(2),$(3)) && grep -q "gate test .*: PASS" $(2); then \
  echo "$(4): PASS, $$(grep -h "$(5)" $(2) | tail -n 1 | sed 's/^\[[^]]*\] //'), $$(grep -h "run time" $(2))"; \
else \
  echo "$(4): FAIL ($(2))"; grep -h "FAIL\|error" $(2) | head -n 8; status=1; \
fi
endef

define gate_fault
if $(call gate_run,$(1),$(2),$(3)); then \
  echo "$(4): the check passed a bad input ($(2))"; status=1; \
elif grep -q "$(5)" $(2); then \
  echo "$(4): failed as it must, $$(grep -h "$(5)" $(2) | head -n 1 | sed 's/^\[[^]]*\] //')"; \
else \
  echo "$(4): failed without the expected message ($(2))"; grep -h "FAIL\|error" $(2) | head -n 8; status=1; \
fi
endef

# scan_out is checked in the RTL only, where it is 0 until the chains are stitched.
reset-xcheck: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design).f)
	@status=0; \
	for design in $(GATE_DESIGNS); do for order in $(GATE_ORDERS); do \
	  scan=; if [ $$design = rtl ]; then scan=+scan_out_known; fi; \
	  $(call gate_pass,$(GATE)/$$design.f,$(GATE)/reset_$${design}_$$order.log,+test=reset +order=$$order $$scan,reset-xcheck $$design $$order,core samples); \
	done; done; exit $$status

reset-xcheck-fault: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design).f)
	@status=0; \
	for design in $(GATE_DESIGNS); do \
	  $(call gate_fault,$(GATE)/$$design.f,$(GATE)/reset_$${design}_fault.log,+test=reset +fault=no_core_reset,reset-xcheck-fault $$design,FAIL ch_ready is x after reset); \
	done; exit $$status

read-latency: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design).f)
	@status=0; \
	for design in $(GATE_DESIGNS); do \
	  $(call gate_pass,$(GATE)/$$design.f,$(GATE)/latency_$$design.log,+test=latency,read-latency $$design,largest latency); \
	done; exit $$status

read-latency-fault: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design).f)
	@status=0; \
	for design in $(GATE_DESIGNS); do \
	  $(call gate_fault,$(GATE)/$$design.f,$(GATE)/latency_$${design}_fault.log,+test=latency +fault=late_response,read-latency-fault $$design,FAIL read latency 8 cycles); \
	done; exit $$status

march-tap: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design).f)
	@status=0; \
	for design in $(GATE_DESIGNS); do \
	  $(call gate_pass,$(GATE)/$$design.f,$(GATE)/march_$$design.log,+test=march,march-tap $$design,BISTSTAT); \
	done; exit $$status

march-tap-fault: $(foreach design,$(GATE_DESIGNS),$(GATE)/$(design)_stuck.f)
	@status=0; \
	for design in $(GATE_DESIGNS); do \
	  $(call gate_fault,$(GATE)/$${design}_stuck.f,$(GATE)/march_$${design}_fault.log,+test=march +stuck_sram=$(GATE_STUCK_SRAM),march-tap-fault $$design,fail bits set: $(GATE_STUCK_INDEX)$$); \
	  grep -q "fault model: .*$(GATE_STUCK_SRAM)" $(GATE)/march_$${design}_fault.log || { echo "march-tap-fault $$design: the fault model never took effect"; status=1; }; \
	done; exit $$status

gate-checks: reset-xcheck reset-xcheck-fault read-latency read-latency-fault march-tap march-tap-fault

.PHONY: reset-xcheck reset-xcheck-fault read-latency read-latency-fault march-tap march-tap-fault gate-checks
