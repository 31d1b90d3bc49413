# B0 constraints, read after the level's A0 SDC (ps)

# fast-corner hold margin raised after netlist freeze
set_clock_uncertainty -hold 10 [all_clocks]

# signal-net transition cap of the next stepping
set_max_transition 100 [current_design]
