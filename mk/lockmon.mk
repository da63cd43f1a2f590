# release 1.1: the lock monitor as an ECO on the release 1.0 database
L = build/bluestem_pcc_lockmon
LOCKMON_JSON = eco/lockmon/design.json
LOCKMON_PATCHES = eco/lockmon/rtl.patch eco/lockmon/tb.patch

# patched copies of the released rtl and bench, whose files come from release 1.0's description even
# where a check's make reads the patched one
LOCKMON_BASE := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
$(L)/src.inputs: $(LOCKMON_PATCHES) $(LOCKMON_BASE) FORCE
	$(stamp)
$(L)/src/done: $(L)/src.inputs
	rm -rf $(L)/src && mkdir -p $(L)/src
	cp -r rtl tb $(L)/src/
	for patch in $(LOCKMON_PATCHES); do patch -s -p1 -d $(L)/src < $$patch || exit 1; done
	touch $@

.PHONY: lockmon-src
lockmon-src: $(L)/src/done

# the patched copies, which the later stamps read by content
LOCKMON_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOCKMON_JSON)"))["files"]))')
$(LOCKMON_RTL): $(L)/src/done ;

# the patched rtl synthesized by the frozen script, the reference that the ECO database must equal
$(L)/1_synth.inputs: flow/synth.tcl flow/config.tcl $(LOCKMON_JSON) $(LOCKMON_RTL) FORCE
	$(stamp)
$(L)/1_synth.v: $(L)/1_synth.inputs
	BUILD_DIR=$(L) DESIGN_JSON=$(LOCKMON_JSON) $(YOSYS) -c flow/synth.tcl > $(L)/1_synth.log 2>&1 \
		|| (tail -20 $(L)/1_synth.log; exit 1)

.PHONY: lockmon-synth
lockmon-synth: $(L)/1_synth.v

# the ECO's own synthesis of the new logic, and its cells as a list for the ECO stage
$(L)/patch_cells.inputs: flow/lockmon/synth_patch.tcl flow/config.tcl eco/lockmon/lockmon_patch.sv \
		$(L)/src/rtl/pcc_lock_monitor.sv FORCE
	$(stamp)
$(L)/patch_cells.v: $(L)/patch_cells.inputs
	BUILD_DIR=$(L) MONITOR_RTL=$(L)/src/rtl/pcc_lock_monitor.sv $(YOSYS) -c flow/lockmon/synth_patch.tcl \
		> $(L)/patch_cells.log 2>&1 || (tail -20 $(L)/patch_cells.log; exit 1)
$(L)/patch_cells.tcl: flow/lockmon/patch_to_tcl.py $(L)/patch_cells.v
	python3 flow/lockmon/patch_to_tcl.py $(L)/patch_cells.v $@

# the patch in release 1.0's final database: new cells placed, clocked, tied and stitched
LOCKMON_START = $(B)
$(L)/9_eco_patch.inputs: flow/lockmon/eco_patch.tcl flow/lockmon/libraries.tcl $(CONFIG) $(L)/patch_cells.tcl \
		$(LOCKMON_START)/9_final.odb $(LOCKMON_START)/scan_chains.txt FORCE
	$(stamp)
$(L)/9_eco_patch.odb: $(L)/9_eco_patch.inputs
	BUILD_DIR=$(L) START_DIR=$(LOCKMON_START) PATCH_CELLS=$(L)/patch_cells.tcl $(OPENROAD) flow/lockmon/eco_patch.tcl \
		> $(L)/9_eco_patch.log 2>&1 || (tail -20 $(L)/9_eco_patch.log; exit 1)

.PHONY: lockmon-patch
lockmon-patch: $(L)/9_eco_patch.odb

# repair, then routing of the changed nets only, fill and antennas
$(L)/9_eco.inputs: flow/lockmon/eco_route.tcl flow/lockmon/libraries.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(L)/9_eco_patch.odb FORCE
	$(stamp)
$(L)/9_eco.odb: $(L)/9_eco.inputs
	BUILD_DIR=$(L) $(OPENROAD) flow/lockmon/eco_route.tcl > $(L)/9_eco.log 2>&1 \
		|| (tail -20 $(L)/9_eco.log; exit 1)

.PHONY: lockmon-eco
lockmon-eco: $(L)/9_eco.odb

# final database, DEF and netlist
$(L)/9_final.inputs: flow/lockmon/final.tcl $(CONFIG) $(L)/9_eco.odb FORCE
	$(stamp)
$(L)/9_final.odb: $(L)/9_final.inputs
	BUILD_DIR=$(L) $(OPENROAD) flow/lockmon/final.tcl > $(L)/9_final.log 2>&1 || (tail -20 $(L)/9_final.log; exit 1)

# parasitics, one file a corner
$(L)/9_final.slow.spef $(L)/9_final.fast.spef &: flow/extract.tcl $(CONFIG) $(L)/9_final.odb
	DATABASE=$(L)/9_final.odb SPEF=$(L)/9_final $(OPENROAD) flow/extract.tcl > $(L)/9_final.extract.log 2>&1 \
		|| (tail -20 $(L)/9_final.extract.log; exit 1)

