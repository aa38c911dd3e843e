# Slice synthesis settings
export DESIGN_NAME     = dcc_slice
export DESIGN_NICKNAME = dcc_slice
export PLATFORM        = asap7

# Sources
SLICE_SOURCE ?= $(PROJECT_ROOT)
SLICE_RTL ?= $(SLICE_SOURCE)/rtl/slice/*.sv
export VERILOG_FILES = $(SLICE_SOURCE)/rtl/common/dcc_pkg.sv \
                       $(wildcard $(SLICE_SOURCE)/rtl/common/dcc_[crs]*.sv) \
                       $(wildcard $(SLICE_RTL))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcc_slice_func.sdc

# Write-tracker and read-tracker SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Corner and cells
# Synthesis maps against the slow corner. RVT comes first so that registers
# and clock buffers are RVT, and LVT and SLVT serve the long paths.
export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_HIERARCHICAL = 0
export ABC_AREA        = 0
export NUM_CORES       = 4
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Elaboration
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/slice/canonicalize.tcl
