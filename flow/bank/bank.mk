# Bank partition vtlb_bank: ORFS synthesis, then the project's own stages

BANK_OUT ?= build/vtlb_bank
BANK_SCRATCH ?= build/flow_bank
BANK_ORFS := $(BANK_SCRATCH)/orfs
BANK_ORFS_RESULTS := $(BANK_ORFS)/results/asap7/vtlb_bank/base
BANK_ORFS_REPORTS := $(BANK_ORFS)/reports/asap7/vtlb_bank/base

# Outline width in um, set at RTL freeze from the routed partition of run
# B8: 3,300.8 um2 of cells and 3,112.2 um2 of SRAMs at 54% of a 99.36 um
# tall core give 119.52 um, plus the 1.08 um margins, rounded up to the
# 0.192 um grid.
BANK_WIDTH ?= 121.728

# No asynchronous flops in the bank: rst_n arrives synchronized, and scan
# flops have no asynchronous reset.
BANK_DONT_USE := $(ASAP7_DONT_USE) DFFASRHQNx1_*

BANK_RTL := $(wildcard rtl/vtlb_pkg.sv rtl/vtlb_clock_gate.sv rtl/vtlb_sram.sv rtl/vtlb_bank*.sv)
BANK_TCL := flow/common/flow.tcl flow/common/scan.tcl
BANK_FUNC_SDC := constraints/vtlb_bank.func.sdc
BANK_ENV = BANK_OUT=$(BANK_OUT) BANK_SCRATCH=$(BANK_SCRATCH) BANK_WIDTH=$(BANK_WIDTH) ASAP7_DONT_USE='$(BANK_DONT_USE)'

.PHONY: bank-early-views
.PHONY: bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-route bank-eco bank-final \
        bank-views bank-signoff bank-image bank-final-image bank-early bank-check bank-check-broken bank-guards

bank-synth: $(BANK_OUT)/1_synth.v
bank-floorplan: $(BANK_OUT)/2_floorplan.odb
bank-pdn: $(BANK_OUT)/3_pdn.odb
bank-place: $(BANK_OUT)/4_place.odb
bank-cts: $(BANK_OUT)/5_1_cts.odb
bank-route: $(BANK_OUT)/5_2_route.odb
bank-eco: $(BANK_OUT)/5_3_eco.odb
bank-final: $(BANK_OUT)/6_final.odb $(BANK_OUT)/6_final.gds
bank-views: $(BANK_OUT)/vtlb_bank.lef $(foreach corner,slow typical fast,$(BANK_OUT)/vtlb_bank_$(corner).lib \
  $(BANK_OUT)/vtlb_bank_$(corner).insertion) \
  $(BANK_OUT)/vtlb_bank.v $(BANK_OUT)/vtlb_bank_slow.spef $(BANK_OUT)/vtlb_bank_fast.spef $(BANK_OUT)/6_final.gds
bank-image: $(BANK_OUT)/place.png

# Synthesis
$(BANK_OUT)/1_synth.v: $(call content,bank_1_synth_v,$(BANK_RTL) $(BANK_FUNC_SDC) flow/bank/config.mk,$(BANK_DONT_USE))
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bank/config.mk WORK_HOME=$(CURDIR)/$(BANK_ORFS) \
	  DONT_USE_CELLS='$(BANK_DONT_USE)' synth
	mkdir -p $(BANK_OUT)/reports
	cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BANK_ORFS_REPORTS)/synth_stat.txt $(BANK_OUT)/reports/1_synth_stat.txt

# Own stages
$(BANK_OUT)/2_floorplan.odb: $(BANK_OUT)/1_synth.v $(call content,bank_2_floorplan_odb,flow/bank/floorplan.tcl $(BANK_TCL) $(BANK_FUNC_SDC),$(BANK_WIDTH))
	$(call openroad_stage,flow/bank/floorplan.tcl,$(BANK_OUT)/logs/2_floorplan.log,$(BANK_ENV))