# timing on sign-off's standard-cell views, a session for each mode and corner
LOCKMON_TIMING = flow/routed_timing.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) $(L)/9_final.odb
$(L)/9_final.%.timing: $(LOCKMON_TIMING) $(L)/9_final.slow.spef $(L)/9_final.fast.spef
	DATABASE=$(L)/9_final.odb MODE=$(final_mode) CORNER=$(final_corner) SPEF=$(L)/9_final.$(final_corner).spef \
		REPORT=$(L)/9_final.$* LABEL=lockmon $(OPENROAD) flow/routed_timing.tcl > $(L)/9_final.$*.timing.log 2>&1 \
		|| (tail -20 $(L)/9_final.$*.timing.log; exit 1)
$(L)/9_final.timing: $(L)/9_final.func.slow.timing $(L)/9_final.func.fast.timing $(L)/9_final.shift.slow.timing \
		$(L)/9_final.shift.fast.timing
	cat $^ > $@

$(L)/9_final.gds: flow/stream.py $(L)/9_final.odb
	BUILD_DIR=$(L) klayout -b -r flow/stream.py > $(L)/9_final.stream.log 2>&1 || (tail -20 $(L)/9_final.stream.log; exit 1)

# hand-off views of release 1.1
LV = $(L)/views
LOCKMON_VIEW_RUN = BUILD_DIR=$(L) $(OPENROAD) flow/views.tcl
$(LV)/bluestem_pcc.lef: flow/views.tcl $(L)/9_final.odb
	VIEW=lef $(LOCKMON_VIEW_RUN) > $(L)/views.lef.log 2>&1 || (tail -20 $(L)/views.lef.log; exit 1)
$(LV)/bluestem_pcc.spef: flow/views.tcl $(L)/9_final.odb
	VIEW=spef $(LOCKMON_VIEW_RUN) > $(L)/views.spef.log 2>&1 || (tail -20 $(L)/views.spef.log; exit 1)
$(LV)/bluestem_pcc_%.lib: flow/views.tcl $(LV)/bluestem_pcc.spef $(L)/9_final.slow.spef $(L)/9_final.fast.spef $(CONSTRAINTS)
	VIEW=liberty CORNER=$* $(LOCKMON_VIEW_RUN) > $(L)/views.$*.log 2>&1 || (tail -20 $(L)/views.$*.log; exit 1)
$(LV)/bluestem_pcc_%.sdc: flow/views.tcl $(L)/9_final.odb $(CONSTRAINTS)
	VIEW=sdc MODE=$* $(LOCKMON_VIEW_RUN) > $(L)/views.sdc.$*.log 2>&1 || (tail -20 $(L)/views.sdc.$*.log; exit 1)
$(LV)/bluestem_pcc.v: $(L)/9_final.odb
	@mkdir -p $(LV)
	cp $(L)/9_final.v $@
$(LV)/bluestem_pcc.gds: $(L)/9_final.gds
	@mkdir -p $(LV)
	cp $< $@

$(L)/9_final.png: flow/picture.py $(L)/9_final.odb
	BUILD_DIR=$(L) START_DEF=$(LOCKMON_START)/9_final.def klayout -b -r flow/picture.py > $(L)/picture.log 2>&1 || (tail -20 $(L)/picture.log; exit 1)

.PHONY: lockmon lockmon-final lockmon-gds lockmon-views lockmon-picture
lockmon-final: $(L)/9_final.odb $(L)/9_final.timing
lockmon-gds: $(L)/9_final.gds $(L)/9_final.timing $(L)/1_synth.v
lockmon-views: $(LV)/bluestem_pcc.gds $(LV)/bluestem_pcc.lef $(LV)/bluestem_pcc.spef $(LV)/bluestem_pcc_slow.lib \
	$(LV)/bluestem_pcc_fast.lib $(LV)/bluestem_pcc_typ.lib $(LV)/bluestem_pcc.v $(LV)/bluestem_pcc_func.sdc \
	$(LV)/bluestem_pcc_shift.sdc
lockmon-picture: $(L)/9_final.png
lockmon: lockmon-gds lockmon-views

# the ECO adds no clock gate, and removes none
.PHONY: check-clock-gates check-clock-gates-bad
check-clock-gates: $(L)/9_final.odb
	python3 tests/clock_gates/clock_gates.py $(LOCKMON_START)/9_final.v $(L)/9_final.v

CLOCK_GATES_BAD_LOG ?= $(L)/check-clock-gates-bad.log
check-clock-gates-bad:
	@if python3 tests/clock_gates/clock_gates.py $(LOCKMON_START)/9_final.v tests/cases/clock_gates_added.v \
		> $(CLOCK_GATES_BAD_LOG) 2>&1; then echo "clock-gate check passed an added gate"; exit 1; fi
	@grep -q "clock gates: added lock_monitor_gate" $(CLOCK_GATES_BAD_LOG)
	@echo "clock-gate check rejects the added gate"
