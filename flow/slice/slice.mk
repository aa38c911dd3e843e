# Slice flow targets
PROJECT_ROOT ?= $(CURDIR)
SLICE_BUILD ?= $(PROJECT_ROOT)/build/dcc_slice
SLICE_WORK ?= $(PROJECT_ROOT)/build/flow_slice_work
SLICE_THREADS ?= 4

# Outline of the slice, 46 or 53 (see settings.tcl)
export SLICE_OUTLINE ?= 46

# Tree that the RTL is read from
# Point it at a copy of rtl/ to synthesize a fixed snapshot of the sources.
SLICE_SOURCE ?= $(PROJECT_ROOT)
SLICE_FLOW := $(PROJECT_ROOT)/flow/slice
SLICE_ORFS := $(SLICE_WORK)/orfs/results/asap7/dcc_slice/base
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The platform sets its own list of cells to avoid, so the full list goes on
# make's command line. DFFHQx4 has no scan twin in any threshold flavour.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL

# ORFS runs in its own folder. Its inner makes fall back to the Makefile of
# the folder they start in, and from the checkout that would be the project's.
SLICE_ORFS_MAKE = $(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_FLOW)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	SLICE_SOURCE=$(SLICE_SOURCE) \
	WORK_HOME=$(SLICE_WORK)/orfs \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

# The logs are copied with tee, so pipefail keeps openroad's exit status.
SLICE_OPENROAD = set -o pipefail && cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) openroad -threads $(SLICE_THREADS) -exit -no_init

# Stage inputs by content
# Each stage depends on a sum file with the digests of its inputs. The sum is
# rewritten only when a digest changes, so a stage reruns when an input's
# content changed, whatever the file dates say.
SLICE_SUM = mkdir -p $(@D) && md5sum $(filter-out FORCE,$^) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
SLICE_TCL := $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/settings.tcl
SLICE_SDC := $(PROJECT_ROOT)/constraints/dcc_slice_func.sdc

.PHONY: FORCE slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-final slice-gds \
	slice-views slice-abstract slice-floorplan-check slice-picture

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/placed.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-groute: $(SLICE_BUILD)/groute.odb
slice-route: $(SLICE_BUILD)/trim.odb
slice-final: $(SLICE_BUILD)/final.odb
slice-gds: $(SLICE_BUILD)/final.gds

