# Scan chains of both levels: stitching by placement, chain files and the shift simulation

SCAN_BUILD := build/scan
SCAN_SIM_THREADS := 2
SCAN_SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

# The flow stitches the chains (stage 3_2_scan_stitch). Its stitched or a later database gives
# the chain file and the netlist that the flush simulates: the partition's stitched database,
# and the top's final one, since the top's patch may give a chain another first register
# (flow/scripts/surcoat_tdi/port_clocks.tcl).
SCAN_DB_tdi_slice ?= $(FLOW_BUILD)/tdi_slice/3_2_scan_stitch.odb
SCAN_DB_surcoat_tdi ?= $(FLOW_BUILD)/surcoat_tdi/6_final.odb
SCAN_NETLIST_tdi_slice ?= $(SCAN_BUILD)/tdi_slice/tdi_slice.v
SCAN_NETLIST_surcoat_tdi ?= $(SCAN_BUILD)/surcoat_tdi/surcoat_tdi.v

# The top's chains continue through the partition's own segments
SCAN_PARTITION_CHAINS := $(FLOW_PARTITION_CHAINS)
SCAN_PARTITION_tdi_slice :=
SCAN_PARTITION_surcoat_tdi := $(SCAN_PARTITION_CHAINS)

# Inputs held during shift, every other input at 0
SCAN_HOLD_tdi_slice := rst_n=1 test_mode=1 scan_en=1
SCAN_HOLD_surcoat_tdi := rst_n=1 ring_rst_n=1 tap_trst_n=1 test_mode=1 scan_en=1
SCAN_FLUSH_NETLISTS_tdi_slice = $(SCAN_NETLIST_tdi_slice)
SCAN_FLUSH_NETLISTS_surcoat_tdi = $(SCAN_NETLIST_surcoat_tdi) $(SCAN_NETLIST_tdi_slice)

scan_flush = scripts/scan_flush --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) --chains $(3) \
  $(foreach hold,$(SCAN_HOLD_$(1)),--set $(hold)) --macro-liberty $(SCAN_SRAM_LIBERTY) \
  --threads $(SCAN_SIM_THREADS) --work $(4)

define scan_level
$(SCAN_BUILD)/$(1)/$(1).chains: $(SCAN_DB_$(1)) scripts/write_scan_chains.tcl $(SCAN_PARTITION_$(1))
	mkdir -p $$(@D)
	SCAN_DB=$$< SCAN_CHAINS=$$@ SCAN_PARTITION_CHAINS=$(SCAN_PARTITION_$(1)) \
	  openroad -exit -no_splash scripts/write_scan_chains.tcl

$(SCAN_BUILD)/$(1)/$(1).v: $(SCAN_DB_$(1))
	mkdir -p $$(@D)
	echo "read_db $$<; write_verilog $$@" > $(SCAN_BUILD)/$(1)/write_netlist.tcl
	openroad -exit -no_splash $(SCAN_BUILD)/$(1)/write_netlist.tcl

.PHONY: scan-chains-$(1) scan-flush-$(1)
scan-chains-$(1): $(SCAN_BUILD)/$(1)/$(1).chains

scan-flush-$(1): $(SCAN_FLUSH_NETLISTS_$(1)) $(SCAN_BUILD)/$(1)/$(1).chains scripts/scan_flush
	$(call scan_flush,$(1),$(SCAN_FLUSH_NETLISTS_$(1)),$(SCAN_BUILD)/$(1)/$(1).chains,$(SCAN_BUILD)/$(1)/flush)
endef

$(eval $(call scan_level,tdi_slice))
$(eval $(call scan_level,surcoat_tdi))

# The flush must fail on a partition netlist whose scan inputs of two chains are swapped, and
# on a chain file that lists two neighbouring registers of chain 2 the wrong way round
.PHONY: scan-flush-selftest scan
scan-flush-selftest: $(SCAN_NETLIST_tdi_slice) $(SCAN_BUILD)/tdi_slice/tdi_slice.chains scripts/scan_flush scripts/swap_scan_inputs \
  scripts/swap_chain_cells
	mkdir -p $(SCAN_BUILD)/selftest
	scripts/swap_scan_inputs $(SCAN_NETLIST_tdi_slice) $(SCAN_BUILD)/tdi_slice/tdi_slice.chains $(SCAN_BUILD)/selftest/tdi_slice.v
	if $(call scan_flush,tdi_slice,$(SCAN_BUILD)/selftest/tdi_slice.v,$(SCAN_BUILD)/tdi_slice/tdi_slice.chains,$(SCAN_BUILD)/selftest/flush) \
	  > $(SCAN_BUILD)/selftest/flush.log 2>&1; then \
	  echo "scan flush passed a netlist with swapped scan inputs"; exit 1; fi
	grep "^FAIL chain" $(SCAN_BUILD)/selftest/flush.log
	grep -q "^FAIL chain 0:" $(SCAN_BUILD)/selftest/flush.log
	grep -q "^FAIL chain 1:" $(SCAN_BUILD)/selftest/flush.log
	scripts/swap_chain_cells $(SCAN_BUILD)/tdi_slice/tdi_slice.chains $(SCAN_BUILD)/selftest/swapped.chains
	if $(call scan_flush,tdi_slice,$(SCAN_NETLIST_tdi_slice),$(SCAN_BUILD)/selftest/swapped.chains,$(SCAN_BUILD)/selftest/order) \
	  > $(SCAN_BUILD)/selftest/order.log 2>&1; then \
	  echo "scan flush passed a chain file with two registers swapped"; exit 1; fi
	grep "^FAIL chain" $(SCAN_BUILD)/selftest/order.log
	test "$$(grep -c '^FAIL chain' $(SCAN_BUILD)/selftest/order.log)" = 1
	grep -q "^FAIL chain 2: " $(SCAN_BUILD)/selftest/order.log
	@echo "scan flush fails on the swapped scan inputs and on the swapped chain file, as it should"

scan: scan-flush-tdi_slice scan-flush-surcoat_tdi scan-flush-selftest
