# Own checks: what the signoff command does not measure

OWN := build/own_checks
export PYTHONDONTWRITEBYTECODE := 1
OWN_TOP_NETLIST ?= build/vtlb/1_synth.v
OWN_BANK_NETLIST ?= build/vtlb_bank/1_synth.v
OWN_TOP_DB ?= build/vtlb/6_final.odb
OWN_BANK_DB ?= build/vtlb_bank/6_final.odb
OWN_BANK_PLACED ?= build/vtlb_bank/4_place.odb
OWN_TOP_PLACED ?= build/vtlb/4_place.odb
OWN_STA = timeout 7200 sta -no_init -exit -threads 2
OWN_OPENROAD = timeout 3600 openroad -no_init -exit -threads 2
CASES := tests/cases

# Run a check on a bad input and pass only if it fails with a FAIL line
# $(call own_expect_fail,NAME,COMMAND)
own_expect_fail = mkdir -p $(OWN)/selftest; \
  if $(2) > $(OWN)/selftest/$(1).log 2>&1; then \
    cat $(OWN)/selftest/$(1).log; echo "SELFTEST FAIL $(1): the check passed on a bad input"; exit 1; fi; \
  grep -m1 "FAIL" $(OWN)/selftest/$(1).log || { cat $(OWN)/selftest/$(1).log; echo "SELFTEST FAIL $(1): no FAIL line"; exit 1; }; \
  echo "SELFTEST PASS $(1)"

.PHONY: own-checks own-checks-early own-checks-late own-checks-selftest reset-xcheck reset-xcheck-netlist vt-mix scan-shift scan-shift-top \
        flat-timing flat-skew flat-tiny sram-power clock-slew utilization \
        reset-xcheck-selftest vt-mix-selftest scan-shift-selftest flat-timing-selftest flat-skew-selftest \
        sram-power-selftest clock-slew-selftest utilization-selftest

own-checks: own-checks-early own-checks-late

# Those that read only the databases, and those that read the sign-off's
# parasitics or power report
own-checks-early: reset-xcheck reset-xcheck-netlist vt-mix scan-shift scan-shift-top utilization
own-checks-late: flat-timing flat-skew sram-power clock-slew

own-checks-selftest: reset-xcheck-selftest vt-mix-selftest scan-shift-selftest flat-timing-selftest \
                     flat-skew-selftest sram-power-selftest clock-slew-selftest utilization-selftest

# Four-state reset simulation
reset-xcheck:
	python3 scripts/reset_xcheck.py --out $(OWN)/reset_rtl

reset-xcheck-netlist:
	python3 scripts/reset_xcheck.py --netlist $(OWN_TOP_NETLIST) --netlist $(OWN_BANK_NETLIST) --out $(OWN)/reset_netlist

# A top whose vu_req_ready is unknown and whose other outputs are 0. The
# port list comes from the RTL, so the case follows any change to it.
reset-xcheck-selftest:
	mkdir -p $(OWN)/selftest
	awk '/^module vtlb/,/^\);/' rtl/vtlb.sv > $(OWN)/selftest/vtlb_unknown_ready.sv
	grep -o 'output logic *\(\[[^]]*\]\)* *[a-z_0-9]*' rtl/vtlb.sv | awk '{print $$NF}' | grep -v '^vu_req_ready$$' | \
	  sed 's/.*/  assign & = '"'"'0;/' >> $(OWN)/selftest/vtlb_unknown_ready.sv
	cat $(CASES)/unknown_vu_req_ready.sv >> $(OWN)/selftest/vtlb_unknown_ready.sv
	@$(call own_expect_fail,reset-xcheck,python3 scripts/reset_xcheck.py --netlist $(OWN)/selftest/vtlb_unknown_ready.sv --out $(OWN)/selftest/reset)

# SLVT share at each level
vt-mix:
	python3 scripts/vt_mix.py vtlb_bank=$(OWN_BANK_DB) vtlb=$(OWN_TOP_DB) --scratch $(OWN)/vt_mix

vt-mix-selftest:
	@$(call own_expect_fail,vt-mix,python3 scripts/vt_mix.py vtlb_bank=$(CASES)/slvt_heavy.v)

