# the own checks of release 1.1 on the ECO database in $(L), each with its failing case
.PHONY: lockmon-checks check-floorplan-eco

# Each check runs in a make of its own with B set to the ECO's folder, so that it writes under
# $(L)/measure. BUILD_DIR stays that of release 1.0, so no check may depend on a flow stage in $(L),
# whose rule would write into BUILD_DIR. The checks take the ECO's files as they are.
RELEASE_1_0_DIR := $(B)
LOCKMON_MEASURE_DIR ?= $(L)/measure
LOCKMON_SETTINGS = B=$(L) DESIGN_JSON=$(LOCKMON_JSON) MEASURE_DIR=$(LOCKMON_MEASURE_DIR) \
	MEASURE_DATABASE=$(L)/9_final.odb MEASURE_PARASITICS=$(L)/9_final.slow.spef \
	MEASURE_FAST_PARASITICS=$(L)/9_final.fast.spef SCAN_NETLIST=$(L)/9_final.v SCAN_CHAINS=$(L)/scan_chains.txt \
	FLOORPLAN_SCAN_DATABASE=$(RELEASE_1_0_DIR)/3_scan.odb FLOORPLAN_DATABASE=$(L)/9_final.odb

lockmon-checks: lockmon-src
	@status=0; \
	$(MAKE) --no-print-directory -k check-clock-gates check-clock-gates-bad || status=1; \
	$(MAKE) --no-print-directory -k $(LOCKMON_SETTINGS) check-floorplan-eco check-floorplan-bad \
		$(OWN_CHECKS) $(OWN_CHECKS_BAD) || status=1; \
	exit $$status

# The floorplan check on a database that has no stages of its own. The starting utilization comes from
# release 1.0's scan database, because the ECO keeps its floorplan; everything else comes from the
# final database and its chain listing.
FLOORPLAN_SCAN_DATABASE ?= $(B)/3_scan.odb
FLOORPLAN_DATABASE ?= $(B)/9_final.odb

check-floorplan-eco:
	@mkdir -p $(MEASURE_DIR)/floorplan
	@SCAN_DATABASE=$(FLOORPLAN_SCAN_DATABASE) PLACED_DATABASE=$(FLOORPLAN_DATABASE) SCAN_CHAINS=$(SCAN_CHAINS) \
		$(MEASURE_OPENROAD) tests/floorplan_check.tcl > $(MEASURE_DIR)/floorplan/check.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(MEASURE_DIR)/floorplan/check.log; exit $$status
