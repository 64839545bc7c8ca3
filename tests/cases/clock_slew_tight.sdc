# ----------------------------------------------------------------------------
# clock_slew_tight.sdc   Clock-path slew limit below any tree's reach
# ----------------------------------------------------------------------------

set_max_transition 10 -clock_path [get_clocks clk]
