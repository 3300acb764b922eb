# ============================================================================
# repair_options.tcl : router options of the tree and repair steps
# ============================================================================

# laypnr's setup repair keeps every cone of logic with -skip_remap, and its
# hold repair pads only the ends that miss the margin with
# -hold_missed_only; without it, ends that meet the margin narrowly are
# padded too.
set ::repair_setup_options {-skip_remap}
set ::repair_hold_options  {-hold_missed_only}

# laypnr's tree builder keeps the skew that its clusters give unless
# -max_skew bounds it.
set ::tree_options {-max_skew 10}