# Scan shift through every chain
scan-shift:
	python3 scripts/scan_shift.py vtlb_bank $(OWN_BANK_DB) --out $(OWN)/scan_bank

scan-shift-top:
	python3 scripts/scan_shift.py vtlb $(OWN_TOP_DB) $(OWN_BANK_DB) --out $(OWN)/scan_top --timeout 14400

scan-shift-selftest:
	@$(call own_expect_fail,scan-shift,python3 scripts/scan_shift.py scan_clock_tied_low $(CASES)/scan_clock_tied_low.v --out $(OWN)/selftest/scan)

# Flat timing and skew across both levels, after routing. Every mode and
# corner runs, and the target fails at the end if any of them failed.
flat-timing:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(OWN_STA) scripts/flat_timing.tcl || status=1; done; done; exit $$status

flat-skew:
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(OWN_STA) scripts/flat_skew.tcl || status=1; done; done; exit $$status

# A top and one copy of one flop each, with parasitics on one net of each
FLAT_TINY = FLAT_TOP_NETLIST=$(OWN)/selftest/flat_top.v FLAT_BANK_NETLIST=$(OWN)/selftest/flat_bank.v \
  FLAT_TOP_SPEF=$(OWN)/selftest/flat_top_one_net FLAT_BANK_SPEF=$(OWN)/selftest/flat_bank_one_net FLAT_BANKS=u_bank0

flat-tiny:
	mkdir -p $(OWN)/selftest
	cp $(addprefix $(CASES)/,flat_top.v flat_bank.v flat_top_one_net_slow.spef flat_bank_one_net_slow.spef \
	  flat_mean_arrival.sdc flat_ideal_clock.sdc) $(OWN)/selftest

flat-timing-selftest: flat-tiny
	@$(call own_expect_fail,flat-timing,$(FLAT_TINY) FLAT_BANK_NETLIST=$(OWN)/selftest/no_such_netlist.v $(OWN_STA) scripts/flat_timing.tcl)
	@$(call own_expect_fail,flat-timing-unannotated,$(FLAT_TINY) FLAT_SDC=$(OWN)/selftest/flat_mean_arrival.sdc $(OWN_STA) scripts/flat_timing.tcl)

flat-skew-selftest: flat-tiny
	@$(call own_expect_fail,flat-skew,$(FLAT_TINY) FLAT_TOP_SPEF=$(OWN)/selftest/no_such_folder $(OWN_STA) scripts/flat_skew.tcl)
	@$(call own_expect_fail,flat-skew-ideal,$(FLAT_TINY) FLAT_SDC=$(OWN)/selftest/flat_ideal_clock.sdc $(OWN_STA) scripts/flat_skew.tcl)

# SRAM power in the sign-off power report
sram-power:
	python3 scripts/sram_power.py build/signoff/vtlb_bank/power/instances.tsv

sram-power-selftest:
	@$(call own_expect_fail,sram-power,python3 scripts/sram_power.py $(CASES)/sram_power_low.tsv)

# Clock-pin slew, where an SDC limits it
clock-slew:
	SLEW_SDC="constraints/vtlb_bank.func.sdc constraints/vtlb_bank.shift.sdc" SLEW_ODB=$(OWN_BANK_DB) \
	  SLEW_SPEF=build/signoff/vtlb_bank/parasitics $(OWN_OPENROAD) scripts/clock_slew.tcl
	SLEW_SDC="constraints/vtlb.func.sdc constraints/vtlb.shift.sdc" SLEW_ODB=$(OWN_TOP_DB) \
	  SLEW_SPEF=build/signoff/vtlb/parasitics $(OWN_OPENROAD) scripts/clock_slew.tcl

clock-slew-selftest:
	@$(call own_expect_fail,clock-slew,SLEW_SDC=$(CASES)/clock_slew_no_database.sdc SLEW_ODB=$(OWN)/selftest/no_such.odb SLEW_SPEF=$(OWN)/selftest $(OWN_OPENROAD) scripts/clock_slew.tcl)

# Utilization and channels
utilization:
	BANK_ODB=$(OWN_BANK_DB) TOP_ODB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/utilization.tcl

