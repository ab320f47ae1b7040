# Checks of our own beside sign-off's benches, each with its self-test on changed RTL
EXTRA_BUILD := build/extra_tests
EXTRA_THREADS ?= 4
EXTRA_CHANGE := python3 tb/extra/changed_rtl.py
EXTRA_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT

.PHONY: line-count-window line-count-window-selftest output-idle-proof output-idle-proof-selftest \
  output-idle-contract output-idle-contract-selftest

# LINE_COUNT window
WINDOW_BUILD := $(EXTRA_BUILD)/line_count_window
WINDOW_RTL := rtl/sync_2ff.sv rtl/out_packer.sv rtl/config_regs.sv
WINDOW_BENCH := tb/extra/line_count_window_tb.sv

# Build into folder $(1) from the RTL files $(2)
window_build = mkdir -p $(1) && \
  $(EXTRA_VERILATOR) -j $(EXTRA_THREADS) --top-module line_count_window_tb --Mdir $(1)/obj -o bench $(2) $(WINDOW_BENCH) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

line-count-window:
	$(call window_build,$(WINDOW_BUILD)/rtl,$(WINDOW_RTL))
	$(WINDOW_BUILD)/rtl/obj/bench > $(WINDOW_BUILD)/rtl/run.log 2>&1; status=$$?; \
	  grep -E "^(line|ERROR|BENCH)" $(WINDOW_BUILD)/rtl/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS$$" $(WINDOW_BUILD)/rtl/run.log && ! grep -q "^ERROR" $(WINDOW_BUILD)/rtl/run.log

# Two copies count one edge early and two count one edge late, in the packer and in the register
# file. Each must fail on that side of the window and nowhere else.
WINDOW_CHANGES := count_read_early:E+1 done_early:E+1 count_late:E+2 done_late:E+2

line-count-window-selftest:
	for pair in $(WINDOW_CHANGES); do \
	  change=$${pair%%:*}; edge=$${pair#*:}; folder=$(WINDOW_BUILD)/$$change; \
	  mkdir -p $$folder/src && cp $(WINDOW_RTL) $$folder/src/ && $(EXTRA_CHANGE) $$change $$folder/src || exit 1; \
	  $(call window_build,$$folder,$(addprefix $$folder/src/,$(notdir $(WINDOW_RTL)))); \
	  $$folder/obj/bench > $$folder/run.log 2>&1; \
	  grep -E "^(ERROR|BENCH)" $$folder/run.log; \
	  if grep -q "^BENCH PASS$$" $$folder/run.log; then echo "line-count-window passed $$change"; exit 1; fi; \
	  grep -q "^ERROR .*: LINE_COUNT served at $$edge of" $$folder/run.log || \
	    { echo "line-count-window did not fail $$change at $$edge"; exit 1; }; \
	  if grep "^ERROR" $$folder/run.log | grep -qv "LINE_COUNT served at $$edge of"; then \
	    echo "line-count-window failed $$change elsewhere than at $$edge"; exit 1; fi; \
	  echo "line-count-window fails $$change at $$edge only, as it should"; \
	done

# Top mutant 21, proven against the real output_idle under the output path's contract
OUTPUT_IDLE_BUILD := $(EXTRA_BUILD)/output_idle
OUTPUT_IDLE_SBY := formal/output_idle/output_idle.sby
OUTPUT_IDLE_SITE := output_idle <= (&intake_empty) && drain_idle && interp_idle && packer_empty;

# Task $(1) of the proof must end in $(2)
output_idle_task = mkdir -p $(OUTPUT_IDLE_BUILD) && \
  sby -f -d $(OUTPUT_IDLE_BUILD)/$(1) $(OUTPUT_IDLE_SBY) $(1) > $(OUTPUT_IDLE_BUILD)/$(1).log 2>&1; \
  grep -E "summary: (Elapsed clock|failed assertion)|DONE" $(OUTPUT_IDLE_BUILD)/$(1).log; \
  grep -q "DONE ($(2), rc=" $(OUTPUT_IDLE_BUILD)/$(1).log || { echo "output-idle-proof: task $(1) did not end in $(2)"; exit 1; }

output-idle-proof:
	grep -qF '$(OUTPUT_IDLE_SITE)' rtl/surcoat_tdi.sv || \
	  { echo "output-idle-proof: rtl/surcoat_tdi.sv no longer holds the line of mutant 21"; exit 1; }
	$(call output_idle_task,proof,PASS)

# On drain rounds of two words the same proof must pass, and fail without the group assumption
# or with the packer's term held instead
output-idle-proof-selftest:
	$(EXTRA_CHANGE) short_rounds $(OUTPUT_IDLE_BUILD)/short
	$(call output_idle_task,short_proof,PASS)
	$(call output_idle_task,short_late,FAIL)
	$(call output_idle_task,short_packer,FAIL)

# The contract checked by a monitor bound into the top, on every run of the top's testbench
CONTRACT_BUILD := $(OUTPUT_IDLE_BUILD)/contract
CONTRACT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CONTRACT_DESIGN := designs/surcoat_tdi.json
CONTRACT_SOURCES := tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv formal/output_idle/output_path_contract.sv \
  tb/extra/output_path_monitor.sv tb/surcoat_tdi_tb_pkg.sv tb/adc_model.sv tb/surcoat_tdi_tb.sv
contract_rtl = python3 -c 'import json; print(" ".join(json.load(open("$(CONTRACT_DESIGN)"))["files"]))'

# Cell functions from the Liberty, as for the final-netlist bench, with its clock gate model
$(CONTRACT_BUILD)/cells.v: tb/final/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CONTRACT_LIBERTY); write_verilog -noattr $@"
	cat tb/final/sg13g2_slgcp_1.v >> $@

