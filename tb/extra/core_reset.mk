# Core reset against the ADC discard and the TAP's MBIST status, each with its self-test
CORE_RESET_BUILD := $(EXTRA_BUILD)/core_reset
CORE_RESET_DESIGN := designs/surcoat_tdi.json
CORE_RESET_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CORE_RESET_MODELS := tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/surcoat_tdi_tb_pkg.sv
CORE_RESET_FAULT_CASE := tests/cases/final_mbist_faults.txt
CORE_RESET_TIMEOUT := 120
core_reset_rtl = python3 -c 'import json; print(" ".join(json.load(open("$(CORE_RESET_DESIGN)"))["files"]))'

.PHONY: discard-march discard-march-selftest tap-status-reset tap-status-reset-selftest

# Cell functions from the Liberty, with the clock gate's own model
$(CORE_RESET_BUILD)/cells.v: tb/final/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CORE_RESET_LIBERTY); write_verilog -noattr $@"
	cat tb/final/sg13g2_slgcp_1.v >> $@

# Bench $(1) built into folder $(2) from the RTL files in folder $(3)
core_reset_build = mkdir -p $(2) && \
  $(EXTRA_VERILATOR) -j $(EXTRA_THREADS) --top-module $(1)_tb --Mdir $(2)/obj -o bench $(CORE_RESET_BUILD)/cells.v \
  $$(for file in $$($(core_reset_rtl)); do echo $(3)/$$(basename $$file); done) $(CORE_RESET_MODELS) tb/extra/$(1)_tb.sv \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# Every RTL file copied into folder $(2)/src, with change $(1) of changed_rtl.py applied to its file
core_reset_copy = rm -rf $(2)/src && mkdir -p $(2)/src && cp $$($(core_reset_rtl)) $(2)/src/ && \
  $(EXTRA_CHANGE) $(1) $(2)/src || exit 1

# Run of the bench in folder $(1) with plusargs $(2) into $(1)/run.log, showing the lines that match $(3)
# and leaving its exit status in status. A hang ends at the timeout with a status that is not 0.
core_reset_run = timeout $(CORE_RESET_TIMEOUT) $(1)/obj/bench $(2) > $(1)/run.log 2>&1; status=$$?; \
  grep -E "$(3)|^(ERROR|BENCH)|^%Error|Assertion failed|walltime" $(1)/run.log

# Verdict of the run in folder $(1)
core_reset_passed = test $$status -eq 0 && grep -q "^BENCH PASS$$" $(1)/run.log && ! grep -qE "^(ERROR|%Error)" $(1)/run.log

# Discard
DISCARD_BUILD := $(CORE_RESET_BUILD)/discard_march
DISCARD_LINES := ^(pause|reset|march|bus|run)
DISCARD_STUCK := ^ERROR .*: bus 0: adc_ready still low [0-9]+ cycles after the march started
DISCARD_SHORT := ^ERROR .*: bus 0: discard ended after [0-9]+ cycles with adc_ready high and adc_valid low
DISCARD_OLD_BEAT := ^ERROR .*: bus 0: beat [0-9]+ of row 30 of period 2 of run 1, requested before the core reset, taken after the discard ended

# A march accepted in the discard, with bus 0 paused inside a row, then a new run checked word by word
discard-march: $(CORE_RESET_BUILD)/cells.v
	$(call core_reset_build,discard_march,$(DISCARD_BUILD)/rtl,rtl)
	$(call core_reset_run,$(DISCARD_BUILD)/rtl,,$(DISCARD_LINES)); \
	  $(call core_reset_passed,$(DISCARD_BUILD)/rtl)

