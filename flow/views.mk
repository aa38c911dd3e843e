# Hand-off views
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 2

# Final databases that the views are taken from
# They are read as inputs and are never targets, so the views cannot start
# the flow, whose top stages go by file dates and would run again on a fresh
# checkout.
VIEWS_SLICE_FINAL ?= $(VIEWS_ROOT)/build/dcc_slice
VIEWS_TOP_FINAL ?= $(VIEWS_ROOT)/build/dcc

VIEWS_SCRIPT = cd $(VIEWS_ROOT) && VIEWS_THREADS=$(VIEWS_THREADS) bash flow/views/views.sh

.PHONY: views-fault

# Write both levels' views, the slice's first
# The top's constraints are read back with the slice's Liberty view.
views:
	$(VIEWS_SCRIPT) dcc_slice $(VIEWS_SLICE_FINAL) $(VIEWS_OUT)
	$(VIEWS_SCRIPT) dcc $(VIEWS_TOP_FINAL) $(VIEWS_OUT) $(VIEWS_OUT)/dcc_slice

# Show that the read-back fails on a faulty SDC
# The check must fail and name both the sourced sign-off file and the port
# that the slice does not have.
VIEWS_FAULTY_SDC := $(VIEWS_ROOT)/tests/cases/views/dcc_slice_func_faulty.sdc
VIEWS_FAULT_WORK := $(VIEWS_OUT)/work/fault
VIEWS_FAULT_LOG := $(VIEWS_FAULT_WORK)/check.log
views-fault:
	@test -s $(VIEWS_OUT)/dcc_slice/dcc_slice.v \
	  || { echo "views fault: FAIL no slice views in $(VIEWS_OUT)/dcc_slice, make views first"; exit 1; }
	@mkdir -p $(VIEWS_FAULT_WORK)
	@echo "views fault: reading $(VIEWS_FAULTY_SDC) back with the slice's views"
	@if cd $(VIEWS_ROOT) && VIEWS_LEVEL=dcc_slice VIEWS_CHECK_SDC=$(VIEWS_FAULTY_SDC) VIEWS_DIR=$(VIEWS_OUT)/dcc_slice \
	  VIEWS_WORK=$(VIEWS_FAULT_WORK) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views/check_sdc.tcl \
	  > $(VIEWS_FAULT_LOG) 2>&1; then \
	  grep '^sdc check:' $(VIEWS_FAULT_LOG); echo "views fault: FAIL the check passed a faulty SDC"; exit 1; \
	fi
	@grep '^sdc check:' $(VIEWS_FAULT_LOG)
	@grep -q '^sdc check: FAIL not an SDC command: source /opt/signoff/sdc.tcl' $(VIEWS_FAULT_LOG) \
	  || { echo "views fault: FAIL the check missed the sourced sign-off file"; exit 1; }
	@grep -q '^sdc check: FAIL reading the constraints gave [1-9][0-9]* warnings' $(VIEWS_FAULT_LOG) \
	  || { echo "views fault: FAIL the check missed the unmatched port"; exit 1; }
	@echo "views fault: the check failed as it must"
