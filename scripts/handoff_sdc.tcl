# Constraints of one mode as the routed block resolves them, at all three corners

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# The port budgets refer to the register nearest the mean clock arrival,
# which needs the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
