# release 1.2: sign-off on the kit's current cell views and the lock monitor's new averaging, as an ECO
# on release 1.1's database
V12 = build/bluestem_pcc_v1_2
V12_JSON = eco/v1_2/design.json
V12_PATCHES = eco/v1_2/rtl.patch eco/v1_2/lockmon_patch.patch eco/v1_2/model.patch eco/v1_2/tb.patch

# release 1.1's patched copy, then this release's patches on it
V12_BASE := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
$(V12)/src.inputs: $(LOCKMON_PATCHES) eco/lockmon/lockmon_patch.sv $(V12_PATCHES) $(V12_BASE) FORCE
	$(stamp)
$(V12)/src/done: $(V12)/src.inputs
	rm -rf $(V12)/src && mkdir -p $(V12)/src/eco/lockmon
	cp -r rtl tb $(V12)/src/
	cp eco/lockmon/lockmon_patch.sv $(V12)/src/eco/lockmon/
	for patch in $(LOCKMON_PATCHES) $(V12_PATCHES); do patch -s -p1 -d $(V12)/src < $$patch || exit 1; done
	touch $@

.PHONY: v1_2-src
v1_2-src: $(V12)/src/done

V12_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(V12_JSON)"))["files"]))')
$(V12_RTL) $(V12)/src/eco/lockmon/lockmon_patch.sv: $(V12)/src/done ;

# the patched rtl synthesized by the frozen script, the reference that the ECO database must equal
$(V12)/1_synth.inputs: flow/synth.tcl flow/config.tcl $(V12_JSON) $(V12_RTL) FORCE
	$(stamp)
$(V12)/1_synth.v: $(V12)/1_synth.inputs
	BUILD_DIR=$(V12) DESIGN_JSON=$(V12_JSON) $(YOSYS) -c flow/synth.tcl > $(V12)/1_synth.log 2>&1 \
		|| (tail -20 $(V12)/1_synth.log; exit 1)

# the ECO's own synthesis of the changed monitor, and its cells as a list
$(V12)/patch_cells.inputs: flow/v1_2/synth_patch.tcl flow/config.tcl $(V12)/src/eco/lockmon/lockmon_patch.sv \
		$(V12)/src/rtl/pcc_lock_monitor.sv FORCE
	$(stamp)
$(V12)/patch_cells.v: $(V12)/patch_cells.inputs
	BUILD_DIR=$(V12) MONITOR_RTL=$(V12)/src/rtl/pcc_lock_monitor.sv WRAPPER_RTL=$(V12)/src/eco/lockmon/lockmon_patch.sv \
		$(YOSYS) -c flow/v1_2/synth_patch.tcl > $(V12)/patch_cells.log 2>&1 || (tail -20 $(V12)/patch_cells.log; exit 1)
$(V12)/patch_cells.tcl: flow/lockmon/patch_to_tcl.py $(V12)/patch_cells.v
	python3 flow/lockmon/patch_to_tcl.py $(V12)/patch_cells.v $@

# the changed cones in release 1.1's final database: old cells out, new cells placed, clocked, tied and
# stitched
V12_START = $(L)
$(V12)/9_eco_patch.inputs: flow/v1_2/eco_patch.tcl $(CONFIG) $(V12)/patch_cells.tcl $(V12_START)/9_final.odb \
		$(V12_START)/scan_chains.txt FORCE
	$(stamp)
$(V12)/9_eco_patch.odb: $(V12)/9_eco_patch.inputs
	BUILD_DIR=$(V12) START_DIR=$(V12_START) PATCH_CELLS=$(V12)/patch_cells.tcl $(OPENROAD) flow/v1_2/eco_patch.tcl \
		> $(V12)/9_eco_patch.log 2>&1 || (tail -20 $(V12)/9_eco_patch.log; exit 1)
$(L)/scan_chains.txt: $(L)/9_eco_patch.odb ;

# the patch routed, its own extraction, repair on the kit's views against that extraction, and the
# repaired nets routed
$(V12)/9_eco_route.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V12)/9_eco_patch.odb FORCE
	$(stamp)
$(V12)/9_eco_route.odb: $(V12)/9_eco_route.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco_patch OUTPUT=$(V12)/9_eco_route ROUTED_STATE=$(V12)/9_eco_patch.start \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V12)/9_eco_route.log 2>&1 || (tail -20 $(V12)/9_eco_route.log; exit 1)
$(V12)/9_eco_route.slow.spef $(V12)/9_eco_route.fast.spef &: flow/extract.tcl $(CONFIG) $(V12)/9_eco_route.odb
	DATABASE=$(V12)/9_eco_route.odb SPEF=$(V12)/9_eco_route $(OPENROAD) flow/extract.tcl > $(V12)/9_eco_route.extract.log 2>&1 \
		|| (tail -20 $(V12)/9_eco_route.extract.log; exit 1)

