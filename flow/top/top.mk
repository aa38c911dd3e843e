# Top-level flow through placement and the H-tree
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_BUILD := $(TOP_ROOT)/build/dcc
TOP_WORK := $(TOP_ROOT)/build/flow_top_work
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_THREADS ?= 4

# Slice abstract
# The slice flow's slice-abstract target writes the LEF and the slow view that
# the top is placed and timed with.
export SLICE_LEF ?= $(TOP_ROOT)/build/dcc_slice/dcc_slice.lef
export SLICE_LIB ?= $(TOP_ROOT)/build/dcc_slice/dcc_slice_SS.lib

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK)/orfs \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES=$(TOP_THREADS)

# Stages log through tee, so pipefail keeps a failing stage from passing.
TOP_OPENROAD = set -o pipefail; cd $(TOP_ROOT) && TOP_BUILD=$(TOP_BUILD) openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-synth top-floorplan top-place top-htree top-picture

top-synth: slice-abstract $(TOP_BUILD)/synth.v
top-floorplan: slice-abstract $(TOP_BUILD)/floorplan.odb
top-place: slice-abstract $(TOP_BUILD)/placed.odb
top-htree: slice-abstract $(TOP_BUILD)/htree.odb
top-picture: $(TOP_BUILD)/htree.png

$(TOP_BUILD)/synth.v: $(wildcard $(TOP_ROOT)/rtl/top/*.sv $(TOP_ROOT)/rtl/common/*.sv) $(TOP_FLOW)/config.mk $(TOP_ROOT)/constraints/dcc_func.sdc $(SLICE_LIB)
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) synth
	cp $(TOP_WORK)/orfs/results/asap7/dcc/base/1_2_yosys.v $@
	cp $(TOP_WORK)/orfs/logs/asap7/dcc/base/1_2_yosys.log $(TOP_BUILD)/synth.log
	cp $(TOP_WORK)/orfs/reports/asap7/dcc/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_ROOT)/constraints/dcc_func.sdc
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log

$(TOP_BUILD)/htree.odb: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/htree.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/htree.tcl 2>&1 | tee $(TOP_BUILD)/htree.log

# Pictures need the GUI, drawn off screen
$(TOP_BUILD)/htree.png: $(TOP_BUILD)/htree.odb $(TOP_FLOW)/picture.tcl
	set -o pipefail; cd $(TOP_ROOT) && TOP_BUILD=$(TOP_BUILD) TOP_STAGE=htree QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log