$(BANK_OUT)/3_pdn.odb: $(BANK_OUT)/2_floorplan.odb $(call content,bank_3_pdn_odb,flow/bank/pdn.tcl $(BANK_TCL))
	$(call openroad_stage,flow/bank/pdn.tcl,$(BANK_OUT)/logs/3_pdn.log,$(BANK_ENV))

$(BANK_OUT)/4_place.odb: $(BANK_OUT)/3_pdn.odb $(call content,bank_4_place_odb,flow/bank/place.tcl $(BANK_TCL) $(BANK_FUNC_SDC))
	$(call openroad_stage,flow/bank/place.tcl,$(BANK_OUT)/logs/4_place.log,$(BANK_ENV))

# Clock tree, routing, ECO and fill
BANK_BE_SCRATCH ?= build/flow_bank_be
BANK_BE_TCL := $(BANK_TCL) flow/common/corners.tcl
BANK_BE_ENV = $(BANK_ENV) BANK_SCRATCH=$(BANK_BE_SCRATCH)

# SRAM clock buffers hang from the parent of the nearest leaf buffer. One
# level more clocks the SRAMs one buffer stage early.
BANK_SRAM_CLOCK_LEVELS ?= 0

$(BANK_OUT)/5_1_cts.odb: $(BANK_OUT)/4_place.odb $(call content,bank_5_1_cts_odb,flow/bank/cts.tcl flow/common/clock.tcl flow/common/names.tcl $(BANK_BE_TCL) $(BANK_FUNC_SDC),$(BANK_SRAM_CLOCK_LEVELS))
	$(call openroad_stage,flow/bank/cts.tcl,$(BANK_OUT)/logs/5_1_cts.log,$(BANK_BE_ENV) SRAM_CLOCK_LEVELS=$(BANK_SRAM_CLOCK_LEVELS))

$(BANK_OUT)/5_2_route.odb: $(BANK_OUT)/5_1_cts.odb $(call content,bank_5_2_route_odb,flow/bank/route.tcl $(BANK_BE_TCL) $(BANK_FUNC_SDC))
	$(call openroad_stage,flow/bank/route.tcl,$(BANK_OUT)/logs/5_2_route.log,$(BANK_BE_ENV))

# The ECO reads parasitics extracted in a session of their own, since
# extraction drops the router's patches from the database in memory.
$(BANK_OUT)/5_3_eco.odb: $(BANK_OUT)/5_2_route.odb $(call content,bank_5_3_eco_odb,flow/bank/eco.tcl flow/bank/parasitics.tcl flow/common/eco.tcl $(BANK_BE_TCL) $(BANK_FUNC_SDC))
	$(call openroad_stage,flow/bank/parasitics.tcl,$(BANK_BE_SCRATCH)/logs/5_2_route_rcx.log,$(BANK_BE_ENV) \
	  PARASITICS_DB=$< PARASITICS_PREFIX=$(BANK_BE_SCRATCH)/5_2_route_)
	$(call openroad_stage,flow/bank/eco.tcl,$(BANK_OUT)/logs/5_3_eco.log,$(BANK_BE_ENV))

$(BANK_OUT)/6_final.odb: $(BANK_OUT)/5_3_eco.odb $(call content,bank_6_final_odb,flow/bank/finish.tcl $(BANK_TCL))
	$(call openroad_stage,flow/bank/finish.tcl,$(BANK_OUT)/logs/6_final.log,$(BANK_BE_ENV))

# GDS
# Streamed by the platform's script with its layer map, the cells kept as
# instances. The technology file is written beside the DEF because its LEF
# paths count from the DEF's folder. The SRAMs have no layout in the kit
# and stay empty cells.
KIT_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(BANK_OUT)/6_final.gds: $(BANK_OUT)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(BANK_OUT)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BANK_OUT)
	set -o pipefail; GDS_ALLOW_EMPTY=fakeram7_64x256 klayout -zz -rd design_name=vtlb_bank \
	  -rd in_def=$(BANK_OUT)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BANK_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BANK_OUT)/logs/6_final_gds.log
	! grep -E '^\[ERROR\]|WARNING.*(via|VIA)' $(BANK_OUT)/logs/6_final_gds.log

