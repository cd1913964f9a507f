# ==============================================================================
# views.mk      hand-off views of the routed lpm_slice
# ==============================================================================

VIEWS_DIR ?= $(FLOW_ROOT)/build/views

.PHONY: views

# The views' SDC leaves out set_driving_cell, which the timing model would
# otherwise count into every arc.
$(VIEWS_DIR)/lpm_slice.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

views: $(VIEWS_DIR)/lpm_slice.sdc
	test -f $(FLOW_RESULTS)/6_final.odb || { echo "views: no routed layout"; exit 1; }
	for corner in SS TT FF; do \
	    VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS_DIR)/lpm_slice.sdc VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_DIR) \
	    $(PNR_EXE) -exit $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/lpm_slice.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/lpm_slice.spef
	cp constraints/func.sdc $(VIEWS_DIR)/lpm_slice_func.sdc
	cp constraints/shift.sdc $(VIEWS_DIR)/lpm_slice_shift.sdc
	ls -l $(VIEWS_DIR)
