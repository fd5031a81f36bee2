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

# Both levels to GDS, the sign-off command on each, then the project's own
# checks. Every part runs even when one before it fails.
signoff: all
	status=0; \
	$(MAKE) bank-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) -k own-checks-selftest own-checks || status=1; \
	exit $$status