# Early views for the top, from the placed partition: its synthesis and
# placement can start, and CI can judge the top's constraints, before the
# partition is routed. One corner per session, as below.
bank-early-views: $(BANK_OUT)/early/vtlb_bank.lef $(foreach corner,slow typical fast,$(BANK_OUT)/early/vtlb_bank_$(corner).lib)

$(BANK_OUT)/early/vtlb_bank.lef: $(BANK_OUT)/early/vtlb_bank_slow.lib

$(BANK_OUT)/early/vtlb_bank_%.lib: $(BANK_OUT)/4_place.odb $(call content,bank_early_vtlb_bank_corner_lib,flow/bank/early_views.tcl flow/bank/abstract_outline.tcl $(BANK_FUNC_SDC))
	$(call openroad_stage,flow/bank/early_views.tcl,$(BANK_OUT)/logs/early_view_$*.log,$(BANK_ENV) VIEW_CORNER=$*)

# Views for the top
$(BANK_OUT)/vtlb_bank.lef: $(BANK_OUT)/6_final.odb $(call content,bank_vtlb_bank_lef,flow/bank/abstract.tcl flow/bank/abstract_outline.tcl)
	$(call openroad_stage,flow/bank/abstract.tcl,$(BANK_OUT)/logs/abstract.log,$(BANK_BE_ENV))

$(BANK_OUT)/vtlb_bank.v: $(BANK_OUT)/6_final.odb $(call content,bank_vtlb_bank_v,flow/bank/netlist.tcl)
	$(call openroad_stage,flow/bank/netlist.tcl,$(BANK_OUT)/logs/netlist.log,$(BANK_BE_ENV))

$(BANK_OUT)/vtlb_bank_fast.spef $(BANK_OUT)/vtlb_bank_typical.spef: $(BANK_OUT)/vtlb_bank_slow.spef
$(BANK_OUT)/vtlb_bank_slow.spef: $(BANK_OUT)/6_final.odb $(call content,bank_vtlb_bank_slow_spef,flow/bank/parasitics.tcl)
	$(call openroad_stage,flow/bank/parasitics.tcl,$(BANK_OUT)/logs/parasitics.log,$(BANK_BE_ENV) \
	  PARASITICS_DB=$< PARASITICS_PREFIX=$(BANK_OUT)/vtlb_bank_)

# One corner per session: with both loaded, the fast view would take the
# slow corner's clock to output.
$(BANK_OUT)/vtlb_bank_%.lib: $(BANK_OUT)/6_final.odb $(BANK_OUT)/vtlb_bank_%.spef $(call content,bank_vtlb_bank_corner_lib,flow/bank/timing_view.tcl $(BANK_FUNC_SDC))
	$(call openroad_stage,flow/bank/timing_view.tcl,$(BANK_OUT)/logs/view_$*.log,$(BANK_BE_ENV) VIEW_CORNER=$*)

# Mean clock insertion at each corner, written beside each view
BANK_INSERTIONS := $(foreach corner,slow typical fast,$(BANK_OUT)/vtlb_bank_$(corner).insertion)
$(BANK_INSERTIONS): $(BANK_OUT)/vtlb_bank_%.insertion: $(BANK_OUT)/vtlb_bank_%.lib
	test -s $@

# Sign-off of the partition, both modes and corners
BANK_SIGNOFF_JOBS ?= $(NUM_CORES)
bank-signoff: $(BANK_OUT)/6_final.odb $(BANK_OUT)/6_final.gds
	signoff run signoff/vtlb_bank.toml -j $(BANK_SIGNOFF_JOBS) --record --out build/signoff/vtlb_bank

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(KIT_LEF)/fakeram7_64x256.lef

