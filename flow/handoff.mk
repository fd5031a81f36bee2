# Hand-off to the cluster: both levels' views from the signed-off databases

# The sources may be set to another build's folders, for instance to package
# a run that is already signed off. No rule matches there, so make takes
# their files as they are and rebuilds nothing behind them.
HANDOFF ?= build/handoff
HANDOFF_TOP ?= $(TOP_OUT)
HANDOFF_BANK ?= $(BANK_OUT)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_STA = sta -no_init -exit -threads $(NUM_CORES)
HANDOFF_ENV = TOP_DIR=$(HANDOFF_TOP) BANK_VIEWS=$(HANDOFF_BANK) BANK_FINAL_VIEWS=$(HANDOFF_BANK) HANDOFF_DIR=$(HANDOFF)

HANDOFF_TOP_FILES := vtlb.gds vtlb.lef vtlb.v vtlb.func.sdc vtlb.shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),vtlb_$(corner).lib vtlb_$(corner).spef)
HANDOFF_BANK_FILES := vtlb_bank.gds vtlb_bank.lef vtlb_bank.v vtlb_bank.pins vtlb_bank.func.sdc vtlb_bank.shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),vtlb_bank_$(corner).lib vtlb_bank_$(corner).spef)
HANDOFF_TIMING_FILES := $(foreach mode,func shift,$(foreach corner,slow fast,flat_timing_$(mode)_$(corner).log \
  flat_ports_$(mode)_$(corner).tsv))
HANDOFF_FILES := $(HANDOFF_TOP_FILES) $(addprefix vtlb_bank/,$(HANDOFF_BANK_FILES)) \
  $(addprefix timing/,$(HANDOFF_TIMING_FILES))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# Top
$(HANDOFF)/vtlb.gds: $(HANDOFF_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vtlb.func.sdc $(HANDOFF)/vtlb.shift.sdc: $(HANDOFF)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vtlb.lef: $(HANDOFF_TOP)/6_final.odb $(call content,handoff_vtlb_lef,flow/handoff/abstract.tcl flow/top/setup.tcl)
	$(call openroad_stage,flow/handoff/abstract.tcl,$(HANDOFF)/logs/abstract.log,$(HANDOFF_ENV))

$(HANDOFF)/vtlb.v: $(HANDOFF_TOP)/6_final.odb $(call content,handoff_vtlb_v,flow/handoff/netlist.tcl flow/top/setup.tcl)
	$(call openroad_stage,flow/handoff/netlist.tcl,$(HANDOFF)/logs/netlist.log,$(HANDOFF_ENV))

# The partition's extraction script serves the top as well
$(HANDOFF)/vtlb_fast.spef $(HANDOFF)/vtlb_typical.spef: $(HANDOFF)/vtlb_slow.spef
$(HANDOFF)/vtlb_slow.spef: $(HANDOFF_TOP)/6_final.odb $(call content,handoff_vtlb_slow_spef,flow/bank/parasitics.tcl)
	$(call openroad_stage,flow/bank/parasitics.tcl,$(HANDOFF)/logs/parasitics.log,$(HANDOFF_ENV) \
	  PARASITICS_DB=$< PARASITICS_PREFIX=$(HANDOFF)/vtlb_)

# One corner per session, as for the partition
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/vtlb_$(corner).lib): $(HANDOFF)/vtlb_%.lib: $(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF)/vtlb_%.spef $(HANDOFF_BANK)/vtlb_bank_%.lib $(call content,handoff_vtlb_corner_lib,flow/handoff/timing_view.tcl flow/top/setup.tcl $(TOP_FUNC_SDC))
	$(call openroad_stage,flow/handoff/timing_view.tcl,$(HANDOFF)/logs/view_$*.log,$(HANDOFF_ENV) VIEW_CORNER=$*)

# Partition, and its budgets in its SDC
$(HANDOFF)/vtlb_bank/vtlb_bank.gds: $(HANDOFF_BANK)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vtlb_bank/vtlb_bank.func.sdc $(HANDOFF)/vtlb_bank/vtlb_bank.shift.sdc: $(HANDOFF)/vtlb_bank/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/vtlb_bank/,$(filter-out vtlb_bank.gds %.sdc,$(HANDOFF_BANK_FILES))): $(HANDOFF)/vtlb_bank/%: $(HANDOFF_BANK)/%
	mkdir -p $(@D)
	cp $< $@

# Flat timing of both levels, from the sign-off's netlists and parasitics.
# The report is kept whatever its verdict, since own-checks judges it; a
# session that stops before its summary line fails here.
HANDOFF_FLAT_INPUTS := $(foreach level,vtlb vtlb_bank,$(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
  $(HANDOFF_SIGNOFF)/$(level)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(level)/parasitics/FF.spef)

$(addprefix $(HANDOFF)/timing/,$(filter flat_timing_%,$(HANDOFF_TIMING_FILES))): $(HANDOFF)/timing/flat_timing_%.log: $(HANDOFF_FLAT_INPUTS) \
  $(call content,handoff_flat_timing,scripts/flat_timing.tcl scripts/flat_setup.tcl $(TOP_FUNC_SDC) constraints/vtlb.shift.sdc)
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_TOP_NETLIST=$(HANDOFF_SIGNOFF)/vtlb/layout/final.v FLAT_BANK_NETLIST=$(HANDOFF_SIGNOFF)/vtlb_bank/layout/final.v \
	  FLAT_TOP_SPEF=$(HANDOFF_SIGNOFF)/vtlb/parasitics FLAT_BANK_SPEF=$(HANDOFF_SIGNOFF)/vtlb_bank/parasitics \
	  FLAT_PORTS=$(@D)/flat_ports_$*.tsv $(HANDOFF_STA) scripts/flat_timing.tcl > $@.partial 2>&1; \
	grep -q "^FLAT_TIMING $$mode $$corner: WNS" $@.partial || { tail -20 $@.partial; exit 1; }
	mv $@.partial $@

# Port groups of every partition copy, written beside each flat report
$(addprefix $(HANDOFF)/timing/,$(filter flat_ports_%,$(HANDOFF_TIMING_FILES))): $(HANDOFF)/timing/flat_ports_%.tsv: \
  $(HANDOFF)/timing/flat_timing_%.log
	test -s $@

# Manifest, after every view is checked for content
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@empty=0; for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $$file is missing or empty"; empty=1; }; done; exit $$empty
	cd $(HANDOFF) && { echo "# bytes sha256 file"; for file in $(HANDOFF_FILES); do \
	  echo "$$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1) $$file"; done; } > MANIFEST.partial
	mv $(HANDOFF)/MANIFEST.partial $@
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
