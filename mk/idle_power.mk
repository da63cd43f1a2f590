# standard-cell power of the bench's idle run against its nominal full-load run
OWN_CHECKS += check-idle-power
OWN_CHECKS_BAD += check-idle-power-bad
.PHONY: check-idle-power check-idle-power-bad

IDLE_POWER_DIR = $(MEASURE_DIR)/idle_power
IDLE_POWER_ENV = $(MEASURE_ENV) MEASURE_LIMITS=tests/idle_power/limits.tcl MEASURE_SCOPE=bluestem_pcc_tb.dut

# the bench's nominal and idle runs as the design description lists them; each run's log is judged by the script
check-idle-power: $(MEASURE_BENCH)
	@mkdir -p $(IDLE_POWER_DIR)
	-$(MEASURE_BENCH) +test=nominal +seed=2 +period_ns=8.51 +power_window=load \
		+power_dump=$(IDLE_POWER_DIR)/load.vcd > $(IDLE_POWER_DIR)/load.log 2>&1
	-$(MEASURE_BENCH) +test=idle +seed=4 +period_ns=8.51 +power_window=idle \
		+power_dump=$(IDLE_POWER_DIR)/idle.vcd > $(IDLE_POWER_DIR)/idle.log 2>&1
	@$(IDLE_POWER_ENV) MEASURE_WORK=$(IDLE_POWER_DIR)/work \
		MEASURE_LOG_LOAD=$(IDLE_POWER_DIR)/load.log MEASURE_DUMP_LOAD=$(IDLE_POWER_DIR)/load.vcd \
		MEASURE_LOG_IDLE=$(IDLE_POWER_DIR)/idle.log MEASURE_DUMP_IDLE=$(IDLE_POWER_DIR)/idle.vcd \
		$(MEASURE_OPENROAD) tests/idle_power/idle_power.tcl > $(IDLE_POWER_DIR)/check.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(IDLE_POWER_DIR)/check.log; exit $$status

# a dump of the block under another instance name annotates nothing, and must fail
check-idle-power-bad:
	@mkdir -p $(IDLE_POWER_DIR)
	@if $(IDLE_POWER_ENV) MEASURE_WORK=$(IDLE_POWER_DIR)/bad \
		MEASURE_LOG_LOAD=tests/cases/idle_power_other_scope.log MEASURE_DUMP_LOAD=tests/cases/idle_power_other_scope.vcd \
		MEASURE_LOG_IDLE=tests/cases/idle_power_other_scope.log MEASURE_DUMP_IDLE=tests/cases/idle_power_other_scope.vcd \
		$(MEASURE_OPENROAD) tests/idle_power/idle_power.tcl > $(IDLE_POWER_DIR)/bad.log 2>&1; then \
		echo "idle power check passed a dump with no flip-flop in it"; exit 1; fi
	@grep -e '^activity:' -e 'annotated' -e 'idle power: FAIL' $(IDLE_POWER_DIR)/bad.log
	@grep -q 'FAIL load: only 0.0% of the flip-flop outputs annotated' $(IDLE_POWER_DIR)/bad.log
	@echo "idle power check rejects the unannotated dump"
