# release 1.3: four port faults of release 1.2 repaired, as an ECO on release 1.2's database
V13 = build/bluestem_pcc_v1_3
V13_JSON = eco/v1_3/design.json
V13_PATCHES = eco/v1_3/rtl.patch eco/v1_3/model.patch eco/v1_3/tb.patch

# release 1.2's patched copy, then this release's patches on it
$(V13)/src.inputs: $(V12)/src/done $(V13_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(V12)/src.inputs $(V13_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(V13)/src/done: $(V13)/src.inputs
	rm -rf $(V13)/src && mkdir -p $(V13)/src
	cp -r $(V12)/src/rtl $(V12)/src/tb $(V13)/src/
	for patch in $(V13_PATCHES); do patch -s -p1 -d $(V13)/src < $$patch || exit 1; done
	touch $@

.PHONY: v1_3-src
v1_3-src: $(V13)/src/done

V13_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(V13_JSON)"))["files"]))')
$(V13_RTL): $(V13)/src/done ;

# the patched rtl synthesized by the frozen script, the reference that the ECO database must equal
$(V13)/1_synth.inputs: flow/synth.tcl flow/config.tcl $(V13_JSON) $(V13_RTL) FORCE
	$(stamp)
$(V13)/1_synth.v: $(V13)/1_synth.inputs
	BUILD_DIR=$(V13) DESIGN_JSON=$(V13_JSON) $(YOSYS) -c flow/synth.tcl > $(V13)/1_synth.log 2>&1 \
		|| (tail -20 $(V13)/1_synth.log; exit 1)

# the same rtl mapped without fine clock gates, and the new cones of the changed registers taken from it
$(V13)/patch_full.inputs: flow/v1_3/synth_patch.tcl flow/config.tcl $(V13_JSON) $(V13_RTL) FORCE
	$(stamp)
$(V13)/patch_full.v: $(V13)/patch_full.inputs
	BUILD_DIR=$(V13) DESIGN_JSON=$(V13_JSON) $(YOSYS) -c flow/v1_3/synth_patch.tcl > $(V13)/patch_full.log 2>&1 \
		|| (tail -20 $(V13)/patch_full.log; exit 1)
$(V13)/patch_cells.tcl: flow/v1_3/patch_cones.py flow/v1_3/changed_registers.txt $(V13)/patch_full.v
	python3 flow/v1_3/patch_cones.py $(V13)/patch_full.v flow/v1_3/changed_registers.txt $@

# the changed cones in release 1.2's final database: old cells out, new cells placed, clocked, tied and
# stitched
V13_START = $(V12)
$(V13)/9_eco_patch.inputs: flow/v1_3/eco_patch.tcl $(CONFIG) $(V13)/patch_cells.tcl $(V13_START)/9_final.odb \
		$(V13_START)/scan_chains.txt FORCE
	$(stamp)
$(V13)/9_eco_patch.odb: $(V13)/9_eco_patch.inputs
	BUILD_DIR=$(V13) START_DIR=$(V13_START) PATCH_CELLS=$(V13)/patch_cells.tcl $(OPENROAD) flow/v1_3/eco_patch.tcl \
		> $(V13)/9_eco_patch.log 2>&1 || (tail -20 $(V13)/9_eco_patch.log; exit 1)

# The patch routed, then repair on the kit's views against its own extraction, with release 1.2's scripts
# as they stand, and the repaired nets routed.
$(V13)/9_eco_route.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V13)/9_eco_patch.odb FORCE
	$(stamp)
$(V13)/9_eco_route.odb: $(V13)/9_eco_route.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco_patch OUTPUT=$(V13)/9_eco_route ROUTED_STATE=$(V13)/9_eco_patch.start \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V13)/9_eco_route.log 2>&1 || (tail -20 $(V13)/9_eco_route.log; exit 1)
$(V13)/9_eco_route.slow.spef $(V13)/9_eco_route.fast.spef &: flow/extract.tcl $(CONFIG) $(V13)/9_eco_route.odb
	DATABASE=$(V13)/9_eco_route.odb SPEF=$(V13)/9_eco_route $(OPENROAD) flow/extract.tcl > $(V13)/9_eco_route.extract.log 2>&1 \
		|| (tail -20 $(V13)/9_eco_route.extract.log; exit 1)

$(V13)/9_eco_size.inputs: flow/v1_2/size.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V13)/9_eco_route.odb $(V13)/9_eco_route.slow.spef $(V13)/9_eco_route.fast.spef FORCE
	$(stamp)
$(V13)/9_eco_size.odb: $(V13)/9_eco_size.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco_route EXTRACTION=$(V13)/9_eco_route OUTPUT=$(V13)/9_eco_size \
		RELEASED_STATE=$(V13)/9_eco_patch.start $(OPENROAD) flow/v1_2/size.tcl > $(V13)/9_eco_size.log 2>&1 \
		|| (tail -20 $(V13)/9_eco_size.log; exit 1)

