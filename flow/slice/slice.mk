# Slice flow targets
PROJECT_ROOT ?= $(CURDIR)
SLICE_BUILD ?= $(PROJECT_ROOT)/build/dcc_slice
SLICE_WORK ?= $(PROJECT_ROOT)/build/flow_slice_work

# Tree that the RTL is read from
# Point it at a copy of rtl/ to synthesize a fixed snapshot of the sources.
SLICE_SOURCE ?= $(PROJECT_ROOT)
SLICE_FLOW := $(PROJECT_ROOT)/flow/slice
SLICE_ORFS := $(SLICE_WORK)/orfs/results/asap7/dcc_slice/base

# The platform sets its own list of cells to avoid, so the full list goes on
# make's command line. DFFHQx4 has no scan twin in any threshold flavour.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL

SLICE_ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	SLICE_SOURCE=$(SLICE_SOURCE) \
	WORK_HOME=$(SLICE_WORK)/orfs \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

# The logs are copied with tee, so pipefail keeps openroad's exit status.
SLICE_OPENROAD = set -o pipefail && cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) openroad -threads 4 -exit -no_init

.PHONY: slice-synth slice-floorplan slice-place slice-groute slice-floorplan-check slice-abstract

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/placed.odb
slice-groute: $(SLICE_BUILD)/groute.odb

$(SLICE_BUILD)/synth.v: $(wildcard $(SLICE_SOURCE)/rtl/slice/*.sv $(SLICE_SOURCE)/rtl/common/*.sv) $(SLICE_FLOW)/config.mk
	mkdir -p $(SLICE_BUILD)
	$(SLICE_ORFS_MAKE) $(SLICE_ORFS)/1_2_yosys.v
	cp $(SLICE_ORFS)/1_2_yosys.v $@
	cp $(SLICE_WORK)/orfs/reports/asap7/dcc_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/settings.tcl $(PROJECT_ROOT)/flow/common/scan_swap.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/floorplan.log

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_FLOW)/place.tcl $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(PROJECT_ROOT)/constraints/dcc_slice_func.sdc
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/place.log

$(SLICE_BUILD)/groute.odb: $(SLICE_BUILD)/placed.odb $(SLICE_FLOW)/groute.tcl $(SLICE_FLOW)/tracks.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/groute.tcl 2>&1 | tee $(SLICE_BUILD)/groute.log

# Draw the pictures off screen
slice-groute: $(SLICE_BUILD)/congestion.png

$(SLICE_BUILD)/congestion.png: $(SLICE_BUILD)/groute.odb $(SLICE_FLOW)/picture.tcl
	set -o pipefail && cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit -no_init $(SLICE_FLOW)/picture.tcl 2>&1 | tee $(SLICE_BUILD)/picture.log

# Hold the placed slice to the floorplan and scan targets
slice-floorplan-check: $(SLICE_BUILD)/placed.odb
	cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl

# Write the abstract for the top, a LEF and one Liberty view per corner
SLICE_CORNERS := SS TT FF
slice-abstract: $(SLICE_BUILD)/dcc_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/dcc_slice_$(corner).lib)

$(SLICE_BUILD)/abstract.sdc: $(PROJECT_ROOT)/constraints/dcc_slice_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(SLICE_BUILD)/dcc_slice.lef: $(SLICE_BUILD)/placed.odb $(SLICE_FLOW)/abstract.tcl
	$(SLICE_OPENROAD) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/abstract_lef.log

$(SLICE_BUILD)/dcc_slice_%.lib: $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/abstract.sdc $(SLICE_FLOW)/abstract.tcl
	$(SLICE_OPENROAD:openroad=SLICE_CORNER=$* openroad) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/abstract_$*.log
