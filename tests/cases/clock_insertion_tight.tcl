# Bounds tightened past the measured clock trees, which clock_insertion.tcl must report: 150 ps of insertion
# and 2 ps of spread, below what even the short pclk tree gives.
set ::env(INSERTION_LIMIT_PS) 150
set ::env(SPREAD_LIMIT_PS) 2
