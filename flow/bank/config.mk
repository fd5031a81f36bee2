# ORFS synthesis of the bank partition

BANK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = vtlb_bank
export DESIGN_NICKNAME = vtlb_bank
export PLATFORM = asap7

BANK_RTL ?= $(addprefix $(BANK_ROOT)/rtl/, \
  vtlb_pkg.sv vtlb_clock_gate.sv vtlb_sram.sv \
  $(filter-out vtlb_bank.sv,$(notdir $(wildcard $(BANK_ROOT)/rtl/vtlb_bank*.sv))) \
  vtlb_bank.sv)
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE = $(BANK_ROOT)/constraints/vtlb_bank.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map at the slow corner, since the flow's default corner is the fast one
export CORNER = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The stock adder map (FAx1, HAxp5) gives slow carry chains at the slow
# corner, so adders go to ABC as plain logic instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