$(V12)/9_eco_size.inputs: flow/v1_2/size.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V12)/9_eco_route.odb $(V12)/9_eco_route.slow.spef $(V12)/9_eco_route.fast.spef FORCE
	$(stamp)
$(V12)/9_eco_size.odb: $(V12)/9_eco_size.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco_route EXTRACTION=$(V12)/9_eco_route OUTPUT=$(V12)/9_eco_size \
		RELEASED_STATE=$(V12)/9_eco_patch.start $(OPENROAD) flow/v1_2/size.tcl > $(V12)/9_eco_size.log 2>&1 \
		|| (tail -20 $(V12)/9_eco_size.log; exit 1)

$(V12)/9_eco_repair.inputs: flow/v1_2/repair.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V12)/9_eco_size.odb FORCE
	$(stamp)
$(V12)/9_eco_repair.odb: $(V12)/9_eco_repair.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco_size EXTRACTION=$(V12)/9_eco_route OUTPUT=$(V12)/9_eco_repair \
		RELEASED_STATE=$(V12)/9_eco_patch.start $(OPENROAD) flow/v1_2/repair.tcl > $(V12)/9_eco_repair.log 2>&1 \
		|| (tail -20 $(V12)/9_eco_repair.log; exit 1)

$(V12)/9_eco.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V12)/9_eco_repair.odb FORCE
	$(stamp)
$(V12)/9_eco.odb: $(V12)/9_eco.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco_repair OUTPUT=$(V12)/9_eco ROUTED_STATE=$(V12)/9_eco_route.state \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V12)/9_eco.log 2>&1 || (tail -20 $(V12)/9_eco.log; exit 1)

# a second round on the first round's routing and its extraction
$(V12)/9_eco.slow.spef $(V12)/9_eco.fast.spef &: flow/extract.tcl $(CONFIG) $(V12)/9_eco.odb
	DATABASE=$(V12)/9_eco.odb SPEF=$(V12)/9_eco $(OPENROAD) flow/extract.tcl > $(V12)/9_eco.extract.log 2>&1 \
		|| (tail -20 $(V12)/9_eco.extract.log; exit 1)

$(V12)/9_eco2_size.inputs: flow/v1_2/size.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V12)/9_eco.odb $(V12)/9_eco.slow.spef $(V12)/9_eco.fast.spef FORCE
	$(stamp)
$(V12)/9_eco2_size.odb: $(V12)/9_eco2_size.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco EXTRACTION=$(V12)/9_eco OUTPUT=$(V12)/9_eco2_size \
		RELEASED_STATE=$(V12)/9_eco_patch.start $(OPENROAD) flow/v1_2/size.tcl > $(V12)/9_eco2_size.log 2>&1 \
		|| (tail -20 $(V12)/9_eco2_size.log; exit 1)

$(V12)/9_eco2_repair.inputs: flow/v1_2/repair.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V12)/9_eco2_size.odb FORCE
	$(stamp)
$(V12)/9_eco2_repair.odb: $(V12)/9_eco2_repair.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco2_size EXTRACTION=$(V12)/9_eco OUTPUT=$(V12)/9_eco2_repair \
		RELEASED_STATE=$(V12)/9_eco_patch.start $(OPENROAD) flow/v1_2/repair.tcl > $(V12)/9_eco2_repair.log 2>&1 \
		|| (tail -20 $(V12)/9_eco2_repair.log; exit 1)

$(V12)/9_eco2.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V12)/9_eco2_repair.odb FORCE
	$(stamp)
$(V12)/9_eco2.odb: $(V12)/9_eco2.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco2_repair OUTPUT=$(V12)/9_eco2 ROUTED_STATE=$(V12)/9_eco.state \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V12)/9_eco2.log 2>&1 || (tail -20 $(V12)/9_eco2.log; exit 1)

.PHONY: v1_2-patch v1_2-eco
v1_2-patch: $(V12)/9_eco_patch.odb
v1_2-eco: $(V12)/9_eco2.odb

# final database, DEF and netlist, as for release 1.1
$(V12)/9_final.inputs: flow/v1_2/final.tcl $(CONFIG) $(V12)/9_eco2.odb FORCE
	$(stamp)
$(V12)/9_final.odb: $(V12)/9_final.inputs
	BUILD_DIR=$(V12) INPUT=$(V12)/9_eco2 RELEASED_STATE=$(V12)/9_eco_patch.start $(OPENROAD) flow/v1_2/final.tcl > $(V12)/9_final.log 2>&1 \
		|| (tail -20 $(V12)/9_final.log; exit 1)

$(V12)/9_final.slow.spef $(V12)/9_final.fast.spef &: flow/extract.tcl $(CONFIG) $(V12)/9_final.odb
	DATABASE=$(V12)/9_final.odb SPEF=$(V12)/9_final $(OPENROAD) flow/extract.tcl > $(V12)/9_final.extract.log 2>&1 \
		|| (tail -20 $(V12)/9_final.extract.log; exit 1)

