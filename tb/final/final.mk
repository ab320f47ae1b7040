# MBIST and the TAP simulated in Verilator on the final netlists of both levels, without RTL,
# with the kit's cell functions and the project's SRAM model
FINAL_BUILD ?= build/final
FINAL_TOP_NETLIST ?= $(FLOW_BUILD)/surcoat_tdi/6_final.v
FINAL_SLICE_NETLIST ?= $(FLOW_BUILD)/tdi_slice/6_final.v
FINAL_THREADS ?= 3
FINAL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

FINAL_BENCH = $(FINAL_BUILD)/obj/final_mbist_tb
FINAL_SOURCES := tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/final/final_mbist_tb.sv
FINAL_FAULT_CASE := tests/cases/final_mbist_faults.txt
FINAL_WRONG_CASE := tests/cases/final_mbist_faults_wrong.txt

# A fault list as the plusargs take it, comma separated
final_faults = $(shell grep -v '^#' $(1) | paste -sd, -)

# The flow makes the netlists and this file never runs it, so a missing netlist fails here
final_netlists = for netlist in $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST); do \
  test -f $$netlist || { echo "final-mbist: missing netlist $$netlist"; exit 1; }; \
  done

# One run: its log, then its own lines and Verilator's wall time, and its verdict
final_run = $(FINAL_BENCH) $(2) > $(FINAL_BUILD)/$(1).log 2>&1; status=$$?; \
  grep -E "^(FIGURE|FAIL|FINAL|sram model|expect)|walltime" $(FINAL_BUILD)/$(1).log; \
  test $$status -eq 0 && grep -q "^FINAL MBIST PASS" $(FINAL_BUILD)/$(1).log

.PHONY: final-mbist final-mbist-selftest final-mbist-synth

# Cell functions come from the Liberty, since the kit's Verilog models race in zero delay behind
# the clock tree, where their registers update through primitives instead of non-blocking
# assignments. read_liberty leaves out the clock gate, which has its own model here.
$(FINAL_BUILD)/cells.v: tb/final/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(FINAL_LIBERTY); write_verilog -noattr $@"
	cat tb/final/sg13g2_slgcp_1.v >> $@

$(FINAL_BENCH): $(FINAL_BUILD)/cells.v $(FINAL_SOURCES) $(wildcard $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST))
	$(final_netlists)
	verilator --binary --timing --timescale 1ns/1ps -j $(FINAL_THREADS) --top-module final_mbist_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-LATCH -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(@D) -o final_mbist_tb \
	  $(FINAL_BUILD)/cells.v $(FINAL_SOURCES) $(FINAL_TOP_NETLIST) $(FINAL_SLICE_NETLIST) \
	  > $(FINAL_BUILD)/build.log 2>&1 || { tail -30 $(FINAL_BUILD)/build.log; exit 1; }
	grep "Walltime" $(FINAL_BUILD)/build.log

# Two passes over all 19 macros with no fault, the refusals and 1,023 passes, then two passes
# with the stuck cells of the fault case, each of which the SRAM model must have armed
final-mbist: $(FINAL_BENCH)
	$(final_netlists)
	$(call final_run,pass,)
	$(call final_run,fault,+sram_fault=$(call final_faults,$(FINAL_FAULT_CASE)) \
	  +expect_faults=$(call final_faults,$(FINAL_FAULT_CASE)))
	test "$$(grep -c '^sram model .* stuck at' $(FINAL_BUILD)/fault.log)" = "$$(grep -vc '^#' $(FINAL_FAULT_CASE))"

# The bench must fail on a wrong first failing address, and on a wrong IDCODE
final-mbist-selftest: $(FINAL_BENCH)
	$(final_netlists)
	if $(FINAL_BENCH) +sram_fault=$(call final_faults,$(FINAL_FAULT_CASE)) +expect_faults=$(call final_faults,$(FINAL_WRONG_CASE)) \
	  > $(FINAL_BUILD)/wrong_address.log 2>&1; then \
	  echo "final MBIST bench passed a wrong first failing address"; exit 1; fi
	grep "^FAIL" $(FINAL_BUILD)/wrong_address.log
	grep -q "^FAIL MBIST_STATUS after two passes: first failing address of macro 11 (u_slice2.u_sram3) is 1023, expected 1022" \
	  $(FINAL_BUILD)/wrong_address.log
	if $(FINAL_BENCH) +expect_idcode=15C7D003 > $(FINAL_BUILD)/wrong_idcode.log 2>&1; then \
	  echo "final MBIST bench passed a wrong IDCODE"; exit 1; fi
	grep "^FAIL" $(FINAL_BUILD)/wrong_idcode.log
	grep -q "^FAIL IDCODE after tap_trst_n captures" $(FINAL_BUILD)/wrong_idcode.log
	@echo "final MBIST bench fails on the wrong address and on the wrong IDCODE, as it should"

# CI has no final netlists, so it runs both on the synthesized netlists of its own flow run
final-mbist-synth:
	$(MAKE) --no-print-directory final-mbist final-mbist-selftest FINAL_BUILD=$(FINAL_BUILD)/synth \
	  FINAL_TOP_NETLIST=$(FLOW_BUILD)/surcoat_tdi/1_synth.v FINAL_SLICE_NETLIST=$(FLOW_BUILD)/tdi_slice/1_synth.v
