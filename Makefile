DESIGN_JSON ?= design.json
BUILD_DIR ?= build/bluestem_pcc
SIGNOFF_CI_CHECKS ?= lock,design,bench
V13_CI_CHECKS ?= lock,design,bench,mutants,coverage
export DESIGN_JSON BUILD_DIR

OPENROAD = openroad -no_splash -threads 8 -exit
YOSYS = yosys
B = $(BUILD_DIR)

RTL_FILES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["inc"]))')
CONFIG = flow/config.tcl flow/libraries.tcl
CONSTRAINTS = flow/constraints.tcl constraints/func.sdc constraints/shift.sdc constraints/scan_ports.tcl

.PHONY: all synth floorplan scan pdn place cts route eco final gds views signoff picture early ci check-floorplan check-floorplan-bad clean FORCE
all: place

# A stage reruns when the checksum of its inputs changes. The stamp is rewritten only then,
# so a touched but unchanged file starts nothing.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(B)/1_synth.inputs: flow/synth.tcl flow/config.tcl $(DESIGN_JSON) $(RTL_FILES) FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.inputs
	$(YOSYS) -c flow/synth.tcl > $(B)/1_synth.log 2>&1 || (tail -20 $(B)/1_synth.log; exit 1)

# floorplan, macros and pins
$(B)/2_floorplan.inputs: flow/floorplan.tcl $(CONFIG) $(B)/1_synth.v FORCE
	$(stamp)
$(B)/2_floorplan.odb: $(B)/2_floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl > $(B)/2_floorplan.log 2>&1 || (tail -20 $(B)/2_floorplan.log; exit 1)

# scan flop replacement
$(B)/3_scan.inputs: flow/scan.tcl $(CONFIG) $(B)/2_floorplan.odb FORCE
	$(stamp)
$(B)/3_scan.odb: $(B)/3_scan.inputs
	$(OPENROAD) flow/scan.tcl > $(B)/3_scan.log 2>&1 || (tail -20 $(B)/3_scan.log; exit 1)

# power grid
$(B)/4_pdn.inputs: flow/pdn.tcl $(CONFIG) $(B)/3_scan.odb FORCE
	$(stamp)
$(B)/4_pdn.odb: $(B)/4_pdn.inputs
	$(OPENROAD) flow/pdn.tcl > $(B)/4_pdn.log 2>&1 || (tail -20 $(B)/4_pdn.log; exit 1)

# global placement
$(B)/5_gpl.inputs: flow/global_place.tcl $(CONFIG) $(CONSTRAINTS) $(B)/4_pdn.odb FORCE
	$(stamp)
$(B)/5_gpl.odb: $(B)/5_gpl.inputs
	$(OPENROAD) flow/global_place.tcl > $(B)/5_gpl.log 2>&1 || (tail -20 $(B)/5_gpl.log; exit 1)

# shift mode constraints on the placed database
$(B)/5_gpl.shift.inputs: flow/check_constraints.tcl $(CONFIG) $(CONSTRAINTS) $(B)/5_gpl.odb FORCE
	$(stamp)
$(B)/5_gpl.shift.log: $(B)/5_gpl.shift.inputs
	MODE=shift DATABASE=$(B)/5_gpl.odb $(OPENROAD) flow/check_constraints.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

# scan stitching by location
$(B)/5_stitch.inputs: flow/scan_stitch.tcl $(CONFIG) constraints/scan_ports.tcl $(B)/5_gpl.odb FORCE
	$(stamp)
$(B)/5_stitch.odb: $(B)/5_stitch.inputs
	$(OPENROAD) flow/scan_stitch.tcl > $(B)/5_stitch.log 2>&1 || (tail -20 $(B)/5_stitch.log; exit 1)
# the chain listing is written by the stitching stage, so that a make from an empty folder finds its rule
$(B)/scan_chains.txt: $(B)/5_stitch.odb ;

# detailed placement
$(B)/6_dpl.inputs: flow/detail_place.tcl flow/reports.tcl flow/repair.tcl $(CONFIG) $(CONSTRAINTS) $(B)/5_stitch.odb FORCE
	$(stamp)
$(B)/6_dpl.odb: $(B)/6_dpl.inputs
	$(OPENROAD) flow/detail_place.tcl > $(B)/6_dpl.log 2>&1 || (tail -20 $(B)/6_dpl.log; exit 1)