# Before the fix the march counted as quiet time, the discard ended in it, adc_ready stayed low
# after it and the rest of the old row was taken as the new run's first row
discard-march-selftest: $(CORE_RESET_BUILD)/cells.v
	$(call core_reset_copy,quiet_without_ready,$(DISCARD_BUILD)/before)
	$(call core_reset_build,discard_march,$(DISCARD_BUILD)/before,$(DISCARD_BUILD)/before/src)
	$(call core_reset_run,$(DISCARD_BUILD)/before,,^(pause|reset|march: decided)) | head -40; \
	  log=$(DISCARD_BUILD)/before/run.log; \
	  grep -q "^BENCH FAIL" $$log || { echo "discard-march gave no verdict on the RTL before the fix"; exit 1; }; \
	  for pattern in "$(DISCARD_SHORT)" "$(DISCARD_STUCK)" "$(DISCARD_OLD_BEAT)"; do \
	    grep -qE "$$pattern" $$log || { echo "discard-march did not report: $$pattern"; exit 1; }; \
	  done; \
	  march=$$(grep -n -m 1 "^march: decided" $$log | cut -d: -f1); first=$$(grep -n -m 1 "^ERROR" $$log | cut -d: -f1); \
	  test -n "$$march" && test "$$first" -gt "$$march" || { echo "discard-march failed before its march"; exit 1; }; \
	  echo "discard-march fails on the RTL before the fix, as it should"

# TAP status
TAP_STATUS_BUILD := $(CORE_RESET_BUILD)/tap_status_reset
TAP_STATUS_LINES := ^(expected|case|[0-9]+ cases)
TAP_STATUS_MIXED := reads done 1 with fail flags 00000, the march found

# A march with the stuck cells of the fault case before every core reset, and one capture of
# MBIST_STATUS at each of the first TCK edges after the reset falls and after it ends
tap-status-reset: $(CORE_RESET_BUILD)/cells.v
	test -s $(CORE_RESET_FAULT_CASE)
	$(call core_reset_build,tap_status_reset,$(TAP_STATUS_BUILD)/rtl,rtl)
	faults=$$(grep -v '^#' $(CORE_RESET_FAULT_CASE) | paste -sd, -); \
	  $(call core_reset_run,$(TAP_STATUS_BUILD)/rtl,+sram_fault=$$faults +expect_faults=$$faults,$(TAP_STATUS_LINES)); \
	  test "$$(grep -c '^sram model .* stuck at' $(TAP_STATUS_BUILD)/rtl/run.log)" = "$$(grep -vc '^#' $(CORE_RESET_FAULT_CASE))" && \
	  $(call core_reset_passed,$(TAP_STATUS_BUILD)/rtl)

# Before the fix the two edges after the reset fell captured done 1 with the results already
# cleared, and every other capture was right
tap-status-reset-selftest: $(CORE_RESET_BUILD)/cells.v
	test -s $(CORE_RESET_FAULT_CASE)
	$(call core_reset_copy,status_without_core_reset,$(TAP_STATUS_BUILD)/before)
	$(call core_reset_build,tap_status_reset,$(TAP_STATUS_BUILD)/before,$(TAP_STATUS_BUILD)/before/src)
	faults=$$(grep -v '^#' $(CORE_RESET_FAULT_CASE) | paste -sd, -); \
	  $(call core_reset_run,$(TAP_STATUS_BUILD)/before,+sram_fault=$$faults +expect_faults=$$faults,^case .*: MBIST_STATUS); \
	  log=$(TAP_STATUS_BUILD)/before/run.log; \
	  grep -q "^BENCH FAIL" $$log || { echo "tap-status-reset gave no verdict on the RTL before the fix"; exit 1; }; \
	  for offset in 0 1; do \
	    grep -q "^ERROR .*: MBIST_STATUS captured at edge $$offset after rst_n fell $(TAP_STATUS_MIXED)" $$log || \
	      { echo "tap-status-reset did not report the capture at edge $$offset after rst_n fell"; exit 1; }; \
	  done; \
	  if grep "^ERROR" $$log | grep -qv "captured at edge [01] after rst_n fell $(TAP_STATUS_MIXED)"; then \
	    echo "tap-status-reset failed elsewhere than at edges 0 and 1 after rst_n fell"; exit 1; fi; \
	  echo "tap-status-reset fails at edges 0 and 1 after rst_n fell only, as it should"
