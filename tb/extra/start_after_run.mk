# START and march requests decided just after the last row request of a run
# (SURCOAT-TDI design review, section 115 MHz grade, finding S1)
START_AFTER_RUN_BUILD := build/extra_tests/s1
START_AFTER_RUN_THREADS ?= 4
START_AFTER_RUN_DESIGN := designs/surcoat_tdi.json
START_AFTER_RUN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
START_AFTER_RUN_SOURCES := tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/surcoat_tdi_tb_pkg.sv tb/adc_model.sv \
  tb/extra/start_after_run_tb.sv
START_AFTER_RUN_LINES := ^(START|MBIST|ERROR|BENCH|[0-9]+ of)|Assertion failed
start_after_run_rtl = python3 -c 'import json; print(" ".join(json.load(open("$(START_AFTER_RUN_DESIGN)"))["files"]))'

.PHONY: start-after-run start-after-run-selftest

# Cell functions from the Liberty, with the clock gate's own model
$(START_AFTER_RUN_BUILD)/cells.v: tb/final/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(START_AFTER_RUN_LIBERTY); write_verilog -noattr $@"
	cat tb/final/sg13g2_slgcp_1.v >> $@

# Build into folder $(1) from the RTL files in folder $(2)
start_after_run_build = mkdir -p $(1) && \
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -j $(START_AFTER_RUN_THREADS) --top-module start_after_run_tb --Mdir $(1)/obj -o bench $(START_AFTER_RUN_BUILD)/cells.v \
  $$(for file in $$($(start_after_run_rtl)); do echo $(2)/$$(basename $$file); done) $(START_AFTER_RUN_SOURCES) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# START at H + 1 to H + 6, then the march request at the same edges, each in a run of its own
start-after-run: $(START_AFTER_RUN_BUILD)/cells.v
	$(call start_after_run_build,$(START_AFTER_RUN_BUILD)/rtl,rtl)
	$(START_AFTER_RUN_BUILD)/rtl/obj/bench > $(START_AFTER_RUN_BUILD)/rtl/run.log 2>&1; status=$$?; \
	  grep -E "$(START_AFTER_RUN_LINES)" $(START_AFTER_RUN_BUILD)/rtl/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS$$" $(START_AFTER_RUN_BUILD)/rtl/run.log && \
	  ! grep -qE "^(ERROR|%Error)" $(START_AFTER_RUN_BUILD)/rtl/run.log

# Before the fix a run ended without waiting for its last descriptor, and a request decided at
# H + 2 or H + 3 was taken. Each case names the request, the first offset tried and the offset
# at which the bench must report the request as taken, and nothing else.
START_AFTER_RUN_FIXED := run_active && !periods_left && !period_busy && !handshake && !(|settle) && !desc_valid && (lines_left == 16'd0)
START_AFTER_RUN_BEFORE := run_active && !periods_left && !period_busy && (lines_left == 16'd0)
START_AFTER_RUN_OLD := $(START_AFTER_RUN_BUILD)/before
START_AFTER_RUN_CASES := start:1:2 start:3:3 mbist:1:2 mbist:3:3

start-after-run-selftest: export START_AFTER_RUN_FIXED := $(START_AFTER_RUN_FIXED)
start-after-run-selftest: export START_AFTER_RUN_BEFORE := $(START_AFTER_RUN_BEFORE)
start-after-run-selftest: $(START_AFTER_RUN_BUILD)/cells.v
	rm -rf $(START_AFTER_RUN_OLD)/src
	mkdir -p $(START_AFTER_RUN_OLD)/src
	cp $$($(start_after_run_rtl)) $(START_AFTER_RUN_OLD)/src/
	python3 -c 'import os, sys; path = sys.argv[1]; text = open(path).read(); fixed = os.environ["START_AFTER_RUN_FIXED"]; \
	  count = text.count(fixed); \
	  count == 1 or sys.exit("start-after-run-selftest: the run end condition stands %d times in %s" % (count, path)); \
	  open(path, "w").write(text.replace(fixed, os.environ["START_AFTER_RUN_BEFORE"]))' $(START_AFTER_RUN_OLD)/src/row_sequencer.sv
	diff rtl/row_sequencer.sv $(START_AFTER_RUN_OLD)/src/row_sequencer.sv | grep "^[<>]"; \
	  test "$$(diff rtl/row_sequencer.sv $(START_AFTER_RUN_OLD)/src/row_sequencer.sv | grep -c '^[<>]')" = 2
	$(call start_after_run_build,$(START_AFTER_RUN_OLD),$(START_AFTER_RUN_OLD)/src)
	for item in $(START_AFTER_RUN_CASES); do \
	  request=$${item%%:*}; rest=$${item#*:}; first=$${rest%%:*}; offset=$${rest#*:}; \
	  log=$(START_AFTER_RUN_OLD)/$$request$$first.log; \
	  label=$$([ $$request = start ] && echo START || echo "MBIST start"); \
	  echo "+request=$$request +first_offset=$$first"; \
	  $(START_AFTER_RUN_OLD)/obj/bench +request=$$request +first_offset=$$first > $$log 2>&1; \
	  grep -E "$(START_AFTER_RUN_LINES)" $$log; \
	  if grep -q "^BENCH PASS$$" $$log; then echo "start-after-run passed the RTL before the fix"; exit 1; fi; \
	  grep -q "^ERROR .*: $$label decided at H+$$offset (edge [0-9]*) was accepted" $$log || \
	    { echo "start-after-run did not report the $$label taken at H+$$offset"; exit 1; }; \
	  if grep "^ERROR" $$log | grep -qv "decided at H+$$offset (edge"; then \
	    echo "start-after-run failed elsewhere than at H+$$offset"; exit 1; fi; \
	  echo "start-after-run fails on the $$label taken at H+$$offset, as it should"; \
	done
