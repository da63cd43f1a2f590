# scan shift simulation of the final netlist, cells from Liberty
SCAN_NETLIST ?= $(B)/9_final.v
SCAN_CHAINS ?= $(B)/scan_chains.txt
SCAN_SHIFT_DIR = $(MEASURE_DIR)/scan_shift
SCAN_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
SCAN_VERILATOR = verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	-Wno-PINMISSING -CFLAGS -O1 --top-module scan_shift_tb

.PHONY: check-scan-shift check-scan-shift-bad
OWN_CHECKS += check-scan-shift
OWN_CHECKS_BAD += check-scan-shift-bad

# The netlist and the listing of the flow's build come with its databases. In another build folder
# (the ECO's, or a copy) they are taken as they are, because the flow's rules there would write
# into BUILD_DIR.
ifeq ($(B),$(BUILD_DIR))
scan_shift_inputs = $(patsubst $(B)/9_final.v,$(B)/9_final.odb,$(patsubst $(B)/scan_chains.txt,$(B)/5_stitch.odb,\
	$(SCAN_NETLIST) $(SCAN_CHAINS)))
endif

# the macros are not scanned, so their Liberty views serve as empty shells
$(SCAN_SHIFT_DIR)/cells.v: tests/scan/clock_gate.v mk/scan.mk
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(SCAN_SHIFT_DIR)/cells.log -p "read_liberty -ignore_miss_func \
		$(SCAN_LIBRARY)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		$(foreach macro,$(SCAN_MACROS),read_liberty -lib $(SCAN_LIBRARY)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib;) \
		write_verilog -noattr $@.new; write_verilog -noattr -blackboxes $(SCAN_SHIFT_DIR)/macros.v"
	cat $(SCAN_SHIFT_DIR)/macros.v tests/scan/clock_gate.v >> $@.new
	mv $@.new $@

# build and run in folder $(1) for netlist $(2) and chain listing $(3)
define scan_shift
	rm -rf $(1) && mkdir -p $(1)
	$(SCAN_VERILATOR) --Mdir $(1) tests/scan/scan_shift_tb.sv $(SCAN_SHIFT_DIR)/cells.v $(2) > $(1)/build.log 2>&1 \
		|| (tail -20 $(1)/build.log; exit 1)
	$(1)/Vscan_shift_tb +chains=$(3) +verilator+rand+reset+2 > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log
endef

check-scan-shift: tests/scan/scan_shift_tb.sv $(SCAN_SHIFT_DIR)/cells.v $(scan_shift_inputs)
	$(call scan_shift,$(SCAN_SHIFT_DIR)/final,$(SCAN_NETLIST),$(SCAN_CHAINS))
	@grep "^scan shift" $(SCAN_SHIFT_DIR)/final/run.log
	@grep -q "^scan shift: pass" $(SCAN_SHIFT_DIR)/final/run.log && grep -q "^exit 0" $(SCAN_SHIFT_DIR)/final/run.log

# a small netlist with two chains crossed and one link that skips a flop, which must fail on exactly those
check-scan-shift-bad: tests/scan/scan_shift_tb.sv $(SCAN_SHIFT_DIR)/cells.v
	$(call scan_shift,$(SCAN_SHIFT_DIR)/bad,tests/cases/bad_scan_shift.v,tests/cases/bad_scan_shift_chains.txt)
	@grep "^scan shift" $(SCAN_SHIFT_DIR)/bad/run.log
	@if grep -q "^scan shift: pass" $(SCAN_SHIFT_DIR)/bad/run.log || grep -q "^exit 0" $(SCAN_SHIFT_DIR)/bad/run.log; then \
		echo "scan shift simulation passed a bad netlist"; exit 1; fi
	@grep -q "scan shift: 3 of 18 chains fail" $(SCAN_SHIFT_DIR)/bad/run.log
	@for chain in 5 6 17; do grep -Eq "^scan shift: chain +$$chain,.* [1-9][0-9]* mismatches" $(SCAN_SHIFT_DIR)/bad/run.log || exit 1; done
	@grep -q "chain 17 delivers its data after 3 edges, not 4" $(SCAN_SHIFT_DIR)/bad/run.log
	@echo "scan shift simulation rejects the bad netlist"
