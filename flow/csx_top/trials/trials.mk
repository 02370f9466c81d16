# GLOBAL-ROUTE TRIALS
# groute-trial-NAME routes the top's clock-tree database once more with the stage's adjustments and
# flow/csx_top/trials/NAME.tcl (NAME = base: none), into build/csx_top/trials/NAME, and summarises
# where the edges over capacity lie. No stage reads the result. This file is kept apart from
# flow/flow.mk, whose content the synthesis stamps include.
groute_trial_script = $(if $(filter base,$(1)),,flow/csx_top/trials/$(1).tcl)
groute-trial-%: build/csx_top/cts.odb flow/lib/groute_trial.tcl flow/csx_top/congestion.py
	@mkdir -p build/csx_top/trials/$*
	$(flow_env_csx_top) FLOW_LIBS="$(call corner_libs,SS) $(MACRO_LIBS_csx_top) $(VIEW_LIBS_csx_top)" \
	FLOW_FAST_LIBS="$(call corner_libs,FF) $(MACRO_LIBS_csx_top) $(FAST_VIEW_LIBS_csx_top)" \
	GROUTE_TRIAL="$(call groute_trial_script,$*)" GROUTE_TRIAL_OUT=build/csx_top/trials/$* \
	$(PNR) flow/lib/groute_trial.tcl > build/csx_top/trials/$*/log 2>&1
	python3 flow/csx_top/congestion.py build/csx_top/trials/$* --def build/csx_top/cts.def | tee build/csx_top/trials/$*/summary.txt
