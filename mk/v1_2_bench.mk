# release 1.0's bench as committed, on release 1.2's RTL, with the simulator and flags of sign-off's bench.
# With LOCK_EN clear release 1.2 behaves as release 1.0, except that address 0x15 reads the reset value of
# LOCK, which the register test of ring_capture reads as an unlisted address. That failure is the listed
# exception, and the tests after ring_capture on its line then run on their own.
V12_BENCH_1_0 ?= $(V12)/bench_1_0
V12_BENCH_1_0_SOURCES = $(KIT_MODELS) $(V12_RTL) tb/pcc_model.sv tb/bluestem_pcc_tb.sv
V12_BENCH_1_0_VERILATOR = verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	--x-assign unique --output-groups 4 --output-split-cfuncs 1000 --top-module bluestem_pcc_tb --prefix Vbench -o bench
V12_BENCH_1_0_EXCEPT_TEST = ring_capture
V12_BENCH_1_0_EXCEPT = unlisted: register 15 reads 01c00180, expected 00000000
V12_BENCH_1_0_SECONDS = 120
V12_BENCH_1_0_LOGS = $(V12_BENCH_1_0)/runs

$(V12_BENCH_1_0)/inputs: $(V12_BENCH_1_0_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && verilator --version && echo '$(V12_BENCH_1_0_VERILATOR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(V12_BENCH_1_0)/obj/bench: $(V12_BENCH_1_0)/inputs
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(V12_BENCH_1_0_VERILATOR) --Mdir $(dir $@) $(filter %.v %.sv,$(V12_BENCH_1_0_SOURCES)) \
		> $(V12_BENCH_1_0)/build.log 2>&1 || (tail -20 $(V12_BENCH_1_0)/build.log; exit 1)
	$(MAKE) -s -C $(dir $@) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(V12_BENCH_1_0)/build.log 2>&1 \
		|| (tail -20 $(V12_BENCH_1_0)/build.log; exit 1)

# Runs each line of release 1.0's plusargs and prints a row for it. A run passes when its last line
# before the simulator's report is BENCH PASS, and nothing failed or fired. $(1) is the exception's
# message, $(2) the folder of the logs.
define v12_bench_1_0_runs
	@mkdir -p $(2)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs
	@test -s $(2)/runs
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log="$(2)/$$name.log"; \
		start=$$(date +%s); \
		timeout $(V12_BENCH_1_0_SECONDS) $(V12_BENCH_1_0)/obj/bench +verilator+seed+1 $$args +period_ns=8.51 \
			> "$$log" 2>&1 < /dev/null; \
		code=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		last=$$(grep -v '^- ' "$$log" | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$$log"; then \
			echo "pass       $$name ($$seconds s)"; \
		elif [ -n '$(1)' ] && grep -q "^BENCH FAIL [^ ]*: $(1) at " "$$log" && \
				[ $$(grep -c 'BENCH FAIL' "$$log") -eq 1 ]; then \
			echo "exception  $$name ($$seconds s): $$(grep -m1 'BENCH FAIL' "$$log")"; \
			tests=$$(echo "$$args" | sed 's/.*+test=\([^ ]*\).*/\1/'); \
			rest=$$(echo "$$tests" | sed 's/^\(.*,\)\?$(V12_BENCH_1_0_EXCEPT_TEST),\?//'); \
			if [ -n "$$rest" ]; then \
				restargs=$$(echo "$$args" | sed "s/+test=[^ ]*/+test=$$rest/"); \
				restlog="$(2)/$$name.rest.log"; \
				timeout $(V12_BENCH_1_0_SECONDS) $(V12_BENCH_1_0)/obj/bench +verilator+seed+1 $$restargs \
					+period_ns=8.51 > "$$restlog" 2>&1 < /dev/null; \
				code=$$?; \
				last=$$(grep -v '^- ' "$$restlog" | tail -n 1); \
				if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$$restlog"; then \
					echo "pass       $$restargs, the rest of $$name"; \
				else \
					echo "FAIL       $$restargs, the rest of $$name: $$(grep -m1 'BENCH FAIL\|%Error\|Assertion' "$$restlog" || echo "exit $$code, last line $$last")"; \
					failed=$$((failed + 1)); \
				fi; \
			fi; \
		else \
			echo "FAIL       $$name ($$seconds s): $$(grep -m1 'BENCH FAIL\|%Error\|Assertion' "$$log" || echo "exit $$code, last line $$last")"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(2)/runs; \
	if [ $$failed -gt 0 ]; then echo "$$failed runs of release 1.0's bench fail on release 1.2's RTL"; exit 1; fi
	@echo "every run of release 1.0's bench passes on release 1.2's RTL, the read of 0x15 aside"
endef

.PHONY: v1_2-bench-1_0 v1_2-bench-1_0-bad
v1_2-bench-1_0: $(V12_BENCH_1_0)/obj/bench
	$(call v12_bench_1_0_runs,$(V12_BENCH_1_0_EXCEPT),$(V12_BENCH_1_0_LOGS))

# without the exception the read of 0x15 must fail the check
v1_2-bench-1_0-bad: $(V12_BENCH_1_0)/obj/bench
	@if $(MAKE) -s --no-print-directory v1_2-bench-1_0 V12_BENCH_1_0_EXCEPT= V12_BENCH_1_0_LOGS=$(V12_BENCH_1_0)/bad \
		> $(V12_BENCH_1_0)/bad.log 2>&1; then \
		cat $(V12_BENCH_1_0)/bad.log; echo "release 1.0 bench check passed the read of 0x15"; exit 1; fi
	@cat $(V12_BENCH_1_0)/bad.log
	@grep -q '^FAIL       test=ring_capture,saturation,seed=12 .*register 15 reads 01c00180' $(V12_BENCH_1_0)/bad.log
	@echo "release 1.0 bench check rejects the read of 0x15 without its exception"
