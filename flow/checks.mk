SCAN_DB ?= $(BUILD_DIR)/place.odb
SCAN_WORK ?= $(BUILD_DIR)/scan_shift
SCAN_JOBS ?= 2

.PHONY: xcheck scan-shift

# four-state reset check of the RTL in Icarus
xcheck:
	scripts/xcheck.sh

# The database is taken as it stands, so a missing one fails the check
# instead of starting the flow.
scan-shift:
	python3 scripts/scan_shift.py --db $(SCAN_DB) --work $(SCAN_WORK) --jobs $(SCAN_JOBS) \
	  $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

# Vt mix and clock tree, on the final stage unless VT_DB or CHECK_STAGE
# names another. Neither depends on its database, so a missing one fails
# the check instead of starting the flow.
VT_DB ?= $(BUILD_DIR)/final.odb
CHECK_STAGE ?= final
CHECK_SPEF ?= $(if $(filter final,$(CHECK_STAGE)),$(BUILD_DIR)/final.spef)

.PHONY: vt-mix vt-leakage clock-check

vt-mix:
	CHECK_DB=$(VT_DB) $(OPENROAD) scripts/check_vt_mix.tcl 2>&1 | tee $(BUILD_DIR)/check_vt_mix.log

clock-check:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_SPEF) \
	  $(OPENROAD) scripts/check_clocks.tcl 2>&1 | tee $(BUILD_DIR)/check_clocks_$(CHECK_STAGE).log

# per-Vt cell count and leakage of the final netlist, from the kit's Liberty
VT_NETLIST ?= $(BUILD_DIR)/final.v
vt-leakage:
	python3 scripts/vt_leakage.py $(VT_NETLIST) $(PLATFORM_DIR)/lib/NLDM 2>&1 | tee $(BUILD_DIR)/vt_leakage.txt

# hold buffers by the kind of path that they pad, on the final stage unless
# HOLD_DB names another
HOLD_DB ?= $(BUILD_DIR)/final.odb

.PHONY: hold-census

hold-census:
	CHECK_DB=$(HOLD_DB) $(OPENROAD) scripts/hold_census.tcl 2>&1 | tee $(BUILD_DIR)/hold_census_$(notdir $(basename $(HOLD_DB))).txt

# worst scan_en paths in shift, setup at SS and hold at FF, on the final stage
.PHONY: scan-en-timing

scan-en-timing:
	$(OPENROAD) scripts/scan_en_timing.tcl 2>&1 | tee $(BUILD_DIR)/scan_en_timing.txt