# clock trees and timing repair
$(B)/7_cts.inputs: flow/clock_tree.tcl flow/clock_balance.tcl flow/reports.tcl flow/repair.tcl $(CONFIG) $(CONSTRAINTS) $(B)/6_dpl.odb FORCE
	$(stamp)
$(B)/7_cts.odb: $(B)/7_cts.inputs
	$(OPENROAD) flow/clock_tree.tcl > $(B)/7_cts.log 2>&1 || (tail -20 $(B)/7_cts.log; exit 1)

# global routing and antenna repair
$(B)/8_grt.inputs: flow/global_route.tcl flow/reports.tcl flow/repair.tcl $(CONFIG) $(CONSTRAINTS) $(B)/7_cts.odb FORCE
	$(stamp)
$(B)/8_grt.odb: $(B)/8_grt.inputs
	$(OPENROAD) flow/global_route.tcl > $(B)/8_grt.log 2>&1 || (tail -20 $(B)/8_grt.log; exit 1)

# fill and detailed routing
$(B)/9_route.inputs: flow/detail_route.tcl $(CONFIG) $(B)/8_grt.odb FORCE
	$(stamp)
$(B)/9_route.odb: $(B)/9_route.inputs
	$(OPENROAD) flow/detail_route.tcl > $(B)/9_route.log 2>&1 || (tail -20 $(B)/9_route.log; exit 1)

# parasitics of the routed database, extracted in a session that writes no database
$(B)/9_route.slow.spef $(B)/9_route.fast.spef &: flow/extract.tcl $(CONFIG) $(B)/9_route.odb
	DATABASE=$(B)/9_route.odb SPEF=$(B)/9_route $(OPENROAD) flow/extract.tcl > $(B)/9_route.extract.log 2>&1 || (tail -20 $(B)/9_route.extract.log; exit 1)

# closing eco against the extracted routing
$(B)/9_eco.inputs: flow/eco.tcl flow/clock_slew.tcl flow/weak_drivers.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) $(B)/9_route.odb $(B)/9_route.slow.spef $(B)/9_route.fast.spef FORCE
	$(stamp)
$(B)/9_eco.odb: $(B)/9_eco.inputs
	$(OPENROAD) flow/eco.tcl > $(B)/9_eco.log 2>&1 || (tail -20 $(B)/9_eco.log; exit 1)

# final database, DEF and netlist
$(B)/9_final.inputs: flow/final.tcl $(CONFIG) $(B)/9_eco.odb FORCE
	$(stamp)
$(B)/9_final.odb: $(B)/9_final.inputs
	$(OPENROAD) flow/final.tcl > $(B)/9_final.log 2>&1 || (tail -20 $(B)/9_final.log; exit 1)

# parasitics of the final database, one file a corner
$(B)/9_final.slow.spef $(B)/9_final.fast.spef &: flow/extract.tcl $(CONFIG) $(B)/9_final.odb
	DATABASE=$(B)/9_final.odb SPEF=$(B)/9_final $(OPENROAD) flow/extract.tcl > $(B)/9_final.extract.log 2>&1 || (tail -20 $(B)/9_final.extract.log; exit 1)

# timing of the final database on its extraction, in a session for each mode and corner as at sign-off
FINAL_TIMING = flow/routed_timing.tcl flow/reports.tcl $(CONFIG) $(CONSTRAINTS) $(B)/9_final.odb
final_mode = $(word 1,$(subst ., ,$*))
final_corner = $(word 2,$(subst ., ,$*))
$(B)/9_final.%.timing: $(FINAL_TIMING) $(B)/9_final.slow.spef $(B)/9_final.fast.spef
	DATABASE=$(B)/9_final.odb MODE=$(final_mode) CORNER=$(final_corner) SPEF=$(B)/9_final.$(final_corner).spef \
		REPORT=$(B)/9_final.$* LABEL=final $(OPENROAD) flow/routed_timing.tcl > $(B)/9_final.$*.timing.log 2>&1 \
		|| (tail -20 $(B)/9_final.$*.timing.log; exit 1)
$(B)/9_final.timing: $(B)/9_final.func.slow.timing $(B)/9_final.func.fast.timing $(B)/9_final.shift.slow.timing \
		$(B)/9_final.shift.fast.timing
	cat $^ > $@

