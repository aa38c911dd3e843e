# Top-level synthesis settings
DCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export PLATFORM = asap7
export DESIGN_NAME = dcc
export DESIGN_NICKNAME = dcc

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(DCC_ROOT)/rtl/common/dcc_pkg.sv \
                       $(wildcard $(DCC_ROOT)/rtl/common/dcc_[cs]*.sv) \
                       $(TOP_RTL)
TOP_RTL ?= $(wildcard $(DCC_ROOT)/rtl/top/*.sv)
export SDC_FILE = $(DCC_ROOT)/constraints/dcc_func.sdc

# Slice abstract
# The slice is a hardened macro here, so its Liberty makes Yosys keep it as a black box.
SLICE_LEF ?= $(DCC_ROOT)/build/dcc_slice/dcc_slice.lef
SLICE_LIB ?= $(DCC_ROOT)/build/dcc_slice/dcc_slice.lib

# Ledger SRAMs
LEDGER_SRAMS = fakeram7_256x256 fakeram_256x128

export ADDITIONAL_LEFS = $(SLICE_LEF) $(foreach m,$(LEDGER_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(SLICE_LIB) $(foreach m,$(LEDGER_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
