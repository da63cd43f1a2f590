# decision-to-tap latency in every bench run, from a monitor beside the RTL assertion
OWN_CHECKS += check-tap-latency
OWN_CHECKS_BAD += check-tap-latency-bad
.PHONY: check-tap-latency check-tap-latency-bad

TAP_LATENCY_LIMIT_CYCLES = 8
TAP_LATENCY_BAD_BENCH = $(MEASURE_DIR)/bench-bad/obj/bluestem_pcc_tb
TAP_LATENCY_BAD_SOURCES = $(BENCH_SOURCES) tests/cases/tap_latency_lost_update.sv

check-tap-latency: $(MEASURE_BENCH)
	python3 tests/tap_latency/tap_record.py --bench $(MEASURE_BENCH) --design $(DESIGN_JSON) \
		--logs $(MEASURE_DIR)/tap_latency --limit-cycles $(TAP_LATENCY_LIMIT_CYCLES)

$(MEASURE_DIR)/bench-bad/inputs: $(TAP_LATENCY_BAD_SOURCES) $(DESIGN_JSON) FORCE
	$(bench_stamp)
$(TAP_LATENCY_BAD_BENCH): $(MEASURE_DIR)/bench-bad/inputs
	$(call verilate_bench,$(TAP_LATENCY_BAD_SOURCES))

# a tap update strobe dropped in one pair must fire the RTL assertion and fail the record
check-tap-latency-bad: $(TAP_LATENCY_BAD_BENCH)
	@if python3 tests/tap_latency/tap_record.py --bench $(TAP_LATENCY_BAD_BENCH) --design $(DESIGN_JSON) \
		--logs $(MEASURE_DIR)/tap_latency_bad --limit-cycles $(TAP_LATENCY_LIMIT_CYCLES) \
		--runs "+test=workload +seed=1" > $(MEASURE_DIR)/tap_latency_bad.log 2>&1; then \
		echo "tap latency check passed a dropped tap update"; exit 1; fi
	@cat $(MEASURE_DIR)/tap_latency_bad.log
	@grep -q 'FAIL test=workload,seed=1: the RTL assertion fired' $(MEASURE_DIR)/tap_latency_bad.log
	@echo "tap latency check rejects the dropped tap update"
