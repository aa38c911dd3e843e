# Top-level synthesis settings
DCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = dcc
export DESIGN_NICKNAME = dcc

# Sources
# TOP_SOURCE is the tree that rtl/ is read from. Point it at a copy of rtl/
# to synthesize a fixed snapshot while the checkout changes.
TOP_SOURCE ?= $(DCC_ROOT)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TOP_SOURCE)/rtl/common/dcc_pkg.sv \
                       $(wildcard $(TOP_SOURCE)/rtl/common/dcc_[crs]*.sv) \
                       $(TOP_RTL)
TOP_RTL ?= $(wildcard $(TOP_SOURCE)/rtl/top/*.sv)
export SDC_FILE = $(DCC_ROOT)/constraints/dcc_func.sdc

# Slice abstract
# The slice is a hardened macro here, so its Liberty makes Yosys keep it as a black box.
SLICE_LEF ?= $(DCC_ROOT)/build/dcc_slice/dcc_slice.lef
SLICE_LIB ?= $(DCC_ROOT)/build/dcc_slice/dcc_slice_SS.lib

# Ledger SRAMs
LEDGER_SRAMS = fakeram7_256x256 fakeram_256x128

export ADDITIONAL_LEFS = $(SLICE_LEF) $(foreach m,$(LEDGER_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(SLICE_LIB) $(foreach m,$(LEDGER_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Keep the channel registers apart
# Flat synthesis merges the equal fence and address registers of the four
# channels into one, which then drives every slice from a single channel. The
# slang frontend names each channel's module after its instance.
export SYNTH_KEEP_MODULES = $(foreach index,0 1 2 3,dcc_slice_channel$$dcc.g_channel[$(index)].u_channel)

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
