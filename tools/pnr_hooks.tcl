# laypnr's own options, which the flow's scripts take through hook_args and run_hook

# The tree builder spends skew on timing unless it is bounded.
set ::hook_args(clock_tree_synthesis) [list -max_skew $::cts_max_skew]

# An ECO's repair moves no cell that it does not change.
set ::hook_args(repair_timing) -skip_cell_moves