$(BANK_OUT)/place.png: $(BANK_OUT)/4_place.odb $(call content,bank_place_png,flow/bank/image.tcl flow/common/layout_image.py)
	$(call openroad_stage,flow/bank/image.tcl,$(BANK_SCRATCH)/logs/image.log,$(BANK_ENV))
	klayout -zz -r flow/common/layout_image.py -rd layout=$(BANK_SCRATCH)/4_place.def \
	  -rd lefs="$(KIT_LEFS)" -rd png=$@ -rd width=900 -rd height=860
	test -s $@

# Picture of the routed partition: outlines and its own M2 to M6 wires
bank-final-image: $(BANK_OUT)/final.png

$(BANK_OUT)/final.png: $(BANK_OUT)/6_final.odb flow/common/layout_image.py
	klayout -zz -r flow/common/layout_image.py -rd layout=$(BANK_OUT)/6_final.def \
	  -rd lefs="$(KIT_LEFS)" -rd layers="M2 M3 M4 M5 M6" -rd png=$@ -rd width=900 -rd height=760
	test -s $@

# Constraints and taps, judged before routing
bank-early: $(BANK_OUT)/4_place.odb
	signoff run signoff/vtlb_bank.toml --early $(BANK_OUT)/4_place.odb --out build/signoff/vtlb_bank.early -j 2

# Floorplan and scan targets
bank-check: $(BANK_OUT)/4_place.odb
	CHECK_LEVEL=bank CHECK_DB=$(BANK_OUT)/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with a flipped macro, a pin off its track and
# a cut chain.
bank-check-broken: $(BANK_OUT)/4_place.odb
	$(call openroad_stage,flow/bank/break_copy.tcl,$(BANK_SCRATCH)/logs/break_copy.log,$(BANK_ENV))
	if CHECK_LEVEL=bank CHECK_DB=$(BANK_SCRATCH)/broken.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BANK_SCRATCH)/logs/check_broken.log 2>&1; then \
	  echo "check_floorplan passed a broken layout"; exit 1; fi
	grep -E '^FAIL' $(BANK_SCRATCH)/logs/check_broken.log

# Each stage guard must stop the flow on its bad input
BANK_GUARDS := sdc_object unconstrained macro supply
bank-guards: $(BANK_OUT)/4_place.odb
	mkdir -p $(BANK_SCRATCH)/logs
	@for guard in $(BANK_GUARDS); do \
	  if $(BANK_ENV) GUARD=$$guard $(OPENROAD) flow/bank/guards.tcl > $(BANK_SCRATCH)/logs/guard_$$guard.log 2>&1; then \
	    echo "guard $$guard: the flow went on"; exit 1; fi; \
	  echo "guard $$guard stopped the flow: $$(grep -m1 -E '^\[ERROR|^Error' $(BANK_SCRATCH)/logs/guard_$$guard.log)"; \
	done

# Pin order and pin access of the abstracts
# The pins of every abstract must match the committed table, which
# bank-pin-table writes from the routed partition's abstract. The table is
# written beside the abstract only when it matches.
BANK_PIN_TABLE := flow/bank/vtlb_bank.pins
BANK_PIN_TABLE_TCL := flow/bank/pin_table.tcl flow/common/flow.tcl
BANK_PIN_ACCESS_ORIENTS ?= R0 R90 R180 R270 MX MY MXR90 MYR90
BANK_PIN_ACCESS_DIR ?= $(BANK_SCRATCH)/pin_access

.PHONY: bank-pin-table bank-pin-order bank-pin-order-broken bank-pin-access bank-pin-access-broken

bank-views: $(BANK_OUT)/vtlb_bank.pins
bank-early-views: $(BANK_OUT)/early/vtlb_bank.pins
bank-pin-order: $(BANK_OUT)/vtlb_bank.pins

$(BANK_OUT)/vtlb_bank.pins: $(BANK_OUT)/vtlb_bank.lef $(call content,bank_vtlb_bank_pins,$(BANK_PIN_TABLE) $(BANK_PIN_TABLE_TCL))
	$(call openroad_stage,flow/bank/pin_table.tcl,$(BANK_OUT)/logs/pin_table.log,PIN_TABLE_LEF=$< PIN_TABLE=$(BANK_PIN_TABLE) PIN_TABLE_OUT=$@.new)
	mv $@.new $@

