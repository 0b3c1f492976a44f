# ==========================================================================
# skip_io.tcl  Scan chains and leaf clock trees after the first placement
# ==========================================================================

source [file join [file dirname [info script]] stitch.tcl]

# The leaf buffers built here from the first placement's locations draw
# each buffer's flops together in the real global placement, so that the
# level rebuilt before the tree needs fewer buffers and gate copies.
source [file join [file dirname [info script]] leaf_tree.tcl]
zsp_leaf_trees 1
zsp_leaf_ties
