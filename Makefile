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

.PHONY: all check check-function check-flow signoff

all: bank-final bank-views top-final

# Both levels to GDS, the sign-off command on each, then the project's own
# checks. Every part runs even when one before it fails.
signoff: all
	status=0; \
	$(MAKE) bank-signoff || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) -k own-checks-selftest own-checks || status=1; \
	exit $$status

# Continuous integration: the README's test command
CI_CORES ?= 8
CI_OUT ?= build/ci

check: check-function check-flow

# Mutants are drawn at the top only, over every module the partition's
# included; the partition's own draw runs in its full sign-off. Coverage
# (90% of lines and branches) is judged at both levels.
check-function:
	signoff run signoff/vtlb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/vtlb.function -j $(CI_CORES)
	signoff run signoff/vtlb_bank.toml --only lock,design,bench,coverage --out $(CI_OUT)/vtlb_bank.function -j $(CI_CORES)

# The partition through placement with its guards and floorplan check,
# then each level's constraints before routing. The top is synthesized on
# the placed partition's early views.
check-flow: bank-place bank-guards bank-check bank-check-broken bank-early bank-early-views
	$(MAKE) top-synth BANK_VIEWS=$(BANK_OUT)/early
	signoff run signoff/vtlb.toml --early $(TOP_OUT)/1_synth.v -D bank_views=$(BANK_OUT)/early --out $(CI_OUT)/vtlb.early -j $(CI_CORES)