# Synthesis
$(SLICE_BUILD)/synth.sum: $(SLICE_SOURCE)/rtl/common/dcc_pkg.sv $(wildcard $(SLICE_SOURCE)/rtl/common/dcc_[crs]*.sv $(SLICE_SOURCE)/rtl/slice/*.sv) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/canonicalize.tcl FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.sum
	mkdir -p $(SLICE_BUILD)
	rm -rf $(SLICE_WORK)/orfs
	$(SLICE_ORFS_MAKE) NUM_CORES=$(SLICE_THREADS) $(SLICE_ORFS)/1_2_yosys.v
	cp $(SLICE_ORFS)/1_2_yosys.v $@
	cp $(SLICE_WORK)/orfs/reports/asap7/dcc_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt

# Floorplan, power grid and pins
$(SLICE_BUILD)/floorplan.sum: $(SLICE_BUILD)/synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_TCL) $(PROJECT_ROOT)/flow/common/scan_swap.tcl FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/floorplan.log

# Placement and scan stitch
$(SLICE_BUILD)/placed.sum: $(SLICE_BUILD)/floorplan.odb $(SLICE_FLOW)/place.tcl $(SLICE_TCL) $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/placed.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/place.tcl 2>&1 | tee $(SLICE_BUILD)/place.log

# Clock tree and repair
$(SLICE_BUILD)/tree.sum: $(SLICE_BUILD)/placed.odb $(SLICE_FLOW)/cts.tcl $(SLICE_TCL) $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/tree.odb: $(SLICE_BUILD)/tree.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/cts.tcl 2>&1 | tee $(SLICE_BUILD)/cts.log

$(SLICE_BUILD)/cts.sum: $(SLICE_BUILD)/tree.odb $(SLICE_FLOW)/cts_repair.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/cts_repair.tcl 2>&1 | tee $(SLICE_BUILD)/cts_repair.log

# Global route and repair
$(SLICE_BUILD)/groute.sum: $(SLICE_BUILD)/cts.odb $(SLICE_FLOW)/groute.tcl $(SLICE_FLOW)/tracks.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/groute.odb: $(SLICE_BUILD)/groute.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/groute.tcl 2>&1 | tee $(SLICE_BUILD)/groute.log

# Detailed route
$(SLICE_BUILD)/route.sum: $(SLICE_BUILD)/groute.odb $(SLICE_FLOW)/route.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/route.tcl 2>&1 | tee $(SLICE_BUILD)/route.log

# Timing repair on the routed slice
$(SLICE_BUILD)/eco.sum: $(SLICE_BUILD)/route.odb $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/vt_swap.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/eco.tcl 2>&1 | tee $(SLICE_BUILD)/eco.log

# Patch on the routed slice: larger slew drivers and delay cells for hold
$(SLICE_BUILD)/patch.sum: $(SLICE_BUILD)/eco.odb $(SLICE_FLOW)/patch.tcl $(SLICE_FLOW)/patch_route.tcl $(SLICE_FLOW)/vt_swap.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

# The patch stage legalizes and routes globally, and its route runs in a
# session of its own (patch_route.tcl). A route session that stops on a pin
# without an access point exits with status 3 after writing patch_retry.odb,
# which a new session routes, up to three sessions. Route markers left at the
# end go on to the trim stage, whose route must end with none.
$(SLICE_BUILD)/patch.odb: $(SLICE_BUILD)/patch.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/patch.tcl 2>&1 | tee $(SLICE_BUILD)/patch.log
	input=patch_placed.odb; for session in 1 2 3; do status=0; \
	  $(SLICE_OPENROAD:openroad=SLICE_ALLOW_ROUTE_VIOLATIONS=1 PATCH_ROUTE_INPUT=$$input openroad) $(SLICE_FLOW)/patch_route.tcl 2>&1 \
	    | tee $(SLICE_BUILD)/patch_route_$$session.log || status=$$?; \
	  [ $$status = 3 ] || exit $$status; input=patch_retry.odb; \
	done; echo "patch: the route stopped in three sessions"; exit 1

# Trim on the patched slice: threshold swaps on clock gates, slew drivers and
# the top-edge SRAM clock buffer, hold swaps after them
$(SLICE_BUILD)/trim.sum: $(SLICE_BUILD)/patch.odb $(SLICE_FLOW)/trim.tcl $(SLICE_FLOW)/vt_swap.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/trim.odb: $(SLICE_BUILD)/trim.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/trim.tcl 2>&1 | tee $(SLICE_BUILD)/trim.log

# Fill, netlist and parasitics
$(SLICE_BUILD)/final.sum: $(SLICE_BUILD)/trim.odb $(SLICE_FLOW)/final.tcl $(PROJECT_ROOT)/flow/common/sram_vias.tcl $(SLICE_TCL) $(SLICE_SDC) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.sum
	$(SLICE_OPENROAD) $(SLICE_FLOW)/final.tcl 2>&1 | tee $(SLICE_BUILD)/final.log

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/dcc_slice.v $(SLICE_BUILD)/dcc_slice.spef: $(SLICE_BUILD)/final.odb

# Stream out the layout
# The technology file names its LEFs relative to the DEF's folder, where
# KLayout reads them. Streamed from elsewhere, the GDS loses its vias.
SLICE_GDS_IN := $(foreach flavour,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeram7_64x256.lef $(SLICE_PLATFORM)/lef/fakeram7_64x28.lef

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	set -o pipefail && cd $(SLICE_BUILD) && GDS_ALLOW_EMPTY="fakeram.*" \
	  klayout -zz -rd design_name=dcc_slice -rd in_def=final.def -rd in_files="$(SLICE_GDS_IN)" -rd seal_file="" \
	  -rd out_file=$(SLICE_BUILD)/final_new.gds -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE_BUILD)/gds.log
	mv $(SLICE_BUILD)/final_new.gds $@

# Draw the pictures off screen
slice-picture: $(SLICE_BUILD)/congestion.png $(SLICE_BUILD)/routed.png

$(SLICE_BUILD)/congestion.png: $(SLICE_BUILD)/groute.odb $(SLICE_FLOW)/picture.tcl
	set -o pipefail && cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) QT_QPA_PLATFORM=offscreen openroad -threads $(SLICE_THREADS) -exit -no_init $(SLICE_FLOW)/picture.tcl 2>&1 | tee $(SLICE_BUILD)/picture.log

$(SLICE_BUILD)/routed.png: $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/picture.tcl
	set -o pipefail && cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) SLICE_PICTURE=routed QT_QPA_PLATFORM=offscreen openroad -threads $(SLICE_THREADS) -exit -no_init $(SLICE_FLOW)/picture.tcl 2>&1 | tee $(SLICE_BUILD)/picture_routed.log

# Hold the placed slice to the floorplan and scan targets
slice-floorplan-check: $(SLICE_BUILD)/placed.odb
	cd $(PROJECT_ROOT) && SLICE_BUILD=$(SLICE_BUILD) openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl

# Hand-off views for the top
# The LEF, one Liberty view a corner, each written in a session of its own,
# the GDS, the netlist and the parasitics. They come from the filled, routed
# slice. Until that exists, or with SLICE_VIEW_SOURCE=placed, the LEF and
# Liberty come from the placed slice, with an ideal clock and estimated wires.
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(SLICE_BUILD)/final.odb),final,placed)
SLICE_CORNERS := SS TT FF
SLICE_LIBS := $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/dcc_slice_$(corner).lib)
slice-abstract: $(SLICE_BUILD)/dcc_slice.lef $(SLICE_LIBS)
slice-views: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/dcc_slice.gds $(SLICE_BUILD)/dcc_slice.v $(SLICE_BUILD)/dcc_slice.spef
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) SLICE_VIEW_SOURCE=final slice-abstract

$(SLICE_BUILD)/abstract.sdc: $(SLICE_SDC)
	mkdir -p $(SLICE_BUILD)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_BUILD)/abstract.sum: $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb $(if $(filter final,$(SLICE_VIEW_SOURCE)),$(SLICE_BUILD)/dcc_slice.spef) $(SLICE_BUILD)/abstract.sdc $(SLICE_FLOW)/abstract.tcl $(SLICE_TCL) FORCE
	@$(SLICE_SUM)

$(SLICE_BUILD)/dcc_slice.lef: $(SLICE_BUILD)/abstract.sum
	$(SLICE_OPENROAD:openroad=SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) openroad) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/abstract_lef.log

$(SLICE_BUILD)/dcc_slice_%.lib: $(SLICE_BUILD)/abstract.sum
	$(SLICE_OPENROAD:openroad=SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) SLICE_CORNER=$* openroad) $(SLICE_FLOW)/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/abstract_$*.log

$(SLICE_BUILD)/dcc_slice.gds: $(SLICE_BUILD)/final.gds
	cp $< $@
