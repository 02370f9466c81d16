# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)
include tools/tools.mk

# PLATFORM
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# RVT comes first and gives the flops and clock buffers; SLVT is allowed but counted.
FLOW_VT ?= RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(FLOW_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS = $(foreach vt,$(FLOW_VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops are swapped in later by script.
# The kit's only full adder (FAx1) has a weak carry output, and ripples of it came out 170 ps
# slower after placement than synthesis had estimated, so adders are built from gates.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* FAx1*

# Once the scan flops are in, the layout may size them: with every one held at x1, output port
# registers driving their chain wire took 110 ps from clock to output.
LAYOUT_DONT_USE = $(filter-out SDF*,$(DONT_USE))

# LEVELS
LEVELS = csx_part csx_top
REGIONS ?= 0
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
FILES_csx_part ?= $(eval FILES_csx_part := $(call design_files,csx_part))$(FILES_csx_part)
FILES_csx_top ?= $(eval FILES_csx_top := $(call design_files,csx_top))$(FILES_csx_top)

MACRO_LIBS_csx_part = $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS_csx_part = $(LEF_DIR)/fakeram_256x128.lef
BLACKBOXES_csx_part =
DENSITY_csx_part = 0.62

# The top is placed against the placed partition's abstract and its slow-corner view.
MACRO_LIBS_csx_top = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib
MACRO_LEFS_csx_top = $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_64x28.lef build/csx_part/csx_part.lef
VIEW_LIBS_csx_top = build/csx_part/csx_part_SS.lib
BLACKBOXES_csx_top = csx_part
DENSITY_csx_top = 0.55
FAST_VIEW_LIBS_csx_top = build/csx_part/csx_part_FF.lib

# Drawn cells for the GDS merge; the SRAMs have no drawn view and stay empty cells.
CELL_GDS = $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
MACRO_GDS_csx_part =
MACRO_GDS_csx_top = build/csx_part/final.gds

# Threads by stage: the routers take eight, the rest four.
PNR_THREADS_cts_func = 4
PNR_THREADS_cts = 4
PNR_THREADS_groute = 8
PNR_THREADS_route = 8
PNR_THREADS_eco = 8
PNR_THREADS_final = 4

# CONTENT STAMPS
# A stage reruns only when the sum of its inputs and settings changes: the .sum file is
# rewritten only then, and the stage's outputs depend on it.
FORCE:
define content_sum
	@mkdir -p $(dir $(1))
	@{ cat $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Scripts that a stage's script sources, beside the common ones.
STAGE_SOURCES_cts = flow/lib/trunk.tcl flow/lib/trunk_match.tcl flow/lib/ports.tcl flow/lib/block_clock.tcl
STAGE_SOURCES_eco = flow/lib/ports.tcl

# One layout stage: LEVEL, STAGE, PREVIOUS STAGE, SCRIPT, MODE.
define stage_rule
build/$(1)/$(2).sum: build/$(1)/$(3).odb FORCE
	$$(call content_sum,$$@,build/$(1)/$(3).sum flow/lib/setup.tcl flow/lib/hooks.tcl $$(PNR_HOOKS) flow/lib/$(4).tcl $$(STAGE_SOURCES_$(4)) flow/$(1)/settings.tcl constraints/$(1)_$(5).sdc,$$(LAYOUT_DONT_USE) $$(PNR_THREADS_$(2)))

build/$(1)/$(2).odb: PNR_THREADS = $$(PNR_THREADS_$(2))
build/$(1)/$(2).odb: build/$(1)/$(2).sum
	$$(flow_env_$(1)) FLOW_SDC=constraints/$(1)_$(5).sdc \
	FLOW_LIBS="$$(call corner_libs,SS) $$(MACRO_LIBS_$(1)) $$(VIEW_LIBS_$(1))" \
	FLOW_FAST_LIBS="$$(call corner_libs,FF) $$(MACRO_LIBS_$(1)) $$(FAST_VIEW_LIBS_$(1))" \
	$$(PNR) flow/lib/$(4).tcl > build/$(1)/$(2).log 2>&1
endef

define level_rules
# SYNTHESIS
build/$(1)/synth.sum: FORCE
	$$(call content_sum,$$@,$$(FILES_$(1)) constraints/$(1)_func.sdc tools/synth.tcl tools/tools.mk flow/flow.mk,$$(FILES_$(1)) $$(FLOW_VT) $$(DONT_USE) $$(BLACKBOXES_$(1)))

build/$(1)/synth.v: build/$(1)/synth.sum
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_FILES="$$(FILES_$(1))" SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_LIBS="$$(call corner_libs,SS) $$(MACRO_LIBS_$(1))" SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	$$(SYNTH) > build/$(1)/synth.log 2>&1

synth-$(1): build/$(1)/synth.v

# LAYOUT STAGES
flow_env_$(1) = FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_SDC=constraints/$(1)_func.sdc FLOW_DENSITY=$$(DENSITY_$(1)) \
	FLOW_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" FLOW_DONT_USE="$$(LAYOUT_DONT_USE)" FLOW_REGIONS=$$(REGIONS)

build/$(1)/floorplan.sum: build/$(1)/synth.v $$(filter build/%,$$(MACRO_LEFS_$(1)) $$(VIEW_LIBS_$(1))) FORCE
	$$(call content_sum,$$@,build/$(1)/synth.v flow/lib/setup.tcl flow/lib/hooks.tcl $$(PNR_HOOKS) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl $$(wildcard flow/$(1)/*.tcl) constraints/$(1)_func.sdc $$(filter build/%,$$(MACRO_LEFS_$(1)) $$(VIEW_LIBS_$(1))),$$(FLOW_VT) $$(REGIONS))

build/$(1)/floorplan.odb: build/$(1)/floorplan.sum
	$$(flow_env_$(1)) FLOW_LIBS="$$(call corner_libs,SS) $$(MACRO_LIBS_$(1)) $$(VIEW_LIBS_$(1))" \
	$$(PNR) flow/lib/floorplan.tcl > build/$(1)/floorplan.log 2>&1

floorplan-$(1): build/$(1)/floorplan.odb

build/$(1)/place.sum: build/$(1)/floorplan.odb FORCE
	$$(call content_sum,$$@,build/$(1)/floorplan.sum flow/lib/setup.tcl flow/lib/hooks.tcl $$(PNR_HOOKS) flow/lib/place.tcl flow/lib/stitch.tcl,$$(DENSITY_$(1)) $$(LAYOUT_DONT_USE))

build/$(1)/place.odb: build/$(1)/place.sum
	$$(flow_env_$(1)) FLOW_LIBS="$$(call corner_libs,SS) $$(MACRO_LIBS_$(1)) $$(VIEW_LIBS_$(1))" \
	$$(PNR) flow/lib/place.tcl > build/$(1)/place.log 2>&1

# Memory BIST mode is timed on the same placement in a session of its own.
build/$(1)/place_bist.rpt: build/$(1)/place.odb constraints/$(1)_bist.sdc
	$$(flow_env_$(1)) FLOW_SDC=constraints/$(1)_bist.sdc FLOW_STAGE=place FLOW_MODE=bist \
	FLOW_LIBS="$$(call corner_libs,SS) $$(MACRO_LIBS_$(1)) $$(VIEW_LIBS_$(1))" \
	$$(PNR) flow/lib/mode_report.tcl > build/$(1)/place_bist.log 2>&1

place-$(1): build/$(1)/place.odb build/$(1)/place_bist.rpt

# PICTURE
runs/$(1)_place.png: build/$(1)/place.odb flow/lib/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" \
	FLOW_DEF=build/$(1)/place.def FLOW_PICTURE=$$@ $$(OPENROAD) -no_splash -exit flow/lib/picture.tcl \
	> build/$(1)/picture.log 2>&1

runs/$(1)_final.png: build/$(1)/final.odb flow/lib/picture.tcl
	@mkdir -p runs
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS_$(1))" \
	FLOW_DEF=build/$(1)/final.def FLOW_PICTURE=$$@ $$(OPENROAD) -no_splash -exit flow/lib/picture.tcl \
	> build/$(1)/picture_final.log 2>&1

picture-$(1): runs/$(1)_place.png runs/$(1)_final.png

# CLOCK TREE, ROUTING, ECO AND FINAL
# From the tree on, each stage loads the fast corner beside the slow one. The shift-hold stage
# reads the shift constraints, where scan_en is free. The ECO stage repairs the routed database.
$$(eval $$(call stage_rule,$(1),cts_func,place,cts,func))
$$(eval $$(call stage_rule,$(1),cts,cts_func,scan_hold,shift))
$$(eval $$(call stage_rule,$(1),groute,cts,groute,func))
$$(eval $$(call stage_rule,$(1),route,groute,droute,func))
$$(eval $$(call stage_rule,$(1),eco,route,eco,func))
$$(eval $$(call stage_rule,$(1),final,eco,final,func))

build/$(1)/final.gds: build/$(1)/final.odb flow/lib/gds.py
	python3 flow/lib/gds.py --def build/$(1)/final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(abspath $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CELL_LEFS) $$(MACRO_LEFS_$(1))) \
	  --gds $$(CELL_GDS) $$(MACRO_GDS_$(1)) --out $$@ > build/$(1)/gds.log 2>&1

cts-$(1): build/$(1)/cts.odb
groute-$(1): build/$(1)/groute.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.gds

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) final-$(1) picture-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# The abstract and one timing view per corner, each corner in a session of its own, with the mean
# clock arrival at the partition's registers.
build/csx_part/views.sum: build/csx_part/final.odb FORCE
	$(call content_sum,$@,build/csx_part/final.sum flow/lib/views.tcl,$(FLOW_VT))

VIEW_CORNERS = SS TT FF
build/csx_part/csx_part.lef $(foreach corner,$(VIEW_CORNERS),build/csx_part/csx_part_$(corner).lib build/csx_part/csx_part_$(corner).clock) &: build/csx_part/views.sum
	$(foreach corner,$(VIEW_CORNERS),$(flow_env_csx_part) FLOW_CORNER=$(corner) FLOW_VIEW_STAGE=final \
	FLOW_LIBS="$(call corner_libs,$(corner)) $(MACRO_LIBS_csx_part)" \
	$(PNR) flow/lib/views.tcl > build/csx_part/views_$(corner).log 2>&1 &&) true

views-csx_part: build/csx_part/csx_part_SS.lib

# BUMPS
# The top's supply feed points for sign-off, one set under each bump, taken from the final DEF's M9
# straps. The file is committed, so this runs again only when the grid or outline changes.
bumps: build/csx_top/final.odb
	python3 flow/csx_top/bumps.py build/csx_top/final.def --out signoff/csx_top.bumps.toml

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))

.PHONY: FORCE synth floorplan place pictures views-csx_part bumps

.DEFAULT_GOAL := $(flow_default_goal)
