# Release 2.1 once the tree is built: clock buffers by their loads, the trunk shared out, then release 1.2's fences
# and insertion
source flow/tree_bands.tcl
source flow/trunk_split.tcl
source flow/lowpower_tree.tcl
