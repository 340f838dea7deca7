THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
DESIGN ?= pvm
BUILD_DIR ?= build/$(DESIGN)
SDC_FLOW ?= sdc/pvm_flow.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
CHECK_DB ?= $(BUILD_DIR)/place_global.odb
GLOBAL_PLACE_MODES ?=
CI_BUILD_DIR ?= build/ci/$(DESIGN)

export DESIGN THREADS FLOW_HOME BUILD_DIR SDC_FLOW GLOBAL_PLACE_MODES
export TMPDIR = /tmp

SHELL = bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD = openroad -no_init -exit
RTL = $(sort $(wildcard rtl/*.sv rtl/*.svh))
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(wildcard flow/$(DESIGN).tcl)

.PHONY: ci synth floorplan pdn place_global place cts repair route_global route balance trim eco leakage final gds signoff ci-flow check-floorplan early image clean-flow

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place_global: $(BUILD_DIR)/place_global.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
repair: $(BUILD_DIR)/repair.odb
route_global: $(BUILD_DIR)/route_global.odb
route: $(BUILD_DIR)/route.odb
balance: $(BUILD_DIR)/balance.odb
trim: $(BUILD_DIR)/trim.odb
eco: $(BUILD_DIR)/eco.odb
leakage: $(BUILD_DIR)/leakage.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/synth.v: $(RTL) flow/synth.tcl flow/settings.tcl
	mkdir -p $(BUILD_DIR)
	yosys -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macro_row.tcl flow/pins.tcl flow/pin_plan.tcl flow/scan.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/pdn.odb flow/place_global.tcl flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/place_global.tcl 2>&1 | tee $(BUILD_DIR)/place_global.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place_global.odb flow/place.tcl flow/report.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/repair.odb: $(BUILD_DIR)/cts.odb flow/repair.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD_DIR)/repair.log

$(BUILD_DIR)/route_global.odb: $(BUILD_DIR)/repair.odb flow/route_global.tcl flow/buffer_chains.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/route_global.tcl 2>&1 | tee $(BUILD_DIR)/route_global.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route_global.odb flow/route.tcl flow/extract.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log

# The tree's flavours are trimmed on the extracted wires of the routed
# database before the ECO. pvm_l8 first balances its clock leaves again on
# the routed database, and trims after that.
ifeq ($(DESIGN),pvm_l8)
TRIM_FROM = balance
else
TRIM_FROM = route
endif

$(BUILD_DIR)/balance.odb: $(BUILD_DIR)/route.odb flow/clock_balance.tcl flow/clock_procs.tcl flow/routed.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/clock_balance.tcl 2>&1 | tee $(BUILD_DIR)/balance.log

$(BUILD_DIR)/trim.odb: $(BUILD_DIR)/$(TRIM_FROM).odb flow/clock_trim.tcl flow/clock_procs.tcl flow/routed.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(BUILD_DIR)/trim.log

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/trim.odb flow/eco.tcl flow/routed.tcl flow/buffer_chains.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log

# leakage recovery: the swaps are chosen on extracted wires in one session and
# applied to the routed database in a second, since extraction drops the
# router's patches from the database it reads
$(BUILD_DIR)/leakage.odb: $(BUILD_DIR)/eco.odb flow/leakage.tcl flow/extract.tcl $(FLOW_COMMON) $(SDC_FLOW) sdc/pvm_func.sdc sdc/pvm_common.sdc
	LEAKAGE_STEP=choose $(OPENROAD) flow/leakage.tcl 2>&1 | tee $(BUILD_DIR)/leakage.log
	LEAKAGE_STEP=apply $(OPENROAD) flow/leakage.tcl 2>&1 | tee -a $(BUILD_DIR)/leakage.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/leakage.odb flow/final.tcl flow/extract.tcl flow/report.tcl $(FLOW_COMMON)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/final.log

# GDS streamed by the flow's own merge script, with the macros left as
# abstracts since the kit has no layout for them
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/gds.log

# the whole flow to GDS, the sign-off command and the project's own checks
signoff:
	bash scripts/signoff.sh

# the floorplan and scan targets, on the globally placed design unless CHECK_DB
# names another; the database is taken as it stands, so a missing one fails
check-floorplan:
	CHECK_DB=$(CHECK_DB) $(if $(findstring place_global,$(CHECK_DB)),CHECK_GLOBAL=1) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place_global.odb

# every CI step, with one result line at the end
ci:
	bash scripts/ci.sh

# CI places without the timing-driven iterations, which take ten minutes at this size
ci-flow:
	$(MAKE) place_global BUILD_DIR=$(CI_BUILD_DIR) GLOBAL_PLACE_MODES=-routability_driven
	$(MAKE) check-floorplan BUILD_DIR=$(CI_BUILD_DIR) CHECK_DB=$(CI_BUILD_DIR)/place_global.odb
	$(MAKE) early BUILD_DIR=$(CI_BUILD_DIR)

# the layout picture of the final stage, or of any other (make build/pvm/place.png)
image: $(BUILD_DIR)/final.png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/image.tcl flow/image.py
	IMAGE_DB=$< IMAGE_BOXES=$(BUILD_DIR)/$*_boxes.txt $(OPENROAD) flow/image.tcl
	IMAGE_BOXES=$(BUILD_DIR)/$*_boxes.txt IMAGE_FILE=$@ IMAGE_WIDTH=1600 klayout -zz -r flow/image.py

clean-flow:
	rm -rf $(BUILD_DIR)

include flow/checks.mk
include flow/views.mk