utilization-selftest:
	@$(call own_expect_fail,utilization,BANK_ODB=$(OWN)/selftest/no_such.odb $(OWN_OPENROAD) scripts/utilization.tcl)

# Flat timing of a top whose input net d has no parasitics though r/D loads it. An
# unread input bus without parasitics sits beside it and must be accepted.
FLAT_OPEN = tests/cases/flat_loaded_open
FLAT_OPEN_LOG = $(OWN)/selftest/flat-timing-loaded.log

.PHONY: flat-timing-loaded-selftest
own-checks-selftest: flat-timing-loaded-selftest

flat-timing-loaded-selftest:
	@mkdir -p $(OWN)/selftest; \
	if FLAT_TOP_NETLIST=$(FLAT_OPEN)/top.v FLAT_BANK_NETLIST=$(FLAT_OPEN)/bank.v FLAT_TOP_SPEF=$(FLAT_OPEN)/top \
	  FLAT_BANK_SPEF=$(FLAT_OPEN)/bank FLAT_BANKS=u_bank0 FLAT_SDC=$(FLAT_OPEN)/func.sdc FLAT_MODE=func FLAT_CORNER=slow \
	  $(OWN_STA) scripts/flat_timing.tcl > $(FLAT_OPEN_LOG) 2>&1; then \
	  cat $(FLAT_OPEN_LOG); echo "SELFTEST FAIL flat-timing-loaded: the check passed on a bad input"; exit 1; fi; \
	grep -A1 "1 drivers of loaded nets without parasitics$$" $(FLAT_OPEN_LOG) | grep -qx "  d" && \
	  grep -A2 "2 drivers without parasitics and without loads, accepted" $(FLAT_OPEN_LOG) | grep -qx "  spare\[1\]" && \
	  grep -qx "FLAT_TIMING FAIL: 1 negative or missing slacks, mode func, corner slow" $(FLAT_OPEN_LOG) || \
	  { cat $(FLAT_OPEN_LOG); echo "SELFTEST FAIL flat-timing-loaded: not failed on d alone"; exit 1; }; \
	echo "SELFTEST PASS flat-timing-loaded: d fails, spare[1:0] accepted"

# Flat timing of a top whose flop drives 30 fF into a partition pin, so that
# the flop behind the pin sees a 476 ps edge against its 320 ps limit, while
# every slack is met
FLAT_SLOW = tests/cases/flat_slow_edge
FLAT_SLOW_LOG = $(OWN)/selftest/flat-timing-slew.log

.PHONY: flat-timing-slew-selftest
own-checks-selftest: flat-timing-slew-selftest

flat-timing-slew-selftest:
	@mkdir -p $(OWN)/selftest; \
	if FLAT_TOP_NETLIST=$(FLAT_SLOW)/top.v FLAT_BANK_NETLIST=$(FLAT_SLOW)/bank.v FLAT_TOP_SPEF=$(FLAT_SLOW)/top \
	  FLAT_BANK_SPEF=$(FLAT_SLOW)/bank FLAT_BANKS=u_bank0 FLAT_SDC=$(FLAT_SLOW)/func.sdc FLAT_MODE=func FLAT_CORNER=slow \
	  $(OWN_STA) scripts/flat_timing.tcl > $(FLAT_SLOW_LOG) 2>&1; then \
	  cat $(FLAT_SLOW_LOG); echo "SELFTEST FAIL flat-timing-slew: the check passed on a bad input"; exit 1; fi; \
	grep -q "^  u_bank0/r/D  *320.0  *476.4$$" $(FLAT_SLOW_LOG) && \
	  grep -qx "FLAT_TIMING FAIL: 2 pins over their slew limit" $(FLAT_SLOW_LOG) && \
	  grep -qx "FLAT_TIMING FAIL: 1 negative or missing slacks, mode func, corner slow" $(FLAT_SLOW_LOG) || \
	  { cat $(FLAT_SLOW_LOG); echo "SELFTEST FAIL flat-timing-slew: not failed on the slow edge alone"; exit 1; }; \
	echo "SELFTEST PASS flat-timing-slew: u_bank0/r/D at 476.4 ps fails"
