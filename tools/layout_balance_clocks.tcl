# Clock balance after the macro pins join the tree

# Even out the tree once more with the macro buffers in it
repair_clock_tree -max_skew $::env(LAYOUT_CLOCK_SKEW) -no_timing