$(V13)/9_eco_repair.inputs: flow/v1_2/repair.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V13)/9_eco_size.odb FORCE
	$(stamp)
$(V13)/9_eco_repair.odb: $(V13)/9_eco_repair.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco_size EXTRACTION=$(V13)/9_eco_route OUTPUT=$(V13)/9_eco_repair \
		RELEASED_STATE=$(V13)/9_eco_patch.start $(OPENROAD) flow/v1_2/repair.tcl > $(V13)/9_eco_repair.log 2>&1 \
		|| (tail -20 $(V13)/9_eco_repair.log; exit 1)

$(V13)/9_eco.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V13)/9_eco_repair.odb FORCE
	$(stamp)
$(V13)/9_eco.odb: $(V13)/9_eco.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco_repair OUTPUT=$(V13)/9_eco ROUTED_STATE=$(V13)/9_eco_route.state \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V13)/9_eco.log 2>&1 || (tail -20 $(V13)/9_eco.log; exit 1)

# A second round on the first round's routing and its extraction. After one round the fetch guard's
# subtraction, whose new cells stretch between the reader and the pointer synchronizer, missed setup by
# 0.137 ns on the kit's views.
$(V13)/9_eco.slow.spef $(V13)/9_eco.fast.spef &: flow/extract.tcl $(CONFIG) $(V13)/9_eco.odb
	DATABASE=$(V13)/9_eco.odb SPEF=$(V13)/9_eco $(OPENROAD) flow/extract.tcl > $(V13)/9_eco.extract.log 2>&1 \
		|| (tail -20 $(V13)/9_eco.extract.log; exit 1)

$(V13)/9_eco2_size.inputs: flow/v1_2/size.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V13)/9_eco.odb $(V13)/9_eco.slow.spef $(V13)/9_eco.fast.spef FORCE
	$(stamp)
$(V13)/9_eco2_size.odb: $(V13)/9_eco2_size.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco EXTRACTION=$(V13)/9_eco OUTPUT=$(V13)/9_eco2_size \
		RELEASED_STATE=$(V13)/9_eco_patch.start $(OPENROAD) flow/v1_2/size.tcl > $(V13)/9_eco2_size.log 2>&1 \
		|| (tail -20 $(V13)/9_eco2_size.log; exit 1)

$(V13)/9_eco2_repair.inputs: flow/v1_2/repair.tcl flow/v1_2/repair_common.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) \
		$(V13)/9_eco2_size.odb FORCE
	$(stamp)
$(V13)/9_eco2_repair.odb: $(V13)/9_eco2_repair.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco2_size EXTRACTION=$(V13)/9_eco OUTPUT=$(V13)/9_eco2_repair \
		RELEASED_STATE=$(V13)/9_eco_patch.start $(OPENROAD) flow/v1_2/repair.tcl > $(V13)/9_eco2_repair.log 2>&1 \
		|| (tail -20 $(V13)/9_eco2_repair.log; exit 1)

$(V13)/9_eco2.inputs: flow/v1_2/eco_route.tcl $(CONFIG) $(V13)/9_eco2_repair.odb FORCE
	$(stamp)
$(V13)/9_eco2.odb: $(V13)/9_eco2.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco2_repair OUTPUT=$(V13)/9_eco2 ROUTED_STATE=$(V13)/9_eco.state \
		$(OPENROAD) flow/v1_2/eco_route.tcl > $(V13)/9_eco2.log 2>&1 || (tail -20 $(V13)/9_eco2.log; exit 1)

.PHONY: v1_3-patch v1_3-eco
v1_3-patch: $(V13)/9_eco_patch.odb
v1_3-eco: $(V13)/9_eco2.odb

# final database, DEF and netlist
$(V13)/9_final.inputs: flow/v1_2/final.tcl $(CONFIG) $(V13)/9_eco2.odb FORCE
	$(stamp)
$(V13)/9_final.odb: $(V13)/9_final.inputs
	BUILD_DIR=$(V13) INPUT=$(V13)/9_eco2 RELEASED_STATE=$(V13)/9_eco_patch.start $(OPENROAD) flow/v1_2/final.tcl \
		> $(V13)/9_final.log 2>&1 || (tail -20 $(V13)/9_final.log; exit 1)

$(V13)/9_final.slow.spef $(V13)/9_final.fast.spef &: flow/extract.tcl $(CONFIG) $(V13)/9_final.odb
	DATABASE=$(V13)/9_final.odb SPEF=$(V13)/9_final $(OPENROAD) flow/extract.tcl > $(V13)/9_final.extract.log 2>&1 \
		|| (tail -20 $(V13)/9_final.extract.log; exit 1)

