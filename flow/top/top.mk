# Top-level flow through placement
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_BUILD := $(TOP_ROOT)/build/dcc
TOP_WORK := $(TOP_ROOT)/build/flow_top_work
TOP_FLOW := $(TOP_ROOT)/flow/top

# Slice abstract
# The slice flow writes its abstract into build/dcc_slice; until then a provisional one stands in.
SLICE_ABSTRACT := $(firstword $(wildcard $(TOP_ROOT)/build/dcc_slice/dcc_slice.lef) $(TOP_WORK)/slice_abstract/dcc_slice.lef)
export SLICE_LEF ?= $(SLICE_ABSTRACT)
export SLICE_LIB ?= $(SLICE_ABSTRACT:.lef=.lib)

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK)/orfs \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES=4
TOP_OPENROAD = cd $(TOP_ROOT) && openroad -threads 4 -no_init -exit

.PHONY: top-synth top-floorplan top-place

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb

$(TOP_BUILD)/synth.v: $(wildcard $(TOP_ROOT)/rtl/*/*.sv) $(TOP_FLOW)/config.mk $(TOP_ROOT)/constraints/dcc_func.sdc
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) synth
	cp $(TOP_WORK)/orfs/results/asap7/dcc/base/1_2_yosys.v $@
	cp $(TOP_WORK)/orfs/logs/asap7/dcc/base/1_2_yosys.log $(TOP_BUILD)/synth.log
	cp $(TOP_WORK)/orfs/reports/asap7/dcc/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/common.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/htree.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log
