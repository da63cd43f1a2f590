# standard-cell power of the final netlist, simulated over the bench's idle run and its nominal full-load run
OWN_CHECKS += check-idle-power
OWN_CHECKS_BAD += check-idle-power-bad
.PHONY: check-idle-power check-idle-power-bad

IDLE_POWER_DIR = $(B)/idle_power
IDLE_POWER_THREADS ?= 3
IDLE_POWER_JOBS ?= 4
IDLE_POWER_GROUPS ?= 8
IDLE_POWER_NETLIST ?= $(B)/9_final.v
IDLE_POWER_DATABASE ?= $(B)/9_final.odb
IDLE_POWER_PARASITICS ?= $(B)/9_final.slow.spef
IDLE_POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IDLE_POWER_SRAM_MODELS = $(addprefix $(IDLE_POWER_KIT)/sg13g2_sram/verilog/, \
	RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
IDLE_POWER_BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join([f for f in d["files"] if f.endswith("_pkg.sv")] + d["bench"]["files"]))')
IDLE_POWER_BENCH = $(IDLE_POWER_DIR)/bench/bench
IDLE_POWER_ENV = MEASURE_THREADS=$(IDLE_POWER_THREADS) MEASURE_DATABASE=$(IDLE_POWER_DATABASE) \
	MEASURE_PARASITICS=$(IDLE_POWER_PARASITICS) MEASURE_LIMITS=tests/idle_power/limits.tcl MEASURE_SCOPE=bluestem_pcc_tb.dut
IDLE_POWER_OPENROAD = openroad -no_splash -threads $(IDLE_POWER_THREADS) -exit

# cell functions from Liberty, the clock gate from its statetable
$(IDLE_POWER_DIR)/cells.v: tests/scan/clock_gate.v mk/idle_power.mk
	@mkdir -p $(dir $@)
	$(YOSYS) -q -l $(IDLE_POWER_DIR)/cells.log -p "read_liberty -ignore_miss_func \
		$(IDLE_POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@.new"
	cat tests/scan/clock_gate.v >> $@.new
	mv $@.new $@

# Every wire and port of the block is dumped over the window, which gives each net its own high time.
# The configuration file keeps the bench out of the dump by scope, because a rule on the bench's files
# would take the block along. Only module inlining is turned back on after -O0, since Verilator 5.046
# stops in V3Localize when it traces this netlist at the default level and faults with -fgate added,
# and without inlining the model's headers had not compiled after 11 minutes. The C++ is grouped in
# eight files whatever the job count, because with -j 1 one file took 7.7 GB to compile.
$(IDLE_POWER_BENCH): tests/idle_power/bench.vlt $(IDLE_POWER_DIR)/cells.v $(IDLE_POWER_SRAM_MODELS) \
		$(IDLE_POWER_NETLIST) $(IDLE_POWER_BENCH_FILES) tests/idle_power/power_window.sv
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	verilator --binary --timing --trace --trace-underscore -O0 -finline -j $(IDLE_POWER_JOBS) \
		--output-groups $(IDLE_POWER_GROUPS) -Wno-fatal -Wno-lint -Wno-style \
		-Wno-PINMISSING -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --timescale 1ns/1ps -DPOWER_WINDOW_NETLIST \
		--top-module bluestem_pcc_tb -Mdir $(dir $@) -o bench $^ > $(dir $@)build.log 2>&1 \
		|| (tail -20 $(dir $@)build.log; exit 1)

idle_power_run = $(IDLE_POWER_BENCH) +test=$(1) +seed=$(2) +period_ns=8.51 +power_window=$(3) \
	+power_dump=$(IDLE_POWER_DIR)/$(3).vcd > $(IDLE_POWER_DIR)/$(3).log 2>&1

check-idle-power: $(IDLE_POWER_BENCH)
	-$(call idle_power_run,nominal,2,load)
	-$(call idle_power_run,idle,4,idle)
	@$(IDLE_POWER_ENV) MEASURE_WORK=$(IDLE_POWER_DIR)/work \
		MEASURE_LOG_LOAD=$(IDLE_POWER_DIR)/load.log MEASURE_DUMP_LOAD=$(IDLE_POWER_DIR)/load.vcd \
		MEASURE_LOG_IDLE=$(IDLE_POWER_DIR)/idle.log MEASURE_DUMP_IDLE=$(IDLE_POWER_DIR)/idle.vcd \
		$(IDLE_POWER_OPENROAD) tests/idle_power/idle_power.tcl > $(IDLE_POWER_DIR)/check.log 2>&1; \
		status=$$?; grep -v -e '^\[INFO' -e 'STA-1010' $(IDLE_POWER_DIR)/check.log; exit $$status

# a dump of the block under another instance name annotates nothing, and must fail
IDLE_POWER_BAD = tests/cases/idle_power_other_scope
check-idle-power-bad:
	@mkdir -p $(IDLE_POWER_DIR)
	@if $(IDLE_POWER_ENV) MEASURE_WORK=$(IDLE_POWER_DIR)/bad \
		MEASURE_LOG_LOAD=$(IDLE_POWER_BAD).log MEASURE_DUMP_LOAD=$(IDLE_POWER_BAD).vcd \
		MEASURE_LOG_IDLE=$(IDLE_POWER_BAD).log MEASURE_DUMP_IDLE=$(IDLE_POWER_BAD).vcd \
		$(IDLE_POWER_OPENROAD) tests/idle_power/idle_power.tcl > $(IDLE_POWER_DIR)/bad.log 2>&1; then \
		echo "idle power check passed a dump with no net of the block in it"; exit 1; fi
	@grep -e '^activity:' -e 'annotated' -e 'idle power: FAIL' $(IDLE_POWER_DIR)/bad.log
	@grep -q 'FAIL load: only 0.00% of the standard-cell pins annotated' $(IDLE_POWER_DIR)/bad.log
	@echo "idle power check rejects the unannotated dump"
