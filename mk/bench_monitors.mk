# settings of the project's own measurements. Each writes only under MEASURE_DIR, in the build folder of
# the database it measures, so that a check never reads the results of another checkout or build.
MEASURE_DIR ?= $(B)/measure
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
BENCH_SOURCES = $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) $(BENCH_MONITORS)
BENCH_VERILATOR = verilator --binary --timing --assert --trace -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module bluestem_pcc_tb
MEASURE_BENCH = $(MEASURE_DIR)/bench/obj/bluestem_pcc_tb

# A bench is rebuilt when the content of its sources, the Verilator release or the command changes. File
# dates alone decide nothing, because a fresh checkout dates every source after a bench built earlier.
define bench_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && verilator --version && echo '$(BENCH_VERILATOR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# verilate the sources $(1), or else the prerequisites, into the folder of the target, from scratch
define verilate_bench
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(BENCH_VERILATOR) -Mdir $(dir $@) -o $(notdir $@) $(filter %.v %.sv %.vlt,$(or $(1),$^)) \
		> $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)
endef

$(MEASURE_DIR)/bench/inputs: $(BENCH_SOURCES) $(DESIGN_JSON) FORCE
	$(bench_stamp)
$(MEASURE_BENCH): $(MEASURE_DIR)/bench/inputs
	$(call verilate_bench,$(BENCH_SOURCES))
