# Continuous integration: make check, the README's test command

CI_CORES ?= $(shell nproc)
CI_OUT ?= build/ci

.PHONY: check check-function check-flow check-function-top check-function-bank check-bank-early check-top-early

# The function checks and the flow share no files, so they run side by side.
# The flow is a chain of stages that use a core or two each, so more cores
# shorten mainly the function checks. The partition's function run, the
# shortest part, takes a quarter of the cores to leave the flow most of one.
# The job count covers both function runs and every branch of the flow after
# placement.
CI_BANK_CORES := $(shell echo $$(( ($(CI_CORES) + 3) / 4 )))
CI_JOBS := 10

check:
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target check-function check-flow

# Mutants are drawn at the top only, over every module the partition's
# included; the partition's own draw runs in its full sign-off. Coverage
# (90% of lines and branches) is judged at both levels.
check-function: check-function-top check-function-bank

check-function-top:
	signoff run signoff/vtlb.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/vtlb.function -j $(CI_CORES)

check-function-bank:
	signoff run signoff/vtlb_bank.toml --only lock,design,bench,coverage --out $(CI_OUT)/vtlb_bank.function -j $(CI_BANK_CORES)

# The partition through placement with its guards and floorplan check,
# then each level's constraints before routing. The top is synthesized on
# the placed partition's early views.
check-flow: bank-guards bank-check bank-check-broken check-bank-early check-top-early

check-bank-early: $(BANK_OUT)/4_place.odb
	signoff run signoff/vtlb_bank.toml --early $< --out $(CI_OUT)/vtlb_bank.early -j $(CI_CORES)

# Every corner session of the early views writes the abstract, so the top's
# synthesis waits for all three.
check-top-early: bank-early-views
	$(MAKE) --no-print-directory top-synth BANK_VIEWS=$(BANK_OUT)/early
	signoff run signoff/vtlb.toml --early $(TOP_OUT)/1_synth.v -D bank_views=$(BANK_OUT)/early --out $(CI_OUT)/vtlb.early -j $(CI_CORES)

# The flow scripts' synthesis rule names its netlist and SDC as two targets
# of one recipe, so a parallel make runs yosys twice into the same folder.
# Synthesis is therefore run without parallel jobs.
$(BANK_OUT)/1_synth.v $(TOP_OUT)/1_synth.v: ORFS += -j1
