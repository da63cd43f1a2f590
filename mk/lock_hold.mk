# lock monitor hold and loss figures from the measured ring shares, against release 1.2's limits
OWN_CHECKS += lock-hold
OWN_CHECKS_BAD += check-lock-hold-bad
.PHONY: lock-hold lock-hold-measure check-lock-hold-bad

LOCK_HOLD_DIR ?= $(B)/lock_hold
LOCK_HOLD_MEASURED = tools/lock_hold/measured.txt
LOCK_HOLD_FIGURES = tools/lock_hold/lock_hold.txt
LOCK_HOLD_BAD = tests/cases/lock_hold_low_share.txt
LOCK_HOLD_PATCHES = eco/lockmon/tb.patch eco/v1_2/model.patch

# The committed figures must be the ones the committed measurement gives. The comparison runs even when
# a figure misses, so that a stale table is reported beside the miss.
lock-hold:
	@mkdir -p $(LOCK_HOLD_DIR)
	python3 tools/lock_hold/lock_hold.py $(LOCK_HOLD_MEASURED) --out $(LOCK_HOLD_DIR)/lock_hold.txt; \
		status=$$?; diff $(LOCK_HOLD_FIGURES) $(LOCK_HOLD_DIR)/lock_hold.txt || status=1; exit $$status

# about four minutes on two cores
lock-hold-measure:
	rm -rf $(LOCK_HOLD_DIR)/src $(LOCK_HOLD_DIR)/obj && mkdir -p $(LOCK_HOLD_DIR)/src
	cp -r tb $(LOCK_HOLD_DIR)/src/
	for patch in $(LOCK_HOLD_PATCHES); do patch -s -p1 -d $(LOCK_HOLD_DIR)/src < $$patch || exit 1; done
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir $(LOCK_HOLD_DIR)/obj \
		--top-module lock_hold_tb -o lock_hold_tb rtl/pcc_pkg.sv $(LOCK_HOLD_DIR)/src/tb/pcc_model.sv \
		tools/lock_hold/lock_hold_tb.sv > $(LOCK_HOLD_DIR)/verilator.log 2>&1 \
		|| (tail -20 $(LOCK_HOLD_DIR)/verilator.log; exit 1)
	python3 tools/lock_hold/measure.py --bench $(LOCK_HOLD_DIR)/obj/lock_hold_tb --jobs 2 --scratch $(LOCK_HOLD_DIR) \
		--out $(LOCK_HOLD_MEASURED) --label "make lock-hold-measure, model of $(LOCK_HOLD_PATCHES)"
	python3 tools/lock_hold/lock_hold.py $(LOCK_HOLD_MEASURED) --out $(LOCK_HOLD_FIGURES); test $$? -le 1

# locked shares lowered by 0.05 must miss the hold limit
check-lock-hold-bad:
	@mkdir -p $(LOCK_HOLD_DIR)
	@if python3 tools/lock_hold/lock_hold.py $(LOCK_HOLD_BAD) --out $(LOCK_HOLD_DIR)/lock_hold_bad.txt \
		> $(LOCK_HOLD_DIR)/lock_hold_bad.log 2>&1; then \
		echo "lock hold check passed a low locked share"; exit 1; fi
	@cat $(LOCK_HOLD_DIR)/lock_hold_bad.log
	@grep -q '^MISS hold lower' $(LOCK_HOLD_DIR)/lock_hold_bad.log
	@echo "lock hold check rejects the low locked share"
