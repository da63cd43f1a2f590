# clock skew and insertion of every tree at the slow corner
OWN_CHECKS += check-clock-skew
OWN_CHECKS_BAD += check-clock-skew-bad
.PHONY: check-clock-skew check-clock-skew-bad

check-clock-skew:
	@mkdir -p $(MEASURE_DIR)/clock_skew
	@$(MEASURE_ENV) MEASURE_LIMITS=tests/clock_skew/limits.tcl \
		$(MEASURE_OPENROAD) tests/clock_skew/clock_skew.tcl > $(MEASURE_DIR)/clock_skew/check.log 2>&1; \
		status=$$?; grep -v '^\[INFO' $(MEASURE_DIR)/clock_skew/check.log; exit $$status

# two delay cells before one clock pin must fail the core skew, and name that pin
check-clock-skew-bad:
	@mkdir -p $(MEASURE_DIR)/clock_skew
	@if $(MEASURE_ENV) MEASURE_LIMITS=tests/clock_skew/limits.tcl MEASURE_EDIT=tests/cases/clock_skew_delayed_flop.tcl \
		$(MEASURE_OPENROAD) tests/clock_skew/clock_skew.tcl > $(MEASURE_DIR)/clock_skew/bad.log 2>&1; then \
		echo "clock skew check passed a delayed clock pin"; exit 1; fi
	@grep -e '^clk_core:' -e 'FIGURE core_skew_ns' -e 'clock skew: FAIL' $(MEASURE_DIR)/clock_skew/bad.log
	@grep -q '^clk_core: .* latest .* at dec_out.overflow' $(MEASURE_DIR)/clock_skew/bad.log
	@grep -q 'FIGURE core_skew_ns .* FAIL' $(MEASURE_DIR)/clock_skew/bad.log
	@echo "clock skew check rejects the delayed clock pin"
