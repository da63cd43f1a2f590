# the own checks of release 1.2 on its database in $(V12), each with its failing case, and its timing on
# the kit's own cell views
.PHONY: v1_2-checks check-clock-gates-v1_2

V12_MEASURE_DIR ?= $(V12)/measure
V12_SETTINGS = B=$(V12) DESIGN_JSON=$(V12_JSON) MEASURE_DIR=$(V12_MEASURE_DIR) \
	MEASURE_DATABASE=$(V12)/9_final.odb MEASURE_PARASITICS=$(V12)/9_final.slow.spef \
	MEASURE_FAST_PARASITICS=$(V12)/9_final.fast.spef SCAN_NETLIST=$(V12)/9_final.v SCAN_CHAINS=$(V12)/scan_chains.txt \
	FLOORPLAN_SCAN_DATABASE=$(RELEASE_1_0_DIR)/3_scan.odb FLOORPLAN_DATABASE=$(V12)/9_final.odb

# no clock gate beyond release 1.1's
check-clock-gates-v1_2: $(V12)/9_final.odb
	python3 tests/clock_gates/clock_gates.py $(L)/9_final.v $(V12)/9_final.v

v1_2-checks: v1_2-src
	@status=0; \
	$(MAKE) --no-print-directory -k CLOCK_GATES_BAD_LOG=$(V12)/check-clock-gates-bad.log check-clock-gates-v1_2 \
		check-clock-gates-bad v1_2-bench-1_0 v1_2-bench-1_0-bad || status=1; \
	$(MAKE) --no-print-directory -k $(V12_SETTINGS) check-floorplan-eco check-floorplan-bad \
		$(OWN_CHECKS) $(OWN_CHECKS_BAD) kit-timing || status=1; \
	exit $$status
