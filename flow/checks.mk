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
