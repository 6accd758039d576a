# ============================================================================
# views_sdc.tcl : one mode's constraints written flat
# ============================================================================

source flow/setup.tcl
set mode $::env(MODE)
read_db $build/layout/final.odb

# The mode's files source each other and helper procedures, and place the
# port delays on the clock tree's mean arrival. Read on the routed layout
# and written back, they become one file of plain SDC commands with the
# reference pins in place.
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc

file mkdir $build/views
write_sdc -digits 3 $build/views/${level}_${mode}.sdc
