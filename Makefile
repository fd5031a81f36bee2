# Tablan-VTLB build
SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/common/stamp.mk
include flow/common/common.mk
include flow/bank/bank.mk
include flow/top/top.mk
include model/model.mk
include scripts/scripts.mk
include flow/handoff.mk
include flow/ci.mk

.PHONY: all signoff

all: bank-final bank-views top-final

# Both levels to GDS, then the sign-off command on each beside the own checks
# that read no sign-off output (the top's scan shift takes about two hours,
# as long as the top's sign-off), then the own checks that read the
# sign-off's parasitics and power. Every part runs even when one before it
# fails. The partition's sign-off takes fewer jobs here, so that the three
# together stay within NUM_CORES * 2 - 1 cores.
SIGNOFF_JOBS := 3
signoff: all
	status=0; \
	$(MAKE) -j$(SIGNOFF_JOBS) -k top-signoff scan-shift-top bank-signoff own-checks-selftest own-checks-early \
	  BANK_SIGNOFF_JOBS=$$(( $(NUM_CORES) - 2 )) || status=1; \
	$(MAKE) -k own-checks-late || status=1; \
	exit $$status
