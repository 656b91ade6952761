# ROUTER OPTIONS
# The layout stages add these to OpenROAD's plain commands, so a change of router touches this file alone.

# The tree builder spends skew on timing unless a limit bounds it.
set tree_options [list -max_skew $clock_max_skew]

# Extraction keeps its result on a layout that still has router violations, instead of stopping.
set extract_options {-allow_connection_faults}

# Opens and dead ends of the wiring, which the router's checker counts but does not mark.
proc wiring_faults {} {
  return [check_wiring]
}