$(BANK_OUT)/early/vtlb_bank.pins: $(BANK_OUT)/early/vtlb_bank.lef $(call content,bank_early_vtlb_bank_pins,$(BANK_PIN_TABLE) $(BANK_PIN_TABLE_TCL))
	$(call openroad_stage,flow/bank/pin_table.tcl,$(BANK_OUT)/logs/early_pin_table.log,PIN_TABLE_LEF=$< PIN_TABLE=$(BANK_PIN_TABLE) PIN_TABLE_OUT=$@.new)
	mv $@.new $@

bank-pin-table: $(BANK_OUT)/vtlb_bank.lef
	PIN_TABLE_LEF=$< PIN_TABLE=$(BANK_PIN_TABLE) PIN_TABLE_WRITE=1 $(OPENROAD) flow/bank/pin_table.tcl

# The check must fail on a table with two neighbouring pins swapped
bank-pin-order-broken: $(BANK_OUT)/vtlb_bank.lef
	mkdir -p $(BANK_SCRATCH)/logs
	awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' $(BANK_PIN_TABLE) > $(BANK_SCRATCH)/swapped.pins
	if PIN_TABLE_LEF=$< PIN_TABLE=$(BANK_SCRATCH)/swapped.pins PIN_TABLE_OUT=$(BANK_SCRATCH)/swapped.pins.out \
	  $(OPENROAD) flow/bank/pin_table.tcl > $(BANK_SCRATCH)/logs/pin_order_broken.log 2>&1; then \
	  echo "the pin order check passed a table with two pins swapped"; exit 1; fi
	grep '^FAIL' $(BANK_SCRATCH)/logs/pin_order_broken.log

# Pin access: one test block and session per orientation, each ending in a
# PASS or FAIL line, and a table of all of them.
# $(call bank_pin_access,ABSTRACT,DIRECTORY,ORIENTATIONS)
bank_pin_access = rm -rf $(2); mkdir -p $(2); failed=0; \
  for orient in $(3); do \
    $(BANK_ENV) PIN_ACCESS_LEF=$(1) PIN_ACCESS_DIR=$(2) PIN_ACCESS_ORIENT=$$orient \
      $(OPENROAD) flow/bank/pin_access.tcl > $(2)/$$orient.log 2>&1; \
    grep -q "^PASS $$orient:" $(2)/$$orient.log || failed=1; \
    grep -E "^(PASS $$orient: every|FAIL $$orient: [0-9]+ findings)" $(2)/$$orient.log \
      || echo "FAIL $$orient: no result, see $(2)/$$orient.log"; \
  done; \
  { printf "%-6s %5s %9s %10s %7s %s\n" orient pins no_access violations unrouted result; \
    cat $(2)/*/summary; } | tee $(2)/summary; \
  test $$failed = 0

bank-pin-access: $(BANK_OUT)/vtlb_bank.lef
	$(call bank_pin_access,$<,$(BANK_PIN_ACCESS_DIR),$(BANK_PIN_ACCESS_ORIENTS))

# The check must fail on a copy of the abstract whose first pin is covered
bank-pin-access-broken: $(BANK_OUT)/vtlb_bank.lef
	mkdir -p $(BANK_SCRATCH)
	COVER_PIN_LEF=$< COVER_PIN_OUT=$(BANK_SCRATCH)/covered_pin.lef $(OPENROAD) flow/bank/cover_pin.tcl
	if ( $(call bank_pin_access,$(BANK_SCRATCH)/covered_pin.lef,$(BANK_PIN_ACCESS_DIR)_broken,R0 MY) ); then \
	  echo "pin access passed an abstract with a covered pin"; exit 1; fi
	grep -h '^FAIL' $(BANK_PIN_ACCESS_DIR)_broken/*.log
