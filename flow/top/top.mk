# Top level vtlb: ORFS synthesis with vtlb_bank as a hard macro, then own stages

TOP_OUT ?= build/vtlb
TOP_SCRATCH ?= build/flow_top
TOP_ORFS := $(CURDIR)/$(TOP_SCRATCH)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/vtlb/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/vtlb/base
TOP_THREADS ?= 4

# The bank's abstract and Liberty, written from its placed database
BANK_VIEWS ?= build/vtlb_bank
TOP_BANK_VIEWS := $(BANK_VIEWS)/vtlb_bank.lef $(BANK_VIEWS)/vtlb_bank_slow.lib

TOP_RTL := $(filter-out rtl/vtlb_bank% rtl/vtlb_sram.sv,$(wildcard rtl/*.sv))
TOP_TCL := flow/common/flow.tcl flow/common/scan.tcl flow/top/setup.tcl
TOP_FUNC_SDC := constraints/vtlb.func.sdc
TOP_ENV = TOP_DIR=$(TOP_OUT) BANK_VIEWS=$(BANK_VIEWS) ASAP7_DONT_USE='$(ASAP7_DONT_USE)'
TOP_OPENROAD = set -o pipefail; mkdir -p $(TOP_OUT)/logs; $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-image top-early

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-place: $(TOP_OUT)/4_place.odb top-check

# Synthesis
$(TOP_OUT)/1_synth.v: $(TOP_BANK_VIEWS) $(call content,top_synth,$(TOP_RTL) $(TOP_FUNC_SDC) flow/top/config.mk,$(ASAP7_DONT_USE))
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  BANK_VIEWS=$(abspath $(BANK_VIEWS)) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_OUT)/reports
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_OUT)/reports/1_synth_stat.txt

# Own stages
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(call content,top_floorplan,flow/top/floorplan.tcl $(TOP_TCL) $(TOP_FUNC_SDC))
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_OUT)/logs/2_floorplan.log

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb $(call content,top_pdn,flow/top/pdn.tcl $(TOP_TCL))
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_OUT)/logs/3_pdn.log

$(TOP_OUT)/4_place.odb: $(TOP_OUT)/3_pdn.odb $(call content,top_place,flow/top/place.tcl flow/top/scan.tcl $(TOP_TCL) $(TOP_FUNC_SDC))
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_OUT)/logs/4_place.log

# Floorplan and scan targets: the shared checks at the top's level, then the
# top's own (partition tracks, row pitch, channels, clock entry)
top-check: $(TOP_OUT)/4_place.odb
	CHECK_LEVEL=top CHECK_DB=$(TOP_OUT)/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	TOP_DIR=$(TOP_OUT) openroad -no_init -exit scripts/check_floorplan_top.tcl

# Picture of the placed top
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(abspath $(BANK_VIEWS))/vtlb_bank.lef

top-image: $(TOP_OUT)/place.png

$(TOP_OUT)/place.png: $(TOP_OUT)/4_place.odb flow/top/image.tcl flow/common/layout_image.py
	$(TOP_OPENROAD) flow/top/image.tcl 2>&1 | tee $(TOP_OUT)/logs/image.log
	klayout -zz -r flow/common/layout_image.py -rd layout=$(TOP_OUT)/4_place.def \
	  -rd lefs="$(TOP_IMAGE_LEFS)" -rd png=$@ -rd width=600 -rd height=1030
	test -s $@

# Constraints before routing
top-early: $(TOP_OUT)/4_place.odb
	signoff run signoff/vtlb.toml --early $(TOP_OUT)/4_place.odb --out build/signoff/vtlb.early -j 2