# The testbench's runs, each with the first clock's period added last, as sign-off runs them
$(CONTRACT_BUILD)/runs.txt: $(CONTRACT_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json; design = json.load(open("$<")); period = design["clocks"][0]["period_ns"]; \
	  print("\n".join("%s +period_ns=%s" % (plusargs, period) for plusargs in design["bench"]["plusargs"]))' > $@
	test -s $@

# Build into folder $(1) from the RTL files in folder $(2)
contract_build = mkdir -p $(1) && \
  $(EXTRA_VERILATOR) -j $(EXTRA_THREADS) --top-module surcoat_tdi_tb --Mdir $(1)/obj -o bench $(CONTRACT_BUILD)/cells.v \
  $$(for file in $$($(contract_rtl)); do echo $(2)/$$(basename $$file); done) $(CONTRACT_SOURCES) \
  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# Fault plusargs hold a star, so globbing is off
output-idle-contract: $(CONTRACT_BUILD)/cells.v $(CONTRACT_BUILD)/runs.txt
	$(call contract_build,$(CONTRACT_BUILD),rtl)
	set -f; status=0; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); log=$(CONTRACT_BUILD)/run$$number.log; \
	  $(CONTRACT_BUILD)/obj/bench $$plusargs > $$log 2>&1; result=$$?; \
	  echo "$$plusargs: $$(grep -E '^(BENCH|OUTPUT PATH CONTRACT)' $$log | tr '\n' ' ')"; \
	  if [ $$result -ne 0 ] || ! grep -q "^BENCH PASS$$" $$log || ! grep -q "^OUTPUT PATH CONTRACT PASS" $$log; then status=1; fi; \
	done < $(CONTRACT_BUILD)/runs.txt; \
	exit $$status

# Change $(1) must break the rule that the monitor reports as $(2), in the workload run
contract_selftest = folder=$(CONTRACT_BUILD)_$(1); \
  mkdir -p $$folder/src && cp $$($(contract_rtl)) $$folder/src/ && $(EXTRA_CHANGE) $(1) $$folder/src || exit 1; \
  $(call contract_build,$$folder,$$folder/src); \
  $$folder/obj/bench $$(grep -m 1 "test=workload" $(CONTRACT_BUILD)/runs.txt) > $$folder/workload.log 2>&1; \
  grep -m 3 "^OUTPUT PATH CONTRACT FAIL" $$folder/workload.log; \
  grep -q "^OUTPUT PATH CONTRACT FAIL .*$(2)" $$folder/workload.log || { echo "output path contract passed $(1)"; exit 1; }; \
  echo "output path contract fails $(1), as it should"

output-idle-contract-selftest: $(CONTRACT_BUILD)/cells.v $(CONTRACT_BUILD)/runs.txt
	$(call contract_selftest,slow_drain,not complete when its frame could start)
	$(call contract_selftest,idle_without_drain,partition idle in the middle of a round)
