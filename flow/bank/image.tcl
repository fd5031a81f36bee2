# DEF of the placed vtlb_bank, for the picture

source flow/common/flow.tcl
read_db $::env(BANK_OUT)/4_place.odb
write_def $::env(BANK_SCRATCH)/4_place.def
