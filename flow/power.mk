# Imaging power of both levels on their final databases, and the march and imaging figures side by side

POWER_THREADS ?= 4
POWER_SIGNOFF ?= build/signoff
POWER_BUILD ?= build/power

.PHONY: power-imaging power-table power-table-selftest

# The partition's run also judges its GDS in lvs, because the top counts a partition run only
# where that run read the partition's GDS. The top then takes the partition's imaging report.
power-imaging:
	signoff run signoff/tdi_slice.imaging.toml --only power,lvs -j $(POWER_THREADS) --out $(POWER_SIGNOFF)/tdi_slice.imaging
	signoff run signoff/surcoat_tdi.imaging.toml --only power -j $(POWER_THREADS) --out $(POWER_SIGNOFF)/surcoat_tdi.imaging

POWER_REPORTS = $(foreach level,$(LEVELS),$(level) $(POWER_SIGNOFF)/$(level)/report.json $(POWER_SIGNOFF)/$(level).imaging/report.json)

power-table:
	python3 scripts/power_windows.py $(POWER_REPORTS)

# The table must stop on a report without its total power, on a missing report, and on a top
# whose partitions count nothing
power-table-selftest:
	mkdir -p $(POWER_BUILD)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_SIGNOFF)/tdi_slice/report.json $(POWER_BUILD)/no_total.json
	if python3 scripts/power_windows.py tdi_slice $(POWER_SIGNOFF)/tdi_slice/report.json $(POWER_BUILD)/no_total.json > $(POWER_BUILD)/no_total.log 2>&1; then \
	  echo "power table passed a report without its total"; exit 1; fi
	grep -q "no figure power_mw" $(POWER_BUILD)/no_total.log
	if python3 scripts/power_windows.py tdi_slice $(POWER_SIGNOFF)/tdi_slice/report.json $(POWER_BUILD)/missing/report.json > $(POWER_BUILD)/missing.log 2>&1; then \
	  echo "power table passed a missing report"; exit 1; fi
	grep -q "No such file" $(POWER_BUILD)/missing.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["power"]["notes"].append("the power of tdi_slice is only what Liberty and power.macro_mw state"); json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_SIGNOFF)/surcoat_tdi/report.json $(POWER_BUILD)/no_partition.json
	if python3 scripts/power_windows.py surcoat_tdi $(POWER_SIGNOFF)/surcoat_tdi/report.json $(POWER_BUILD)/no_partition.json > $(POWER_BUILD)/no_partition.log 2>&1; then \
	  echo "power table passed a top without its partitions' power"; exit 1; fi
	grep -q "tdi_slice counted without a run of its own" $(POWER_BUILD)/no_partition.log
	@echo "power table stops on every bad input, as it should"
