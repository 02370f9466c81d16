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

# KEPT CERTIFICATE
# The top's search for a relation between the registers is a race between threads: on one netlist
# it found none in 4 of 6 runs side by side (exit 2 after about 11 minutes, as in one CI run) and
# proved it in about 50 s in the others. A certificate kept from a passing search is therefore
# committed, and the check replays it against this netlist with no search ('--check'): the Lean
# checker then accepts it or refuses it (exit 2), in about 6 s, the same every time. Where it
# refuses, as on a netlist that the certificate was not made from, a search runs as before. Both
# record their verdict, under equiv-LEVEL/certificate and equiv-LEVEL/search.
# 'make equiv-cert-LEVEL' makes the file; LEVEL.cert.sha256 names the netlist copy it was made from.
EQUIV_CERT_csx_top = tools/equiv/csx_top.cert.tar.xz

# One run in FOLDER that replays CERT, recorded as NAME; on a refusal, a search as equiv_run.
define equiv_run_cert
	rm -rf $(1)/in/cert && mkdir -p $(1)/in/cert && tar -xJf $(4) -C $(1)/in/cert
	cd $(1) && { $(EQCHECK) --config job.yaml --check $(1)/in/cert > eqcheck.out 2>&1; echo $$? > status; }
	grep Verdict $(1)/eqcheck.out || true
	python3 tools/equiv/summary.py $(1) --name $(2)/certificate --netlist $(3) --expect 0 --record $(EQUIV_RECORD) || \
	  { echo "$(2): the kept certificate was refused; a search follows"; \
	    cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }; cd $(CURDIR); \
	    grep Verdict $(1)/eqcheck.out || true; \
	    python3 tools/equiv/summary.py $(1) --name $(2)/search --netlist $(3) --expect 0 --record $(EQUIV_RECORD); }
endef

define equiv_level
equiv-$(1):
	$$(call equiv_prepare,$(1),$$(EQUIV_ROOT)/$(1))
	python3 tools/equiv/netlist_copy.py --top $(1) --drop-port scan_out \
	  $$(EQUIV_ROOT)/$(1)/source.v $$(EQUIV_ROOT)/$(1)/in/net.v
	$(if $(EQUIV_CERT_$(1)),$$(call equiv_run_cert,$$(EQUIV_ROOT)/$(1),equiv-$(1),$(call equiv_source,$(1)),$(EQUIV_CERT_$(1))),\
	  $$(call equiv_run,$$(EQUIV_ROOT)/$(1),equiv-$(1),$(call equiv_source,$(1)),0))

# The certificate's generator: a search that keeps its certificate, packed without dates or owners.
# Only a pass (exit 0) writes the file. The search is a race, so up to three are made, one after
# another.
equiv-cert-$(1):
	$$(call equiv_prepare,$(1),$$(EQUIV_ROOT)/$(1)_cert)
	python3 tools/equiv/netlist_copy.py --top $(1) --drop-port scan_out \
	  $$(EQUIV_ROOT)/$(1)_cert/source.v $$(EQUIV_ROOT)/$(1)_cert/in/net.v
	cd $$(EQUIV_ROOT)/$(1)_cert && for run in 1 2 3; do rm -rf cert; \
	  $(EQCHECK) --config job.yaml --keep $$(EQUIV_ROOT)/$(1)_cert/cert > eqcheck_$$$$run.out 2>&1 && break; \
	  grep Verdict eqcheck_$$$$run.out; test $$$$run -lt 3 || exit 1; done
	grep -h Verdict $$(EQUIV_ROOT)/$(1)_cert/eqcheck_*.out | tail -n 1
	tar --sort=name --mtime=@0 --owner=0 --group=0 --numeric-owner -C $$(EQUIV_ROOT)/$(1)_cert/cert \
	  -cJf tools/equiv/$(1).cert.tar.xz .
	cd $$(EQUIV_ROOT)/$(1)_cert/in && sha256sum net.v ref.v > $(CURDIR)/tools/equiv/$(1).cert.sha256

.PHONY: equiv-$(1) equiv-cert-$(1)
endef
$(foreach level,csx_part csx_top,$(eval $(call equiv_level,$(level))))

# FAULT
# The partition netlist with one gate changed must be found unequal (exit 1); a pass or no answer fails.
equiv-fault:
	$(call equiv_prepare,csx_part,$(EQUIV_ROOT)/fault)
	python3 tools/equiv/netlist_copy.py --top csx_part --drop-port scan_out --fault \
	  $(EQUIV_ROOT)/fault/source.v $(EQUIV_ROOT)/fault/in/net.v
	$(call equiv_run,$(EQUIV_ROOT)/fault,equiv-fault,$(call equiv_source,csx_part),1)

# The top's kept certificate, replayed against the top's netlist with one gate changed, must be
# refused; no search follows, so this takes seconds.
equiv-cert-fault:
	$(call equiv_prepare,csx_top,$(EQUIV_ROOT)/cert_fault)
	python3 tools/equiv/netlist_copy.py --top csx_top --drop-port scan_out --fault \
	  $(EQUIV_ROOT)/cert_fault/source.v $(EQUIV_ROOT)/cert_fault/in/net.v
	mkdir -p $(EQUIV_ROOT)/cert_fault/in/cert && tar -xJf $(EQUIV_CERT_csx_top) -C $(EQUIV_ROOT)/cert_fault/in/cert
	cd $(EQUIV_ROOT)/cert_fault && { $(EQCHECK) --config job.yaml --check $(EQUIV_ROOT)/cert_fault/in/cert > eqcheck.out 2>&1; echo $$? > status; }
	grep Verdict $(EQUIV_ROOT)/cert_fault/eqcheck.out || true
	python3 tools/equiv/summary.py $(EQUIV_ROOT)/cert_fault --name equiv-cert-fault --netlist $(call equiv_source,csx_top) \
	  --expect 2 --record $(EQUIV_RECORD)

equiv: equiv-csx_part equiv-csx_top equiv-fault equiv-cert-fault

.PHONY: equiv-fault equiv-cert-fault equiv