# timing on the flow copy's views (revision 0.1.3), a session for each mode and corner; the kit's own
# views are timed by make kit-timing and by sign-off
V12_TIMING = flow/routed_timing.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) $(V12)/9_final.odb
$(V12)/9_final.%.timing: $(V12_TIMING) $(V12)/9_final.slow.spef $(V12)/9_final.fast.spef
	DATABASE=$(V12)/9_final.odb MODE=$(final_mode) CORNER=$(final_corner) SPEF=$(V12)/9_final.$(final_corner).spef \
		REPORT=$(V12)/9_final.$* LABEL=v1_2 $(OPENROAD) flow/routed_timing.tcl > $(V12)/9_final.$*.timing.log 2>&1 \
		|| (tail -20 $(V12)/9_final.$*.timing.log; exit 1)
$(V12)/9_final.timing: $(V12)/9_final.func.slow.timing $(V12)/9_final.func.fast.timing $(V12)/9_final.shift.slow.timing \
		$(V12)/9_final.shift.fast.timing
	cat $^ > $@

$(V12)/9_final.gds: flow/stream.py $(V12)/9_final.odb
	BUILD_DIR=$(V12) klayout -b -r flow/stream.py > $(V12)/9_final.stream.log 2>&1 || (tail -20 $(V12)/9_final.stream.log; exit 1)

# the installed kit's standard-cell views for sign-off, linked and never copied
V12_KIT_VIEWS = $(addprefix $(V12)/kit_views/sg13g2_stdcell_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)
$(V12)/kit_views/%.lib:
	@mkdir -p $(dir $@)
	test -f $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$*.lib
	ln -sfn $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$*.lib $@

.PHONY: v1_2-kit-views
v1_2-kit-views: $(V12_KIT_VIEWS)

# hand-off views of release 1.2
VV = $(V12)/views
V12_VIEW_RUN = BUILD_DIR=$(V12) $(OPENROAD) flow/views.tcl
$(VV)/bluestem_pcc.lef: flow/views.tcl $(V12)/9_final.odb
	VIEW=lef $(V12_VIEW_RUN) > $(V12)/views.lef.log 2>&1 || (tail -20 $(V12)/views.lef.log; exit 1)
$(VV)/bluestem_pcc.spef: flow/views.tcl $(V12)/9_final.odb
	VIEW=spef $(V12_VIEW_RUN) > $(V12)/views.spef.log 2>&1 || (tail -20 $(V12)/views.spef.log; exit 1)
$(VV)/bluestem_pcc_%.lib: flow/views.tcl $(VV)/bluestem_pcc.spef $(V12)/9_final.slow.spef $(V12)/9_final.fast.spef $(CONSTRAINTS)
	VIEW=liberty CORNER=$* $(V12_VIEW_RUN) > $(V12)/views.$*.log 2>&1 || (tail -20 $(V12)/views.$*.log; exit 1)
$(VV)/bluestem_pcc_%.sdc: flow/views.tcl $(V12)/9_final.odb $(CONSTRAINTS)
	VIEW=sdc MODE=$* $(V12_VIEW_RUN) > $(V12)/views.sdc.$*.log 2>&1 || (tail -20 $(V12)/views.sdc.$*.log; exit 1)
$(VV)/bluestem_pcc.v: $(V12)/9_final.odb
	@mkdir -p $(VV)
	cp $(V12)/9_final.v $@
$(VV)/bluestem_pcc.gds: $(V12)/9_final.gds
	@mkdir -p $(VV)
	cp $< $@

$(V12)/9_final.png: flow/picture.py $(V12)/9_final.odb
	BUILD_DIR=$(V12) START_DEF=$(V12_START)/9_final.def klayout -b -r flow/picture.py > $(V12)/picture.log 2>&1 \
		|| (tail -20 $(V12)/picture.log; exit 1)

.PHONY: v1_2 v1_2-final v1_2-gds v1_2-views v1_2-picture
v1_2-final: $(V12)/9_final.odb $(V12)/9_final.timing
v1_2-gds: $(V12)/9_final.gds $(V12)/9_final.timing $(V12)/1_synth.v $(V12_KIT_VIEWS)
v1_2-views: $(VV)/bluestem_pcc.gds $(VV)/bluestem_pcc.lef $(VV)/bluestem_pcc.spef $(VV)/bluestem_pcc_slow.lib \
	$(VV)/bluestem_pcc_fast.lib $(VV)/bluestem_pcc_typ.lib $(VV)/bluestem_pcc.v $(VV)/bluestem_pcc_func.sdc \
	$(VV)/bluestem_pcc_shift.sdc
v1_2-picture: $(V12)/9_final.png
v1_2: v1_2-gds v1_2-views
