# Top level vtlb: ORFS synthesis with vtlb_bank as a hard macro, then own stages

TOP_OUT ?= build/vtlb
TOP_SCRATCH ?= build/flow_top
TOP_ORFS := $(CURDIR)/$(TOP_SCRATCH)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/vtlb/base
TOP_ORFS_REPORTS := $(TOP_ORFS)/reports/asap7/vtlb/base
TOP_THREADS ?= 4

# The partition's abstract and slow Liberty from its placed database serve
# synthesis, floorplan and placement, so the top need not wait for the
# partition's routing. The abstract blocks M1 to M6 over the whole partition
# at either stage, and its pins stay where the partition's floorplan put them.
# From the clock tree on, the top reads the routed partition's Liberty.
BANK_VIEWS ?= $(BANK_OUT)/early
BANK_FINAL_VIEWS ?= $(BANK_OUT)
TOP_BANK_VIEWS := $(BANK_VIEWS)/vtlb_bank.lef $(BANK_VIEWS)/vtlb_bank_slow.lib

TOP_RTL := $(filter-out rtl/vtlb_bank% rtl/vtlb_sram.sv,$(wildcard rtl/*.sv))
TOP_TCL := flow/common/flow.tcl flow/common/scan.tcl flow/top/setup.tcl
TOP_FUNC_SDC := constraints/vtlb.func.sdc
# Flops in each partition chain, as the partition's placement traces them
# (463 or 464). The top's chains are balanced with this weight.
BANK_CHAIN_LENGTH ?= 464

TOP_ENV = TOP_DIR=$(TOP_OUT) TOP_SCRATCH=$(TOP_SCRATCH) BANK_VIEWS=$(BANK_VIEWS) BANK_FINAL_VIEWS=$(BANK_FINAL_VIEWS) ASAP7_DONT_USE='$(ASAP7_DONT_USE)' BANK_CHAIN_LENGTH=$(BANK_CHAIN_LENGTH)
TOP_OPENROAD = set -o pipefail; mkdir -p $(TOP_OUT)/logs; $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-pdn top-place top-check top-image top-final-image top-early

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-place: $(TOP_OUT)/4_place.odb top-check

# Synthesis
# The top maps to the platform's xp cells too, which carry most of ASAP7's
# AOI and OAI gates: barred, as the stages after synthesis keep them, the
# netlist had 52,104 logic cells against the specification's 51,000 (T22);
# with them, a trial at the same RTL had 49,163. The hold buffers (HB) stay
# out, or the mapper takes HB1xp67 for its buffers (4,826 in that trial).
TOP_SYNTH_DONT_USE := *x1p*_ASAP7* HB*_ASAP7* SDF* ICG* DFFHQx4_*
$(TOP_OUT)/1_synth.v: $(TOP_BANK_VIEWS) $(call content,top_synth,$(TOP_RTL) $(TOP_FUNC_SDC) flow/top/config.mk,$(TOP_SYNTH_DONT_USE))
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  BANK_VIEWS=$(abspath $(BANK_VIEWS)) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(TOP_OUT)/reports
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS_REPORTS)/synth_stat.txt $(TOP_OUT)/reports/1_synth_stat.txt

# Own stages
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(call content,top_floorplan,flow/top/floorplan.tcl $(TOP_TCL) $(TOP_FUNC_SDC))
	$(TOP_OPENROAD) flow/top/floorplan.tcl 2>&1 | tee $(TOP_OUT)/logs/2_floorplan.log

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb $(call content,top_pdn,flow/top/pdn.tcl $(TOP_TCL))
	$(TOP_OPENROAD) flow/top/pdn.tcl 2>&1 | tee $(TOP_OUT)/logs/3_pdn.log
	@grep '^sources' $(TOP_OUT)/bumps.toml | while read -r line; do \
	  grep -qxF "$$line" signoff/vtlb.toml || { echo "signoff/vtlb.toml lacks the bump line: $${line:0:40}"; exit 1; }; done

$(TOP_OUT)/4_place.odb: $(TOP_OUT)/3_pdn.odb $(call content,top_place,flow/top/place.tcl flow/top/scan.tcl $(TOP_TCL) $(TOP_FUNC_SDC),$(BANK_CHAIN_LENGTH))
	$(TOP_OPENROAD) flow/top/place.tcl 2>&1 | tee $(TOP_OUT)/logs/4_place.log

# Floorplan and scan targets: the shared checks at the top's level, then the
# top's own (partition tracks, row pitch, channels, clock entry)
top-check: $(TOP_OUT)/4_place.odb
	CHECK_LEVEL=top CHECK_DB=$(TOP_OUT)/4_place.odb BANK_CHAIN_LENGTH=$(BANK_CHAIN_LENGTH) openroad -no_init -exit scripts/check_floorplan.tcl
	TOP_DIR=$(TOP_OUT) BANK_CHAIN_LENGTH=$(BANK_CHAIN_LENGTH) openroad -no_init -exit scripts/check_floorplan_top.tcl

# Picture of the placed top
TOP_IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(abspath $(BANK_VIEWS))/vtlb_bank.lef

TOP_FINAL_IMAGE_LEFS = $(filter-out %/vtlb_bank.lef,$(TOP_IMAGE_LEFS)) $(abspath $(BANK_FINAL_VIEWS))/vtlb_bank.lef

top-image: $(TOP_OUT)/place.png

$(TOP_OUT)/place.png: $(TOP_OUT)/4_place.odb flow/top/image.tcl flow/common/layout_image.py
	$(TOP_OPENROAD) flow/top/image.tcl 2>&1 | tee $(TOP_OUT)/logs/image.log
	klayout -zz -r flow/common/layout_image.py -rd layout=$(TOP_OUT)/4_place.def \
	  -rd lefs="$(TOP_IMAGE_LEFS)" -rd png=$@ -rd width=600 -rd height=1030
	test -s $@

# Picture of the routed top: outlines and the top's own M7
top-final-image: $(TOP_OUT)/final.png

$(TOP_OUT)/final.png: $(TOP_OUT)/6_final.odb flow/common/layout_image.py
	klayout -zz -r flow/common/layout_image.py -rd layout=$(TOP_OUT)/6_final.def \
	  -rd lefs="$(TOP_FINAL_IMAGE_LEFS)" -rd layers="M7" -rd png=$@ -rd width=600 -rd height=1050
	test -s $@

# Constraints before routing
top-early: $(TOP_OUT)/4_place.odb
	signoff run signoff/vtlb.toml --early $(TOP_OUT)/4_place.odb --out build/signoff/vtlb.early -j 2

# Clock tree, routing and fill
TOP_BE_TCL := $(TOP_TCL) flow/common/corners.tcl
TOP_CORNER_VIEWS := $(foreach corner,slow fast,$(BANK_FINAL_VIEWS)/vtlb_bank_$(corner).lib $(BANK_FINAL_VIEWS)/vtlb_bank_$(corner).insertion) \
  $(BANK_FINAL_VIEWS)/vtlb_bank.lef

# The partition's views are built ahead of the stages that read them, and a
# view newer than a stage's result rebuilds it. They are plain prerequisites
# and stay out of the content stamps: a stamp is computed when make reads
# the rules, before the view is rebuilt, so T23's 'make top-route' stamped
# the tree stage with the old abstract while the stage read the new one, and
# the next make ran the tree, repair and routing again for nothing. Without
# any prerequisite, T22's 'make top-route' went on with B8's abstract from
# before 57980c2.

.PHONY: top-cts top-route top-eco top-final top-signoff
top-cts: $(TOP_OUT)/5_1_cts.odb
top-route: $(TOP_OUT)/5_2_route.odb
top-eco: $(TOP_OUT)/5_6_reroute.odb
top-final: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds

$(TOP_OUT)/5_1_cts_tree.odb: $(TOP_OUT)/4_place.odb $(call content,top_cts_tree,flow/top/cts_tree.tcl flow/top/clock_balance.tcl flow/common/clock.tcl $(TOP_BE_TCL) $(TOP_FUNC_SDC)) $(TOP_CORNER_VIEWS)
	$(TOP_OPENROAD) flow/top/cts_tree.tcl 2>&1 | tee $(TOP_OUT)/logs/5_1_cts_tree.log

$(TOP_OUT)/5_1_cts.odb: $(TOP_OUT)/5_1_cts_tree.odb $(call content,top_cts,flow/top/cts.tcl flow/common/clock.tcl $(TOP_BE_TCL) $(TOP_FUNC_SDC),$(BANK_CHAIN_LENGTH)) $(TOP_CORNER_VIEWS)
	$(TOP_OPENROAD) flow/top/cts.tcl 2>&1 | tee $(TOP_OUT)/logs/5_1_cts.log

$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/5_1_cts.odb $(call content,top_route,flow/top/route.tcl flow/top/weak_drivers.tcl $(TOP_BE_TCL) $(TOP_FUNC_SDC))
	$(TOP_OPENROAD) flow/top/route.tcl 2>&1 | tee $(TOP_OUT)/logs/5_2_route.log

# Two ECO rounds, each on parasitics extracted in a session of their own,
# since extraction drops the router's patches from the database in memory
TOP_ECO_TCL := flow/top/eco.tcl flow/top/weak_drivers.tcl flow/bank/parasitics.tcl flow/common/eco.tcl flow/common/apply_swaps.tcl \
  $(TOP_BE_TCL) $(TOP_FUNC_SDC) constraints/vtlb.shift.sdc
top_eco_round = set -o pipefail; mkdir -p $(TOP_SCRATCH) $(TOP_OUT)/logs; export ECO_FROM=$(1) ECO_STAGE=$(2); \
	$(TOP_ENV) PARASITICS_DB=$(TOP_OUT)/$(1).odb PARASITICS_PREFIX=$(TOP_SCRATCH)/$(1)_ \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/bank/parasitics.tcl 2>&1 | tee $(TOP_OUT)/logs/$(1)_rcx.log && \
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/eco.tcl 2>&1 | tee $(TOP_OUT)/logs/$(2).log

$(TOP_OUT)/5_3_eco.odb: $(TOP_OUT)/5_2_route.odb $(call content,top_eco,$(TOP_ECO_TCL)) $(TOP_CORNER_VIEWS)
	$(call top_eco_round,5_2_route,5_3_eco)

$(TOP_OUT)/5_4_eco.odb: $(TOP_OUT)/5_3_eco.odb $(call content,top_eco,$(TOP_ECO_TCL)) $(TOP_CORNER_VIEWS)
	$(call top_eco_round,5_3_eco,5_4_eco)

# A last round mends the electrical misses that the timing rounds leave, on
# the extracted wire (flow/top/eco_fix.tcl): data slew at the slow corner
# and clock slew at typical, whose limit is the specification's 60 ps. A
# data pin counts from 2% below its limit: on T25's nets that no round had
# touched, the flow's extraction gave the same slews as sign-off's to the
# last digit. A clock pin counts from 5% below, since the buffer moved for it
# gets new wires that the round cannot time before they are routed.
TOP_CLOCK_SLEW_PS := 60
TOP_ECO_SLEW_MARGIN := 0.02
TOP_ECO_CLOCK_SLEW_MARGIN := 0.05
TOP_FIX_TCL := flow/top/eco_fix.tcl flow/top/clock_slew.tcl flow/bank/parasitics.tcl flow/common/eco.tcl \
  $(TOP_BE_TCL) $(TOP_FUNC_SDC)
$(TOP_OUT)/5_5_eco.odb: $(TOP_OUT)/5_4_eco.odb $(call content,top_eco_fix,$(TOP_FIX_TCL),$(TOP_CLOCK_SLEW_PS) $(TOP_ECO_SLEW_MARGIN) $(TOP_ECO_CLOCK_SLEW_MARGIN)) \
  $(TOP_CORNER_VIEWS) $(BANK_FINAL_VIEWS)/vtlb_bank_typical.lib
	set -o pipefail; mkdir -p $(TOP_SCRATCH) $(TOP_OUT)/logs; \
	export ECO_FROM=5_4_eco ECO_STAGE=5_5_eco CLOCK_SLEW_LIMIT_PS=$(TOP_CLOCK_SLEW_PS) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_CLOCK_SLEW_MARGIN=$(TOP_ECO_CLOCK_SLEW_MARGIN); \
	$(TOP_ENV) PARASITICS_DB=$(TOP_OUT)/5_4_eco.odb PARASITICS_PREFIX=$(TOP_SCRATCH)/5_4_eco_ \
	  openroad -no_init -exit -threads $(TOP_THREADS) flow/bank/parasitics.tcl 2>&1 | tee $(TOP_OUT)/logs/5_4_eco_rcx.log && \
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/clock_slew.tcl 2>&1 | tee $(TOP_OUT)/logs/5_5_eco_clock_slew.log && \
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/eco_fix.tcl 2>&1 | tee $(TOP_OUT)/logs/5_5_eco.log

# Each round's router stops after six iterations, and the next round clears
# what one leaves; after the last round a stage of its own routes the nets
# that its report names again, until none is left (flow/top/reroute.tcl).
$(TOP_OUT)/5_6_reroute.odb: $(TOP_OUT)/5_5_eco.odb $(call content,top_reroute,flow/top/reroute.tcl flow/common/eco.tcl flow/common/corners.tcl $(TOP_TCL)) \
  $(TOP_CORNER_VIEWS)
	$(TOP_OPENROAD) flow/top/reroute.tcl 2>&1 | tee $(TOP_OUT)/logs/5_6_reroute.log

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_6_reroute.odb $(call content,top_final,flow/top/finish.tcl $(TOP_TCL))
	$(TOP_OPENROAD) flow/top/finish.tcl 2>&1 | tee $(TOP_OUT)/logs/6_final.log

# GDS, with the partition's own GDS for its eight copies
BANK_GDS ?= $(BANK_OUT)/6_final.gds
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(BANK_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_OUT)/klayout.lyt --lef-files $(TOP_IMAGE_LEFS) --reference-dir $(TOP_OUT)
	set -o pipefail; GDS_ALLOW_EMPTY=fakeram7_64x256 klayout -zz -rd design_name=vtlb \
	  -rd in_def=$(TOP_OUT)/6_final.def -rd in_files="$(KIT_GDS) $(abspath $(BANK_GDS))" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_OUT)/logs/6_final_gds.log
	! grep -E '^\[ERROR\]|WARNING.*(via|VIA)' $(TOP_OUT)/logs/6_final_gds.log

# Sign-off of the top, both modes and corners, on the partition's final views
top-signoff: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds
	signoff run signoff/vtlb.toml -j $(NUM_CORES) --record --out build/signoff/vtlb
