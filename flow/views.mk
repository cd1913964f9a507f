# ==============================================================================
# views.mk      hand-off views of the routed lpm_slice
# ==============================================================================

VIEWS_DIR    ?= $(FLOW_ROOT)/build/views
VIEW_BUDGETS  = $(VIEWS_DIR)/budgets

.PHONY: views

views:
	for file in 6_final.odb 6_final.def 6_final.spef 6_final.gds; do \
	    test -f $(FLOW_RESULTS)/$$file || { echo "views: no $$file of the routed layout"; exit 1; }; \
	done
	mkdir -p $(VIEW_BUDGETS)

# Plain constraints of each mode, with the port budgets as numbers. The clock
# arrivals are read in openroad from the final DEF, as sign-off reads them.
	for mode in func shift; do \
	    for corner in SS FF; do \
	        BUDGET_MODE=$$mode BUDGET_SOURCE=$(FLOW_ROOT)/constraints/$$mode.sdc BUDGET_CORNER=$$corner \
	        BUDGET_PLATFORM=$(FLOW_PLATFORM) BUDGET_DEF=$(FLOW_RESULTS)/6_final.def \
	        BUDGET_SPEF=$(FLOW_RESULTS)/6_final.spef BUDGET_OUT=$(VIEW_BUDGETS) \
	        openroad -no_splash -exit $(FLOW_ROOT)/flow/port_budgets.tcl > $(VIEW_BUDGETS)/$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(VIEW_BUDGETS)/$${mode}_$$corner.log; exit 1; }; \
	        grep '^port_budgets:' $(VIEW_BUDGETS)/$${mode}_$$corner.log; \
	    done; \
	    BUDGET_MODE=$$mode BUDGET_SOURCE=$(FLOW_ROOT)/constraints/$$mode.sdc BUDGET_ARRIVALS=$(VIEW_BUDGETS) \
	    BUDGET_SDC=$(VIEWS_DIR)/lpm_slice_$$mode.sdc tclsh $(FLOW_ROOT)/flow/port_budgets.tcl || exit 1; \
	done

# The timing models are written without set_driving_cell, which they would
# otherwise count into every arc.
	grep -v '^set_driving_cell' $(VIEWS_DIR)/lpm_slice_func.sdc > $(VIEWS_DIR)/lpm_slice.sdc

# Timing model of each corner, abstract and netlists
	for corner in SS TT FF; do \
	    VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS_DIR)/lpm_slice.sdc VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_DIR) \
	    $(PNR_EXE) -exit $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/lpm_slice.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/lpm_slice.spef
	ls -l $(VIEWS_DIR)
