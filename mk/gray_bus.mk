# arrival spread and delay of the Gray pointer bits at their first synchronizer stages
OWN_CHECKS += check-gray-bus
OWN_CHECKS_BAD += check-gray-bus-bad
.PHONY: check-gray-bus check-gray-bus-bad
MEASURE_FAST_PARASITICS ?= $(B)/9_final.fast.spef
GRAY_BUS_ENV = $(MEASURE_ENV) MEASURE_FAST_PARASITICS=$(MEASURE_FAST_PARASITICS) MEASURE_LIMITS=tests/gray_bus/limits.tcl

check-gray-bus:
	@mkdir -p $(MEASURE_DIR)/gray_bus
	@$(GRAY_BUS_ENV) \
		$(MEASURE_OPENROAD) tests/gray_bus/gray_bus.tcl > $(MEASURE_DIR)/gray_bus/check.log 2>&1; \
		status=$$?; grep -v -e '^\[INFO' -e 'STA-1010' $(MEASURE_DIR)/gray_bus/check.log; exit $$status

# a bit delayed on its way to the first stage must fail that bus's spread
check-gray-bus-bad:
	@mkdir -p $(MEASURE_DIR)/gray_bus
	@if $(GRAY_BUS_ENV) MEASURE_EDIT=tests/cases/gray_bus_delayed_bit.tcl \
		$(MEASURE_OPENROAD) tests/gray_bus/gray_bus.tcl > $(MEASURE_DIR)/gray_bus/bad.log 2>&1; then \
		echo "gray bus check passed a delayed pointer bit"; exit 1; fi
	@grep -e '^slow ref_window.word_gray\[5\]' -e 'FIGURE slow.ref_window' -e 'gray bus: FAIL' $(MEASURE_DIR)/gray_bus/bad.log
	@grep -q 'FIGURE slow.ref_window.word_gray_spread_ns .* FAIL' $(MEASURE_DIR)/gray_bus/bad.log
	@echo "gray bus check rejects the delayed pointer bit"
