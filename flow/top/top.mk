# Top-level flow
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_BUILD := $(TOP_ROOT)/build/dcc
TOP_WORK := $(TOP_ROOT)/build/flow_top_work
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_THREADS ?= 4

# Tree that the RTL is read from
# Point it at a copy of rtl/ to synthesize a fixed snapshot of the sources.
TOP_SOURCE ?= $(TOP_ROOT)

# Slice abstract
# The slice flow's slice-abstract target writes the LEF and one Liberty view a
# corner. SLICE_INSERTION is the slice's own tree from its clock pin to its
# registers at SS and FF, in ps, which its views count into their arcs: 0 for
# views of a placed slice with an ideal clock. The views' run writes it beside
# them; without that file the stages that need it stop on an empty value.
SLICE_VIEWS ?= $(TOP_ROOT)/build/dcc_slice
export SLICE_LEF ?= $(SLICE_VIEWS)/dcc_slice.lef
export SLICE_LIB ?= $(SLICE_VIEWS)/dcc_slice_SS.lib
export SLICE_GDS ?= $(SLICE_VIEWS)/final.gds
# The files are read as each recipe runs, not when make starts, because make
# signoff writes them after it has started. An empty value from the
# environment would otherwise hide them from every make below it.
export SLICE_INSERTION_SS = $(shell cat $(SLICE_VIEWS)/insertion_SS.txt 2>/dev/null)
export SLICE_INSERTION_FF = $(shell cat $(SLICE_VIEWS)/insertion_FF.txt 2>/dev/null)
export SLICE_INSERTION = $(SLICE_INSERTION_SS)

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK)/orfs TOP_SOURCE=$(TOP_SOURCE) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" NUM_CORES=$(TOP_THREADS)

# Stages log through tee, so pipefail keeps a failing stage from passing.
TOP_OPENROAD = set -o pipefail; cd $(TOP_ROOT) && TOP_BUILD=$(TOP_BUILD) openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: top-synth top-floorplan top-place top-htree top-repair top-route top-final top-views top-clock-report top-picture

top-synth: slice-abstract $(TOP_BUILD)/synth.v
top-floorplan: slice-abstract $(TOP_BUILD)/floorplan.odb
top-place: slice-abstract $(TOP_BUILD)/placed.odb
top-htree: slice-abstract $(TOP_BUILD)/htree.odb
top-repair: slice-abstract $(TOP_BUILD)/repaired.odb
top-route: slice-abstract $(TOP_BUILD)/routed.odb
top-final: slice-abstract $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/htree.png $(TOP_BUILD)/routed_gds.png