# GDS from the kit's cell and macro layouts
$(B)/9_final.gds: flow/stream.py $(B)/9_final.odb
	klayout -b -r flow/stream.py > $(B)/9_final.stream.log 2>&1 || (tail -20 $(B)/9_final.stream.log; exit 1)

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
scan: $(B)/3_scan.odb
pdn: $(B)/4_pdn.odb
place: $(B)/6_dpl.odb $(B)/5_gpl.shift.log
cts: $(B)/7_cts.odb
route: $(B)/9_route.odb
eco: $(B)/9_eco.odb
final: $(B)/9_final.odb $(B)/9_final.timing
gds: $(B)/9_final.gds $(B)/9_final.timing

# hand-off views: abstract, parasitics, Liberty for each corner in a session of its own, netlist and SDC
V = $(B)/views
VIEW_RUN = $(OPENROAD) flow/views.tcl
$(V)/bluestem_pcc.lef: flow/views.tcl $(B)/9_final.odb
	VIEW=lef $(VIEW_RUN) > $(B)/views.lef.log 2>&1 || (tail -20 $(B)/views.lef.log; exit 1)
$(V)/bluestem_pcc.spef: flow/views.tcl $(B)/9_final.odb
	VIEW=spef $(VIEW_RUN) > $(B)/views.spef.log 2>&1 || (tail -20 $(B)/views.spef.log; exit 1)
$(V)/bluestem_pcc_%.lib: flow/views.tcl $(V)/bluestem_pcc.spef $(B)/9_final.slow.spef $(B)/9_final.fast.spef $(CONSTRAINTS)
	VIEW=liberty CORNER=$* $(VIEW_RUN) > $(B)/views.$*.log 2>&1 || (tail -20 $(B)/views.$*.log; exit 1)
$(V)/bluestem_pcc_%.sdc: flow/views.tcl $(B)/9_final.odb $(CONSTRAINTS)
	VIEW=sdc MODE=$* $(VIEW_RUN) > $(B)/views.sdc.$*.log 2>&1 || (tail -20 $(B)/views.sdc.$*.log; exit 1)
$(V)/bluestem_pcc.v: $(B)/9_final.odb
	@mkdir -p $(V)
	cp $(B)/9_final.v $@
$(V)/bluestem_pcc.gds: $(B)/9_final.gds
	@mkdir -p $(V)
	cp $< $@
views: $(V)/bluestem_pcc.gds $(V)/bluestem_pcc.lef $(V)/bluestem_pcc.spef $(V)/bluestem_pcc_slow.lib \
	$(V)/bluestem_pcc_fast.lib $(V)/bluestem_pcc_typ.lib $(V)/bluestem_pcc.v $(V)/bluestem_pcc_func.sdc $(V)/bluestem_pcc_shift.sdc

# layout picture
$(B)/9_final.png: flow/picture.py $(B)/9_final.odb
	klayout -b -r flow/picture.py > $(B)/picture.log 2>&1 || (tail -20 $(B)/picture.log; exit 1)
picture: $(B)/9_final.png

early: $(B)/6_dpl.odb
	signoff run signoff/bluestem_pcc.toml --early $(B)/6_dpl.odb --out build/signoff-early

# Sign-off checks, the flow to placement and the floorplan tests, stopping at the first failure. The RTL and
# bench of releases 1.0, 1.1 and 1.2 are frozen, so their mutants and coverage stand as signed off and only
# the lock, design and bench run for them; release 1.3's patched RTL and bench get all five.
ci:
	signoff run signoff/bluestem_pcc.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci
	$(MAKE) lockmon-src
	signoff run signoff/bluestem_pcc_lockmon.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci-lockmon
	$(MAKE) v1_2-src v1_2-kit-views
	signoff run signoff/bluestem_pcc_v1_2.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci-v1_2
	$(MAKE) v1_3-src v1_3-kit-views
	signoff run signoff/bluestem_pcc_v1_3.toml --only $(V13_CI_CHECKS) --out build/signoff-ci-v1_3
	$(MAKE) place
	signoff run signoff/bluestem_pcc.toml --early $(B)/6_dpl.odb --out build/signoff-ci-early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

check-floorplan: $(B)/3_scan.odb $(B)/6_dpl.odb
	SCAN_DATABASE=$(B)/3_scan.odb PLACED_DATABASE=$(B)/6_dpl.odb $(OPENROAD) tests/floorplan_check.tcl

