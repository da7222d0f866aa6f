foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_LAYOUT)
read_spef $::env(VIEWS_SPEF)

# constraints with the tree built, as the timer resolved them
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_SDC_OUT)