# timing on the flow copy's views (revision 0.1.3), a session for each mode and corner
V13_TIMING = flow/routed_timing.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) $(V13)/9_final.odb
$(V13)/9_final.%.timing: $(V13_TIMING) $(V13)/9_final.slow.spef $(V13)/9_final.fast.spef
	DATABASE=$(V13)/9_final.odb MODE=$(final_mode) CORNER=$(final_corner) SPEF=$(V13)/9_final.$(final_corner).spef \
		REPORT=$(V13)/9_final.$* LABEL=v1_3 $(OPENROAD) flow/routed_timing.tcl > $(V13)/9_final.$*.timing.log 2>&1 \
		|| (tail -20 $(V13)/9_final.$*.timing.log; exit 1)
$(V13)/9_final.timing: $(V13)/9_final.func.slow.timing $(V13)/9_final.func.fast.timing $(V13)/9_final.shift.slow.timing \
		$(V13)/9_final.shift.fast.timing
	cat $^ > $@

$(V13)/9_final.gds: flow/stream.py $(V13)/9_final.odb
	BUILD_DIR=$(V13) klayout -b -r flow/stream.py > $(V13)/9_final.stream.log 2>&1 || (tail -20 $(V13)/9_final.stream.log; exit 1)

# the installed kit's standard-cell views for sign-off, linked and never copied
V13_KIT_VIEWS = $(addprefix $(V13)/kit_views/sg13g2_stdcell_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m40C.lib)
$(V13)/kit_views/%.lib:
	@mkdir -p $(dir $@)
	test -f $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$*.lib
	ln -sfn $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$*.lib $@

.PHONY: v1_3-kit-views
v1_3-kit-views: $(V13_KIT_VIEWS)

# hand-off views of release 1.3
V13V = $(V13)/views
V13_VIEW_RUN = BUILD_DIR=$(V13) $(OPENROAD) flow/views.tcl
$(V13V)/bluestem_pcc.lef: flow/views.tcl $(V13)/9_final.odb
	VIEW=lef $(V13_VIEW_RUN) > $(V13)/views.lef.log 2>&1 || (tail -20 $(V13)/views.lef.log; exit 1)
$(V13V)/bluestem_pcc.spef: flow/views.tcl $(V13)/9_final.odb
	VIEW=spef $(V13_VIEW_RUN) > $(V13)/views.spef.log 2>&1 || (tail -20 $(V13)/views.spef.log; exit 1)
$(V13V)/bluestem_pcc_%.lib: flow/views.tcl $(V13V)/bluestem_pcc.spef $(V13)/9_final.slow.spef $(V13)/9_final.fast.spef $(CONSTRAINTS)
	VIEW=liberty CORNER=$* $(V13_VIEW_RUN) > $(V13)/views.$*.log 2>&1 || (tail -20 $(V13)/views.$*.log; exit 1)
$(V13V)/bluestem_pcc_%.sdc: flow/views.tcl $(V13)/9_final.odb $(CONSTRAINTS)
	VIEW=sdc MODE=$* $(V13_VIEW_RUN) > $(V13)/views.sdc.$*.log 2>&1 || (tail -20 $(V13)/views.sdc.$*.log; exit 1)
$(V13V)/bluestem_pcc.v: $(V13)/9_final.odb
	@mkdir -p $(V13V)
	cp $(V13)/9_final.v $@
$(V13V)/bluestem_pcc.gds: $(V13)/9_final.gds
	@mkdir -p $(V13V)
	cp $< $@

$(V13)/9_final.png: flow/picture.py $(V13)/9_final.odb
	BUILD_DIR=$(V13) START_DEF=$(V13_START)/9_final.def klayout -b -r flow/picture.py > $(V13)/picture.log 2>&1 \
		|| (tail -20 $(V13)/picture.log; exit 1)

.PHONY: v1_3 v1_3-final v1_3-gds v1_3-views v1_3-picture
v1_3-final: $(V13)/9_final.odb $(V13)/9_final.timing
v1_3-gds: $(V13)/9_final.gds $(V13)/9_final.timing $(V13)/1_synth.v $(V13_KIT_VIEWS)
v1_3-views: $(V13V)/bluestem_pcc.gds $(V13V)/bluestem_pcc.lef $(V13V)/bluestem_pcc.spef $(V13V)/bluestem_pcc_slow.lib \
	$(V13V)/bluestem_pcc_fast.lib $(V13V)/bluestem_pcc_typ.lib $(V13V)/bluestem_pcc.v $(V13V)/bluestem_pcc_func.sdc \
	$(V13V)/bluestem_pcc_shift.sdc
v1_3-picture: $(V13)/9_final.png
v1_3: v1_3-gds v1_3-views

# release 1.2's chain listing, written by its patch stage
$(V12)/scan_chains.txt: $(V12)/9_eco_patch.odb ;