# the bad case must fail, and for its own reasons
check-floorplan-bad:
	@mkdir -p $(B)
	@if SCAN_DATABASE=tests/cases/bad_floorplan.def PLACED_DATABASE=tests/cases/bad_floorplan.def \
		SCAN_CHAINS=tests/cases/bad_scan_chains.txt PENDING_LIST=/dev/null \
		$(OPENROAD) tests/floorplan_check.tcl > $(B)/check-floorplan-bad.log 2>&1; then \
		echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "die aspect" $(B)/check-floorplan-bad.log
	@grep -q "not MX" $(B)/check-floorplan-bad.log
	@grep -q "side, not west" $(B)/check-floorplan-bad.log
	@grep -q "is not understood" $(B)/check-floorplan-bad.log
	@grep -q "scan chains, not 18" $(B)/check-floorplan-bad.log
	@grep -q "domain core has 4 chains in the listing, not 1 for its 4 flops" $(B)/check-floorplan-bad.log
	@grep -q "the domain map gives domain core bits 4 5 6 7 8 9 10 11 12 13 14 15 16 17, not 4" $(B)/check-floorplan-bad.log
	@grep -q "mixes domains" $(B)/check-floorplan-bad.log
	@grep -q "has no scan bit 0 in the domain map" $(B)/check-floorplan-bad.log
	@grep -q "violation: chain 5 holds 601 flops, more than 600" $(B)/check-floorplan-bad.log
	@grep -q "chains of domain core run from 1 to 601 flops, not balanced" $(B)/check-floorplan-bad.log
	@grep -q "ends on the first synchronizer stage" $(B)/check-floorplan-bad.log
	@grep -q "not its second stage" $(B)/check-floorplan-bad.log
	@grep -q "ack_crossing.stage1 also feeds the scan input of status_flag" $(B)/check-floorplan-bad.log
	@grep -q "is in no chain" $(B)/check-floorplan-bad.log
	@grep -q "is listed in chains" $(B)/check-floorplan-bad.log
	@grep -q "clocked from 'lane_i_clk', not from the core clock" $(B)/check-floorplan-bad.log
	@grep -q "SCD of ack_crossing.stage2 is driven by nothing" $(B)/check-floorplan-bad.log
	@grep -q "scan_out.4. is driven by nothing" $(B)/check-floorplan-bad.log
	@grep -q "no port scan_in.0. or scan_out.0." $(B)/check-floorplan-bad.log
	@grep -q "signal net status is routed on TopMetal1" $(B)/check-floorplan-bad.log
	@echo "floorplan check rejects the bad case"

# the project's own checks, one file each under mk/. Each adds its target to OWN_CHECKS and the target
# that shows it failing on a bad input to OWN_CHECKS_BAD.
OWN_CHECKS :=
OWN_CHECKS_BAD :=
include $(sort $(wildcard mk/*.mk))

# The whole sign-off from a clean checkout: release 1.0 to GDS and its views, the lock monitor ECO on it
# (release 1.1), release 1.2's ECO on that and release 1.3's on release 1.2, each with its views; the
# command on the four configurations two at a time, then the own checks on the four databases two at a
# time. Every part runs even after a failure, and any failure fails the target. Three sign-off runs at
# the machine's full width took more than its 47 GB and the kernel stopped them, so each runs on five
# cores and no more than two run together.
SIGNOFF_CORES ?= 5
signoff: gds views lockmon v1_2 v1_3
	@status=0; \
	signoff run signoff/bluestem_pcc.toml -j $(SIGNOFF_CORES) --out build/signoff > build/signoff.log 2>&1 & first=$$!; \
	signoff run signoff/bluestem_pcc_lockmon.toml -j $(SIGNOFF_CORES) --out build/signoff-lockmon \
		> build/signoff-lockmon.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	signoff run signoff/bluestem_pcc_v1_2.toml -j $(SIGNOFF_CORES) --out build/signoff-v1_2 > build/signoff-v1_2.log 2>&1 & first=$$!; \
	signoff run signoff/bluestem_pcc_v1_3.toml -j $(SIGNOFF_CORES) --out build/signoff-v1_3 > build/signoff-v1_3.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -3 build/signoff.log build/signoff-lockmon.log build/signoff-v1_2.log build/signoff-v1_3.log; \
	$(MAKE) -k check-floorplan check-floorplan-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD) > build/checks.log 2>&1 & first=$$!; \
	$(MAKE) -k lockmon-checks > build/checks-lockmon.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	$(MAKE) -k v1_2-checks > build/checks-v1_2.log 2>&1 & first=$$!; \
	$(MAKE) -k v1_3-checks > build/checks-v1_3.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	grep -h -e FAIL -e "rejects" -e "Error" build/checks.log build/checks-lockmon.log build/checks-v1_2.log \
		build/checks-v1_3.log; \
	exit $$status

clean:
	rm -rf $(B)
