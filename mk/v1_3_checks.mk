# the own checks of release 1.3 on its database in $(V13), each with its failing case, and its timing on
# the kit's own cell views
.PHONY: v1_3-checks check-clock-gates-v1_3

V13_MEASURE_DIR ?= $(V13)/measure
V13_SETTINGS = B=$(V13) DESIGN_JSON=$(V13_JSON) MEASURE_DIR=$(V13_MEASURE_DIR) \
	MEASURE_DATABASE=$(V13)/9_final.odb MEASURE_PARASITICS=$(V13)/9_final.slow.spef \
	MEASURE_FAST_PARASITICS=$(V13)/9_final.fast.spef SCAN_NETLIST=$(V13)/9_final.v SCAN_CHAINS=$(V13)/scan_chains.txt \
	FLOORPLAN_SCAN_DATABASE=$(RELEASE_1_0_DIR)/3_scan.odb FLOORPLAN_DATABASE=$(V13)/9_final.odb

# no clock gate beyond release 1.2's
check-clock-gates-v1_3: $(V13)/9_final.odb
	python3 tests/clock_gates/clock_gates.py $(V12)/9_final.v $(V13)/9_final.v

v1_3-checks: v1_3-src
	@status=0; \
	$(MAKE) --no-print-directory -k CLOCK_GATES_BAD_LOG=$(V13)/check-clock-gates-bad.log check-clock-gates-v1_3 \
		check-clock-gates-bad v1_3-bench-1_2 v1_3-bench-1_2-bad || status=1; \
	$(MAKE) --no-print-directory -k $(V13_SETTINGS) check-floorplan-eco check-floorplan-bad \
		$(OWN_CHECKS) $(OWN_CHECKS_BAD) kit-timing || status=1; \
	exit $$status
