# Own checks
OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
OWN_BUILD ?= $(OWN_ROOT)/build/own
OWN_THREADS ?= 1
OWN_SCRIPTS := $(OWN_ROOT)/scripts/own

# Inputs
# Each check reads the latest database of a level, the routed one once it
# exists. Missing inputs fail the check; build them with the level's flow.
OWN_SLICE_DIR ?= $(OWN_ROOT)/build/dcc_slice
OWN_TOP_DIR ?= $(OWN_ROOT)/build/dcc
OWN_SLICE_SYNTH ?= $(OWN_SLICE_DIR)/synth.v
OWN_TOP_SYNTH ?= $(OWN_TOP_DIR)/synth.v
OWN_SLICE_DB ?= $(firstword $(wildcard $(OWN_SLICE_DIR)/final.odb) $(OWN_SLICE_DIR)/placed.odb)
OWN_TOP_DB ?= $(firstword $(wildcard $(OWN_TOP_DIR)/final.odb) $(OWN_TOP_DIR)/placed.odb)

# Flat timing reads what sign-off wrote for each level
OWN_SLICE_SIGNOFF ?= $(OWN_ROOT)/build/signoff/dcc_slice
OWN_TOP_SIGNOFF ?= $(OWN_ROOT)/build/signoff/dcc
OWN_CORNERS ?= SS FF
OWN_MODES ?= func shift

OWN_PYTHON = openroad -python -threads $(OWN_THREADS) -exit
OWN_CHECKS := own-reset-sim own-scan-shift own-slvt own-hold-buffers own-utilization own-ir-bumps own-flat-timing

.PHONY: own-checks $(OWN_CHECKS) own-reset-sim-slice own-reset-sim-top own-scan-shift-slice own-scan-shift-top

# Four-state reset simulation of each synthesized level
own-reset-sim: own-reset-sim-slice own-reset-sim-top

own-reset-sim-slice:
	bash $(OWN_SCRIPTS)/reset_sim.sh slice $(OWN_SLICE_SYNTH) $(OWN_BUILD)/reset_sim/slice

own-reset-sim-top:
	bash $(OWN_SCRIPTS)/reset_sim.sh top $(OWN_TOP_SYNTH) $(OWN_SLICE_SYNTH) $(OWN_BUILD)/reset_sim/top

# Scan shift through every chain of the stitched levels
own-scan-shift: own-scan-shift-slice own-scan-shift-top

own-scan-shift-slice:
	bash $(OWN_SCRIPTS)/scan_shift.sh slice $(OWN_SLICE_DB) $(OWN_BUILD)/scan_shift/slice

own-scan-shift-top:
	bash $(OWN_SCRIPTS)/scan_shift.sh top $(OWN_TOP_DB) $(OWN_SLICE_DB) $(OWN_BUILD)/scan_shift/top

# SLVT share and hold-buffer area of the whole design, each slice counted four times
own-slvt:
	$(OWN_PYTHON) $(OWN_SCRIPTS)/slvt_share.py $(OWN_TOP_DB) $(OWN_SLICE_DB):4

own-hold-buffers:
	$(OWN_PYTHON) $(OWN_SCRIPTS)/hold_buffers.py $(OWN_TOP_DB) $(OWN_SLICE_DB):4

# Utilization of each level
own-utilization:
	$(OWN_PYTHON) $(OWN_SCRIPTS)/utilization.py $(OWN_SLICE_DB) $(OWN_TOP_DB):free

# Bump feed points for the top's static IR
own-ir-bumps:
	mkdir -p $(OWN_BUILD)
	$(OWN_PYTHON) $(OWN_SCRIPTS)/ir_bumps.py $(OWN_TOP_DB) $(OWN_BUILD)/ir_bumps.toml

# Flat timing of both routed levels at each corner
# Each level's SPEF comes from its sign-off folder unless OWN_TOP_SPEF_FILE or
# OWN_SLICE_SPEF_FILE names another, with $corner in the name where it varies
# by corner; the top's final stage writes one SPEF for every corner.
OWN_TOP_SPEF_FILE ?= $(OWN_TOP_SIGNOFF)/parasitics/$$corner.spef
OWN_SLICE_SPEF_FILE ?= $(OWN_SLICE_SIGNOFF)/parasitics/$$corner.spef
own-flat-timing:
	status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  cd $(OWN_ROOT) && OWN_TOP_NETLIST=$(OWN_TOP_SIGNOFF)/layout/final.v \
	    OWN_SLICE_NETLIST=$(OWN_SLICE_SIGNOFF)/layout/final.v \
	    OWN_TOP_SPEF=$(OWN_TOP_SPEF_FILE) \
	    OWN_SLICE_SPEF=$(OWN_SLICE_SPEF_FILE) \
	    OWN_CORNER=$$corner OWN_MODE=$$mode OWN_PROPAGATED=1 \
	    OWN_REPORTS=$(OWN_BUILD)/flat_timing/$$mode/$$corner \
	    sta -no_init -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/flat_timing.tcl || status=1; \
	done; done; exit $$status

# Flat timing of the placed levels, with parasitics estimated from placement
# Serves until both levels are routed. Clocks stay ideal unless
# OWN_PLACED_PROPAGATED=1, for databases that already hold their trees.
OWN_PLACED := $(OWN_BUILD)/flat_placed
OWN_PLACED_PROPAGATED ?= 0

