# settings of the project's own measurements, which write only under MEASURE_DIR
MEASURE_DIR ?= /var/cache/bluestem/measure
MEASURE_THREADS ?= 3
MEASURE_DATABASE ?= $(B)/9_final.odb
# a SPEF file, or "placement" for parasitics estimated from placement
MEASURE_PARASITICS ?= $(B)/9_final.slow.spef
MEASURE_OPENROAD = openroad -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_ENV = MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_DATABASE=$(MEASURE_DATABASE) \
	MEASURE_PARASITICS=$(MEASURE_PARASITICS)

# the bench with the tap monitor and the power window bound in, assertions on and tracing built in
KIT_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
	sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_MONITORS = tests/tap_latency/tap_latency_monitor.sv tests/idle_power/power_window.sv
MEASURE_BENCH = $(MEASURE_DIR)/bench/obj/bluestem_pcc_tb

define verilate_bench
	@mkdir -p $(dir $@)
	verilator --binary --timing --assert --trace -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module bluestem_pcc_tb -Mdir $(dir $@) -o bluestem_pcc_tb $(filter %.v %.sv,$^) \
		> $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)
endef

$(MEASURE_BENCH): $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MONITORS) $(DESIGN_JSON)
	$(verilate_bench)
