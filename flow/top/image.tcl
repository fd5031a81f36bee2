# DEF of the placed top, for the picture
read_db $::env(TOP_DIR)/4_place.odb
write_def $::env(TOP_DIR)/4_place.def
