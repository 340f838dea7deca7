VIEWS_DIR ?= $(BUILD_DIR)/views

.PHONY: views views-abstract views-ss views-ff views-files

# hand-off views of the final stage
views: views-abstract views-ss views-ff views-files

# None of these depends on the final database, so a missing one fails the
# target instead of starting the flow.
views-abstract:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER= $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

views-ss views-ff: views-%:
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log

views-files:
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/pvm.v
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/pvm.spef
	cp $(BUILD_DIR)/final.gds $(VIEWS_DIR)/pvm.gds
	python3 scripts/vt_leakage.py $(BUILD_DIR)/final.v $(PLATFORM_DIR)/lib/NLDM > $(VIEWS_DIR)/pvm_vt_leakage.txt
