# four-state simulation of the RTL in Icarus Verilog, outputs checked for X and Z after reset
OWN_CHECKS += check-fourstate
OWN_CHECKS_BAD += check-fourstate-bad
.PHONY: check-fourstate check-fourstate-bad

check-fourstate:
	python3 tests/fourstate/run_fourstate.py --design $(DESIGN_JSON) --power-on tests/fourstate/fourstate_power_on.sv \
		--work $(MEASURE_DIR)/fourstate

# with no reset the outputs start unknown, and the check must say so
check-fourstate-bad:
	@mkdir -p $(MEASURE_DIR)/fourstate_bad
	@if python3 tests/fourstate/run_fourstate.py --design $(DESIGN_JSON) --power-on tests/cases/fourstate_no_reset.sv \
		--work $(MEASURE_DIR)/fourstate_bad > $(MEASURE_DIR)/fourstate_bad.log 2>&1; then \
		echo "four-state check passed a simulation without reset"; exit 1; fi
	@cat $(MEASURE_DIR)/fourstate_bad.log
	@grep -q '^FOURSTATE .* is [01]*[xz]' $(MEASURE_DIR)/fourstate_bad.log
	@echo "four-state check rejects the simulation without reset"
