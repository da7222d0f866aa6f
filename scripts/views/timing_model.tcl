foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_LAYOUT)

# parasitics by the flow's extraction rules
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIBERTY)
