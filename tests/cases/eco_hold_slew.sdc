# 15 ps more hold uncertainty than the specification's, so that the fast
# corner's endpoints with less hold slack than that fail.
set_clock_uncertainty -hold 23 [get_clocks clk]

# A transition limit under the slowest nets' slew at the slow corner.
set_max_transition 180 [current_design]
