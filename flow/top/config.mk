# vtlb synthesis in OpenROAD-flow-scripts, with vtlb_bank as a hard macro
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = vtlb
export DESIGN_NICKNAME = vtlb
export PLATFORM = asap7

# Sources: the spine only. The bank is read from its Liberty, which also
# blackboxes it in the slang front end.
TOP_SOURCES ?= $(addprefix $(TOP_ROOT)/rtl/, \
  vtlb_pkg.sv \
  vtlb_clock_gate.sv \
  vtlb_sync.sv \
  vtlb_reset_sync.sv \
  vtlb_lane_in.sv \
  vtlb_req_xbar.sv \
  vtlb_rsp_xbar.sv \
  vtlb_fault_regs.sv \
  vtlb_inv_ctrl.sv \
  vtlb_walk_cache.sv \
  vtlb_walk_sharer.sv \
  vtlb_apb_regs.sv \
  vtlb.sv)
export VERILOG_FILES = $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/vtlb.func.sdc

# Bank views: the placed partition's abstract and Liberty
BANK_VIEWS ?= $(TOP_ROOT)/build/vtlb_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/vtlb_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/vtlb_bank_slow.lib

# Mapping at the slow corner, for the core clock, with the Vt flavours of the
# shared settings. The stock adder map and ABC's pre-mapping are slow at SS, so
# both are left out, as in the partition. State machines keep their RTL
# encoding, so that sign-off can pair their registers with the RTL's.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
