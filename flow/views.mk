# ==============================================================================
# views.mk      hand-off views of the routed part
# ==============================================================================

VIEWS_DIR    ?= $(FLOW_ROOT)/build/views$(PART_SUFFIX)
VIEW_BUDGETS  = $(VIEWS_DIR)/budgets

.PHONY: views

views: $(foreach grade,$(GRADES),$(CONSTRAINTS_BUILD)/func_$(grade).sdc $(CONSTRAINTS_BUILD)/shift_$(grade).sdc)
	for file in 6_final.odb 6_final.def 6_final.spef 6_final.gds; do \
	    test -f $(FLOW_RESULTS)/$$file || { echo "views: no $$file of the routed layout"; exit 1; }; \
	done

# Plain constraints of each grade and mode, with the port budgets as numbers,
# the two grades side by side. The clock arrivals are read in openroad from
# the final DEF, as sign-off reads them.
	rm -f $(VIEWS_DIR)/$(PART_TOP)*
	for grade in $(GRADES); do ( \
	    mkdir -p $(VIEW_BUDGETS)/$$grade; \
	    for mode in func shift; do \
	        source=$(CONSTRAINTS_BUILD)/$${mode}_$$grade.sdc; \
	        for corner in SS FF; do \
	            BUDGET_MODE=$$mode BUDGET_SOURCE=$$source BUDGET_CORNER=$$corner \
	            BUDGET_PLATFORM=$(FLOW_PLATFORM) BUDGET_DEF=$(FLOW_RESULTS)/6_final.def \
	            BUDGET_SPEF=$(FLOW_RESULTS)/6_final.spef BUDGET_OUT=$(VIEW_BUDGETS)/$$grade \
	            openroad -no_splash -exit $(FLOW_ROOT)/flow/port_budgets.tcl \
	                > $(VIEW_BUDGETS)/$$grade/$${mode}_$$corner.log 2>&1 \
	                || { tail -20 $(VIEW_BUDGETS)/$$grade/$${mode}_$$corner.log; exit 1; }; \
	            grep '^port_budgets:' $(VIEW_BUDGETS)/$$grade/$${mode}_$$corner.log; \
	        done; \
	        BUDGET_MODE=$$mode BUDGET_SOURCE=$$source BUDGET_ARRIVALS=$(VIEW_BUDGETS)/$$grade \
	        BUDGET_SDC=$(VIEWS_DIR)/$(PART_TOP)_$${mode}_$$grade.sdc tclsh $(FLOW_ROOT)/flow/port_budgets.tcl || exit 1; \
	    done ) & \
	done; \
	for grade in $(GRADES); do wait -n || exit 1; done

# The timing models are written from the layout grade's constraints without
# set_driving_cell, which they would otherwise count into every arc. Their
# arcs do not depend on the period.
	grep -v '^set_driving_cell' $(VIEWS_DIR)/$(PART_TOP)_func_$(LAYOUT_GRADE).sdc > $(VIEWS_DIR)/$(PART_TOP).sdc

# Timing model of each corner, abstract and netlists
	for corner in SS TT FF; do \
	    VIEW_PLATFORM=$(FLOW_PLATFORM) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS_DIR)/$(PART_TOP).sdc VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_DIR) VIEW_MACROS="$(PART_MACROS)" \
	    $(PNR_EXE) -exit $(FLOW_ROOT)/flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done

	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(PART_TOP).gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/$(PART_TOP).spef
	ls -l $(VIEWS_DIR)
