# EQUIVALENCE
# The checker refuses any path through a symbolic link and any input in its working folder, so each
# job runs in the real build folder with its inputs one folder below.
EQUIV_ROOT = $(realpath build)/equiv
EQUIV_RECORD = $(EQUIV_ROOT)/runs.tsv

# The routed netlist once it exists, else one written from the placed layout. The layout is read
# only, never made from here, so a missing one fails the check.
EQUIV_STAGE_csx_part ?= $(if $(wildcard build/csx_part/final.v),final,place)
EQUIV_STAGE_csx_top ?= $(if $(wildcard build/csx_top/final.v),final,place)
equiv_source = build/$(1)/$(EQUIV_STAGE_$(1)).$(if $(filter final,$(EQUIV_STAGE_$(1))),v,odb)

# Cells and macros at the slow corner, as in synthesis.
equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_libs = $(strip $(call corner_libs,SS) $(MACRO_LIBS_$(1)))
equiv_liberty = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(call equiv_libs,$(1))))]

# Reference, netlist copy and job for LEVEL in FOLDER. The scan outputs leave both designs, because
# the chains exist in the netlist alone.
define equiv_prepare
	@test -n "$(realpath build)" || { echo "build folder missing"; exit 1; }
	@test -f $(call equiv_source,$(1)) || { echo "$(call equiv_source,$(1)) missing"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(FILES_$(1)) > $(2)/ref.log 2>&1
	{ grep '^x ' $(2)/in/ref.findings || true; } | sort > $(2)/x_found.txt
	sort $(or $(wildcard tools/equiv/$(1).x),/dev/null) | diff - $(2)/x_found.txt || \
	  { echo "x sources of the reference differ from tools/equiv/$(1).x"; exit 1; }
	$(if $(filter final,$(EQUIV_STAGE_$(1))),cp build/$(1)/final.v $(2)/source.v,\
	  EQUIV_DB=build/$(1)/$(EQUIV_STAGE_$(1)).odb EQUIV_NETLIST=$(2)/source.v \
	  $(PNR) tools/equiv/netlist.tcl > $(2)/netlist.log 2>&1)
	sed "s|@LIBERTY@|$(call equiv_liberty,$(1))|" tools/equiv/$(1).yaml > $(2)/job.yaml
endef

# One run in FOLDER, recorded as NAME, passing on exit EXPECT alone.
define equiv_run
	cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }
	grep Verdict $(1)/eqcheck.out || true
	python3 tools/equiv/summary.py $(1) --name $(2) --netlist $(3) --expect $(4) --record $(EQUIV_RECORD)
endef

define equiv_level
equiv-$(1):
	$$(call equiv_prepare,$(1),$$(EQUIV_ROOT)/$(1))
	python3 tools/equiv/netlist_copy.py --top $(1) --drop-port scan_out \
	  $$(EQUIV_ROOT)/$(1)/source.v $$(EQUIV_ROOT)/$(1)/in/net.v
	$$(call equiv_run,$$(EQUIV_ROOT)/$(1),equiv-$(1),$(call equiv_source,$(1)),0)

.PHONY: equiv-$(1)
endef
$(foreach level,csx_part csx_top,$(eval $(call equiv_level,$(level))))

# FAULT
# The partition netlist with one gate changed must be found unequal (exit 1); a pass or no answer fails.
equiv-fault:
	$(call equiv_prepare,csx_part,$(EQUIV_ROOT)/fault)
	python3 tools/equiv/netlist_copy.py --top csx_part --drop-port scan_out --fault \
	  $(EQUIV_ROOT)/fault/source.v $(EQUIV_ROOT)/fault/in/net.v
	$(call equiv_run,$(EQUIV_ROOT)/fault,equiv-fault,$(call equiv_source,csx_part),1)

equiv: equiv-csx_part equiv-csx_top equiv-fault

.PHONY: equiv-fault equiv
