# Options of the router that OpenROAD's commands lack. The layout stages add them to the plain
# commands, so a change of router touches this file alone. Settings come from flow/settings.tcl.

# The tree builder spends skew on timing unless a limit bounds it.
set tree_options [list -max_skew $clock_max_skew]

# Extraction keeps its result on a layout that still has router violations, instead of stopping.
set extract_options {-allow_connection_faults}