.PHONY: own-flat-timing-placed
own-flat-timing-placed:
	mkdir -p $(OWN_PLACED)
	cd $(OWN_ROOT) && OWN_DB=$(OWN_SLICE_DB) OWN_NETLIST=$(OWN_PLACED)/dcc_slice.v OWN_SPEF=$(OWN_PLACED)/dcc_slice.spef \
	  openroad -threads $(OWN_THREADS) -no_init -exit $(OWN_SCRIPTS)/estimate_spef.tcl
	cd $(OWN_ROOT) && OWN_DB=$(OWN_TOP_DB) OWN_NETLIST=$(OWN_PLACED)/dcc.v OWN_SPEF=$(OWN_PLACED)/dcc.spef \
	  openroad -threads $(OWN_THREADS) -no_init -exit $(OWN_SCRIPTS)/estimate_spef.tcl
	status=0; for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  cd $(OWN_ROOT) && OWN_TOP_NETLIST=$(OWN_PLACED)/dcc.v OWN_SLICE_NETLIST=$(OWN_PLACED)/dcc_slice.v \
	    OWN_TOP_SPEF=$(OWN_PLACED)/dcc.spef OWN_SLICE_SPEF=$(OWN_PLACED)/dcc_slice.spef \
	    OWN_CORNER=$$corner OWN_MODE=$$mode OWN_PROPAGATED=$(OWN_PLACED_PROPAGATED) \
	    OWN_REPORTS=$(OWN_PLACED)/$$mode/$$corner \
	    sta -no_init -no_splash -threads $(OWN_THREADS) -exit $(OWN_SCRIPTS)/flat_timing.tcl || status=1; \
	done; done; exit $$status

# Run every own check and list the failures
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "own checks: running $$check"; \
	  if $(MAKE) --no-print-directory -C $(OWN_ROOT) $$check; then \
	    echo "own checks: $$check passed"; \
	  else \
	    echo "own checks: $$check FAILED"; failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Show that each own check fails on a faulty input
# Every step builds a bad input in the build folder and passes only if the
# check rejects it.
OWN_FAULTS := $(OWN_BUILD)/faults
OWN_EXPECT_FAIL = $(OWN_ROOT)/scripts/own/expect_fail.sh

.PHONY: own-faults
own-faults:
	mkdir -p $(OWN_FAULTS)
	cd $(OWN_ROOT) && python3 tests/cases/faults/drop_reset.py $(OWN_SLICE_SYNTH) fab_out_valid $(OWN_FAULTS)/slice_no_reset.v
	bash $(OWN_EXPECT_FAIL) reset-sim bash $(OWN_SCRIPTS)/reset_sim.sh slice $(OWN_FAULTS)/slice_no_reset.v $(OWN_FAULTS)/reset_sim
	cd $(OWN_ROOT) && OWN_DB=$(OWN_SLICE_DB) OWN_NETLIST=$(OWN_FAULTS)/slice_stitched.v openroad -threads 1 -no_init -exit scripts/own/write_netlist.tcl
	cd $(OWN_ROOT) && python3 tests/cases/faults/break_chain.py $(OWN_FAULTS)/slice_stitched.v 100 $(OWN_FAULTS)/slice_cut_chain.v
	bash $(OWN_EXPECT_FAIL) scan-shift bash $(OWN_SCRIPTS)/scan_shift.sh slice $(OWN_FAULTS)/slice_cut_chain.v $(OWN_FAULTS)/scan_shift
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/faults/slvt_swap.py $(OWN_SLICE_DB) $(OWN_FAULTS)/slice_slvt.odb
	bash $(OWN_EXPECT_FAIL) slvt $(OWN_PYTHON) $(OWN_SCRIPTS)/slvt_share.py $(OWN_FAULTS)/slice_slvt.odb
	cd $(OWN_ROOT) && OWN_DB=$(OWN_FAULTS)/hold_design.odb openroad -threads 1 -no_init -exit tests/cases/faults/hold_design.tcl
	bash $(OWN_EXPECT_FAIL) hold-buffers $(OWN_PYTHON) $(OWN_SCRIPTS)/hold_buffers.py $(OWN_FAULTS)/hold_design.odb
	$(OWN_PYTHON) $(OWN_ROOT)/tests/cases/faults/shrink_core.py $(OWN_SLICE_DB) $(OWN_FAULTS)/slice_small_core.odb
	bash $(OWN_EXPECT_FAIL) utilization $(OWN_PYTHON) $(OWN_SCRIPTS)/utilization.py $(OWN_FAULTS)/slice_small_core.odb
	bash $(OWN_EXPECT_FAIL) ir-bumps $(OWN_PYTHON) $(OWN_SCRIPTS)/ir_bumps.py $(OWN_SLICE_DB) $(OWN_FAULTS)/ir_bumps.toml
	bash $(OWN_EXPECT_FAIL) flat-timing env OWN_TOP_NETLIST=$(OWN_TOP_SYNTH) OWN_SLICE_NETLIST=$(OWN_SLICE_SYNTH) \
	  OWN_TOP_SPEF=$(OWN_FAULTS)/missing.spef OWN_SLICE_SPEF=$(OWN_FAULTS)/missing.spef OWN_CORNER=SS \
	  OWN_REPORTS=$(OWN_FAULTS)/flat_timing sta -no_init -no_splash -threads 1 -exit $(OWN_SCRIPTS)/flat_timing.tcl
	@echo "own faults: every check failed on its faulty input"
