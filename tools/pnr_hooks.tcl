# laypnr's own options, which the flow's scripts take through hook_args and run_hook

# The tree builder spends skew on timing unless it is bounded.
set ::hook_args(clock_tree_synthesis) [list -max_skew $::cts_max_skew]

# An ECO's repair moves no cell that it does not change, and pads only the ends that miss
# the hold margin. Without -hold_missed_only the hold repair padded every end near the
# margin against crosstalk, which no limit asks for: 2,917 buffers at the top that moved
# its worst hold slack by nothing.
set ::hook_args(repair_timing) {-skip_cell_moves -hold_missed_only}

# The bank's repair stopped at -35 ps after the tree with room to spare (15,800 um2 free), as
# its price of area per unit of slack was reached. It may spend up to 20% of area for 1% of
# the period, and closes every end within reach rather than the worst alone.
namespace eval hook {
    proc repair {} {
        set_opt_config -area_per_period 20 -close_reachable 1
    }
}
