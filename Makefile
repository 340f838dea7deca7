THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/pvm
SDC_FUNC ?= sdc/pvm_func.sdc
SIGNOFF_CONFIG ?= signoff/pvm.toml
CHECK_DB ?= $(BUILD_DIR)/place_global.odb
GLOBAL_PLACE_MODES ?=
CI_BUILD_DIR ?= build/ci

export THREADS FLOW_HOME BUILD_DIR SDC_FUNC GLOBAL_PLACE_MODES
export TMPDIR = /tmp

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD = openroad -no_init -exit
RTL = $(sort $(wildcard rtl/*.sv))
FLOW_COMMON = flow/settings.tcl flow/load.tcl

.PHONY: ci synth floorplan pdn place_global place cts ci-flow check-floorplan early image clean-flow

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place_global: $(BUILD_DIR)/place_global.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb

$(BUILD_DIR)/synth.v: $(RTL) flow/synth.tcl flow/settings.tcl
	mkdir -p $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macro_row.tcl flow/pins.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FUNC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/pdn.odb flow/place_global.tcl flow/pins.tcl flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(BUILD_DIR)/place_global.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place_global.odb flow/place.tcl flow/report.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FUNC)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

# the floorplan and scan targets, on the globally placed design unless CHECK_DB names another
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(if $(findstring place_global,$(CHECK_DB)),CHECK_GLOBAL=1) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

early: $(BUILD_DIR)/place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place_global.odb

# every CI step, with one result line at the end
ci:
	bash scripts/ci.sh

# CI places without the timing-driven iterations, which take ten minutes at this size
ci-flow:
	$(MAKE) place_global BUILD_DIR=$(CI_BUILD_DIR) GLOBAL_PLACE_MODES=-routability_driven
	$(MAKE) check-floorplan BUILD_DIR=$(CI_BUILD_DIR) CHECK_DB=$(CI_BUILD_DIR)/place_global.odb
	$(MAKE) early BUILD_DIR=$(CI_BUILD_DIR)

image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.tcl flow/image.py
	IMAGE_DB=$< IMAGE_BOXES=$(BUILD_DIR)/place_boxes.txt $(OPENROAD) flow/image.tcl
	IMAGE_BOXES=$(BUILD_DIR)/place_boxes.txt IMAGE_FILE=$@ IMAGE_WIDTH=1600 klayout -zz -r flow/image.py

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/checks.mk
