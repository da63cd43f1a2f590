# Release 1.3's bench on release 1.2's RTL: each test of a repaired fault must fail there, and for its own
# reason. On release 1.3's RTL the same tests run in sign-off's bench.
V13_BENCH_1_2 ?= $(V13)/bench_1_2
V13_BENCH_1_2_SOURCES = $(KIT_MODELS) $(V12_RTL) $(V13)/src/tb/pcc_model.sv $(V13)/src/tb/bluestem_pcc_tb.sv
V13_BENCH_1_2_SECONDS = 120
# test, seed, and the start of the failure that the fault gives
V13_REPAIRED = \
	ring_reset_frame:8:frame.2a.*begun.at.ring.edge \
	ref_pause:11:timeout.waiting.for.run.stop.with.the.writer.paused \
	ref_slow_tx:3:[0-9]*.of.[0-9]*.decisions.differ.from.the.model \
	lock_stop_status:4:STATUS.0000001f.at.the.start.of.a.run

$(V13_BENCH_1_2)/inputs: $(V13_BENCH_1_2_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && verilator --version && echo '$(V12_BENCH_1_0_VERILATOR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(V13_BENCH_1_2)/obj/bench: $(V13_BENCH_1_2)/inputs
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(V12_BENCH_1_0_VERILATOR) --Mdir $(dir $@) $(filter %.v %.sv,$(V13_BENCH_1_2_SOURCES)) \
		> $(V13_BENCH_1_2)/build.log 2>&1 || (tail -20 $(V13_BENCH_1_2)/build.log; exit 1)
	$(MAKE) -s -C $(dir $@) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(V13_BENCH_1_2)/build.log 2>&1 \
		|| (tail -20 $(V13_BENCH_1_2)/build.log; exit 1)

.PHONY: v1_3-bench-1_2
v1_3-bench-1_2: $(V13_BENCH_1_2)/obj/bench
	@failed=0; \
	for entry in $(V13_REPAIRED); do \
		test=$${entry%%:*}; rest=$${entry#*:}; seed=$${rest%%:*}; message=$${rest#*:}; \
		log=$(V13_BENCH_1_2)/$$test.log; \
		timeout $(V13_BENCH_1_2_SECONDS) $(V13_BENCH_1_2)/obj/bench +verilator+seed+1 +test=$$test +seed=$$seed \
			+period_ns=8.51 > $$log 2>&1 < /dev/null; \
		if grep -q "^BENCH FAIL $$test: $$message" $$log; then \
			echo "fails on release 1.2  $$test: $$(grep -m1 'BENCH FAIL' $$log)"; \
		else \
			echo "NOT FAILED on release 1.2  $$test: $$(grep -m1 'BENCH FAIL\|BENCH PASS\|%Error' $$log || echo no verdict)"; \
			failed=1; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "a repaired fault's test does not reject release 1.2's RTL"; exit 1; fi
	@echo "every repaired fault's test rejects release 1.2's RTL"

# on release 1.3's own RTL the check must fail, since every repaired test passes there
.PHONY: v1_3-bench-1_2-bad
v1_3-bench-1_2-bad:
	@if $(MAKE) -s --no-print-directory v1_3-bench-1_2 V12_RTL="$(V13_RTL)" V13_BENCH_1_2=$(V13)/bench_1_2_bad \
		> $(V13)/bench_1_2_bad.log 2>&1; then \
		cat $(V13)/bench_1_2_bad.log; echo "the check passed release 1.3's RTL as release 1.2's"; exit 1; fi
	@cat $(V13)/bench_1_2_bad.log
	@test $$(grep -c '^NOT FAILED on release 1.2 .*BENCH PASS' $(V13)/bench_1_2_bad.log) -eq 4
	@echo "the repaired-fault check rejects release 1.3's RTL in place of release 1.2's"
