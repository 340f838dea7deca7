VIEWS_DIR ?= $(BUILD_DIR)/views

# pvm's views stay where release 1.0 put them
ifeq ($(DESIGN),pvm)
COMMITTED_VIEWS ?= views
else
COMMITTED_VIEWS ?= views/$(DESIGN)
endif

.PHONY: views views-abstract views-ss views-ff views-files views-sdc-func views-sdc-shift views-handoff views-commit

# hand-off views of the final stage
views: views-abstract views-ss views-ff views-files views-sdc-func views-sdc-shift
	$(MAKE) views-handoff

# None of these depends on the final database, so a missing one fails the
# target instead of starting the flow.
views-abstract:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER= $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

# write_timing_model leaves the block's derates out of the setup and hold
# values and fills each clock-to-output table from the latest path, so a
# second session measures every port arc flat and the model takes those.
views-ss views-ff: views-%:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* $(OPENROAD) scripts/port_timing.tcl 2>&1 | tee $(VIEWS_DIR)/ports_$*.log
	tclsh scripts/timing_model.tcl $(VIEWS_DIR)/$(DESIGN)_$*_written.lib $(VIEWS_DIR)/$(DESIGN)_$*_ports.txt \
	  $(VIEWS_DIR)/$(DESIGN)_$*.lib

# each mode's constraints as one flat SDC, a session a mode
views-sdc-func views-sdc-shift: views-sdc-%:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=ss VIEWS_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/sdc_$*.log

# The small views, each with a header naming its generator and the last
# commit that changed the flow's inputs, so that a rebuild of any later
# commit with the same inputs writes them byte for byte. Sign-off compares
# the committed copies with these ([[rebuilt]] in each block's sign-off
# configuration).
VIEW_INPUTS = Makefile design.json flow models rtl sdc scripts/port_timing.tcl scripts/timing_model.tcl \
  scripts/vt_leakage.py scripts/stamp_views.py
ifneq ($(DESIGN),pvm)
VIEW_INPUTS += design_$(DESIGN).json
endif
views-handoff:
	python3 scripts/stamp_views.py $(DESIGN) $(VIEWS_DIR) $(VIEWS_DIR)/handoff \
	  "$$(git log -1 --format=%h -- $(VIEW_INPUTS))"

# after a release build: the stamped views into the repository
views-commit:
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/handoff/* $(COMMITTED_VIEWS)/

views-files:
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	python3 scripts/vt_leakage.py $(BUILD_DIR)/final.v $(PLATFORM_DIR)/lib/NLDM > $(VIEWS_DIR)/$(DESIGN)_vt_leakage.txt

# The views against flat timing of the netlist and SPEF, one session a
# corner, and the abstract read back. Every check runs, one after the
# other, before the target fails.
PLANNED_PINS ?=

.PHONY: views-check views-check-ss views-check-ff views-check-lef

views-check:
	status=0; \
	VIEWS_DIR=$(VIEWS_DIR) PLANNED_PINS=$(PLANNED_PINS) $(OPENROAD) scripts/check_lef.tcl 2>&1 \
	  | tee $(VIEWS_DIR)/check_lef.log || status=1; \
	for corner in ss ff; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner sta -no_init -exit scripts/check_views.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/check_$$corner.log || status=1; \
	done; \
	exit $$status

views-check-ss views-check-ff: views-check-%:
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* sta -no_init -exit scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check_$*.log

views-check-lef:
	VIEWS_DIR=$(VIEWS_DIR) PLANNED_PINS=$(PLANNED_PINS) $(OPENROAD) scripts/check_lef.tcl 2>&1 | tee $(VIEWS_DIR)/check_lef.log