$(TOP_BUILD)/synth.v: $(wildcard $(TOP_SOURCE)/rtl/top/*.sv $(TOP_SOURCE)/rtl/common/*.sv) $(TOP_FLOW)/config.mk $(TOP_ROOT)/constraints/dcc_func.sdc $(SLICE_LIB)
	mkdir -p $(TOP_BUILD)
	rm -rf $(TOP_WORK)/orfs
	$(TOP_ORFS) synth
	cp $(TOP_WORK)/orfs/results/asap7/dcc/base/1_2_yosys.v $@
	cp $(TOP_WORK)/orfs/logs/asap7/dcc/base/1_2_yosys.log $(TOP_BUILD)/synth.log
	cp $(TOP_WORK)/orfs/reports/asap7/dcc/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/pins.tcl $(TOP_ROOT)/flow/common/scan_swap.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_ROOT)/flow/common/scan_stitch.tcl $(TOP_ROOT)/constraints/dcc_func.sdc
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log

$(TOP_BUILD)/htree.odb: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/htree.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/htree.tcl 2>&1 | tee $(TOP_BUILD)/htree.log

$(TOP_BUILD)/repaired.odb: $(TOP_BUILD)/htree.odb $(TOP_FLOW)/repair.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/repair.tcl 2>&1 | tee $(TOP_BUILD)/repair.log

# Hold in sessions of one mode and one corner: shift at SS and FF, func at FF
TOP_HOLD = $(TOP_OPENROAD:openroad=TOP_HOLD_IN=$(1) TOP_HOLD_OUT=$(2) TOP_HOLD_MODE=$(3) TOP_HOLD_CORNER=$(4) openroad) $(TOP_FLOW)/hold.tcl 2>&1 | tee $(TOP_BUILD)/hold_$(3)_$(4).log
$(TOP_BUILD)/held.odb: $(TOP_BUILD)/repaired.odb $(TOP_FLOW)/hold.tcl $(TOP_ROOT)/constraints/dcc_func.sdc $(TOP_ROOT)/constraints/dcc_shift.sdc
	$(call TOP_HOLD,repaired,held_shift_SS,shift,SS)
	$(call TOP_HOLD,held_shift_SS,held_shift_FF,shift,FF)
	$(call TOP_HOLD,held_shift_FF,held,func,FF)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/held.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/trim.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log

$(TOP_BUILD)/patch_setup_SS.txt: $(TOP_BUILD)/routed.odb $(TOP_FLOW)/patch_setup.tcl $(TOP_FLOW)/patch_common.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/patch_setup.tcl 2>&1 | tee $(TOP_BUILD)/patch_setup.log

$(TOP_BUILD)/patched.odb: $(TOP_BUILD)/routed.odb $(TOP_BUILD)/patch_setup_SS.txt $(TOP_FLOW)/patch.tcl $(TOP_FLOW)/patch_common.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/patch.tcl 2>&1 | tee $(TOP_BUILD)/patch.log

# Setup ECO: threshold swaps chosen at SS, hold judged at FF, each corner in
# a session of its own
$(TOP_BUILD)/eco_swaps.txt: $(TOP_BUILD)/patched.odb $(TOP_FLOW)/eco_setup.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/eco_setup.tcl 2>&1 | tee $(TOP_BUILD)/eco_setup.log

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/patched.odb $(TOP_BUILD)/eco_swaps.txt $(TOP_FLOW)/eco.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl 2>&1 | tee $(TOP_BUILD)/eco.log

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_FLOW)/finish.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl 2>&1 | tee $(TOP_BUILD)/finish.log

# Stream out the layout
# The technology file names its LEFs relative to the DEF's folder, where
# KLayout reads it. Until the slice's GDS exists its cell stays empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_IN := $(foreach flavour,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(wildcard $(SLICE_GDS))
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram7_256x256.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(SLICE_LEF)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	set -o pipefail; cd $(TOP_BUILD) && GDS_ALLOW_EMPTY="fakeram.*$(if $(wildcard $(SLICE_GDS)),,|dcc_slice)" \
	  klayout -zz -rd design_name=dcc -rd in_def=final.def -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/gds.log

# Hand-off views, one session for each corner
TOP_VIEWS := $(TOP_BUILD)/views
TOP_CORNERS := SS TT FF
top-views: slice-abstract $(TOP_VIEWS)/dcc.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/dcc_$(corner).lib)

$(TOP_VIEWS)/dcc.lef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_FLOW)/views.tcl
	$(TOP_OPENROAD) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/views.log

$(TOP_VIEWS)/dcc_%.lib: $(TOP_BUILD)/final.odb $(TOP_FLOW)/views.tcl $(TOP_ROOT)/constraints/dcc_func.sdc
	$(TOP_OPENROAD:openroad=TOP_CORNER=$* openroad) $(TOP_FLOW)/views.tcl 2>&1 | tee $(TOP_BUILD)/views_$*.log

# Judge the clock tree at SS and FF on the routed top
# Both corners are reported before the target fails. The slice's views also
# give the earliest and latest arrival of its registers at each corner.
SLICE_INSERTION_RANGE_SS ?= $(SLICE_VIEWS)/insertion_range_SS.txt
SLICE_INSERTION_RANGE_FF ?= $(SLICE_VIEWS)/insertion_range_FF.txt
CLOCK_REPORT = cd $(TOP_ROOT) && TOP_BUILD=$(TOP_BUILD) CLOCK_STAGE=final \
  CLOCK_PARASITICS=$(TOP_BUILD)/final.spef openroad -threads $(TOP_THREADS) -no_init -exit $(TOP_ROOT)/scripts/clock_tree_report.tcl
top-clock-report: $(TOP_BUILD)/final.odb
	set -o pipefail; status=0; \
	( $(CLOCK_REPORT:openroad=CLOCK_CORNER=SS SLICE_INSERTION=$(SLICE_INSERTION_SS) SLICE_INSERTION_RANGE=$(SLICE_INSERTION_RANGE_SS) openroad) ) 2>&1 | tee $(TOP_BUILD)/clock_SS.rpt || status=1; \
	( $(CLOCK_REPORT:openroad=CLOCK_CORNER=FF SLICE_INSERTION=$(SLICE_INSERTION_FF) SLICE_INSERTION_RANGE=$(SLICE_INSERTION_RANGE_FF) openroad) ) 2>&1 | tee $(TOP_BUILD)/clock_FF.rpt || status=1; \
	exit $$status

# Draw the routed top from its GDS
$(TOP_BUILD)/routed_gds.png: $(TOP_BUILD)/final.gds $(TOP_FLOW)/gds_picture.py
	klayout -zz -rd gds=$< -rd lyp=$(TOP_PLATFORM)/KLayout/asap7.lyp -rd out=$@ -r $(TOP_FLOW)/gds_picture.py

# Pictures need the GUI, drawn off screen
$(TOP_BUILD)/htree.png: $(TOP_BUILD)/htree.odb $(TOP_FLOW)/picture.tcl
	set -o pipefail; cd $(TOP_ROOT) && TOP_BUILD=$(TOP_BUILD) TOP_STAGE=htree QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(TOP_FLOW)/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log
