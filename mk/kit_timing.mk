# setup and hold of a final database on the kit's own cell views, revision 0.1.4
.PHONY: kit-timing
KIT_TIMING_DIR = $(B)/kit_timing
KIT_TIMING_THREADS ?= 4
KIT_TIMING_RUNS = func.slow func.fast shift.slow shift.fast
kit_timing_mode = $(word 1,$(subst ., ,$*))
kit_timing_corner = $(word 2,$(subst ., ,$*))

# The database is no prerequisite, so that a report never starts the flow on a build folder that
# holds only the final files. The script fails when one is missing.
$(KIT_TIMING_DIR)/%.timing: tools/kit_timing.tcl flow/config.tcl flow/constraints.tcl constraints/func.sdc \
		constraints/shift.sdc FORCE
	@mkdir -p $(KIT_TIMING_DIR)
	DATABASE=$(B)/9_final.odb MODE=$(kit_timing_mode) CORNER=$(kit_timing_corner) \
		SPEF=$(B)/9_final.$(kit_timing_corner).spef REPORT=$(KIT_TIMING_DIR)/$* THREADS=$(KIT_TIMING_THREADS) \
		openroad -no_splash -threads $(KIT_TIMING_THREADS) -exit tools/kit_timing.tcl \
		> $(KIT_TIMING_DIR)/$*.log 2>&1 || (tail -20 $(KIT_TIMING_DIR)/$*.log; exit 1)

kit-timing: $(addprefix $(KIT_TIMING_DIR)/,$(addsuffix .timing,$(KIT_TIMING_RUNS)))
	@cat $^ | tee $(KIT_TIMING_DIR)/summary
