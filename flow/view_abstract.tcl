source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)

# LEF ABSTRACT
# Each routing layer in use is closed over the die, so the top routes over the block only on
# M8 and M9, where the block keeps its supply straps and pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
