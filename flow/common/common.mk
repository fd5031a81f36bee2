# Tools and settings shared by the partition and the top

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME NUM_CORES

# The first flavour gives the flops and clock buffers. SLVT must stay at or
# below 32% of the cells, which the placement reports count.
ASAP7_USE_VT ?= LVT RVT SLVT
export ASAP7_USE_VT

# The platform's list plus DFFHQx4, so flops map to DFFHQNx1, whose scan twin
# SDFHx1 has the same QN function. It must go on make's command line because
# the platform assigns the variable unconditionally.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# Run one openroad stage: $(call openroad_stage,SCRIPT,LOG,ENVIRONMENT)
openroad_stage = set -o pipefail; mkdir -p $(dir $(2)); $(3) $(OPENROAD) $(1) 2>&1 | tee $(2)
