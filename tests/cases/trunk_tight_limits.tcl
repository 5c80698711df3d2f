# Limits tightened past any trunk that the flow builds, 150 ps and 0.5 ps, which trunk_report.tcl must report.
# expect CHECK FAIL: bank pin arrival
# expect CHECK FAIL: bank pin spread
set ::env(TRUNK_LATENCY_LIMIT_PS) 150
set ::env(TRUNK_SPREAD_LIMIT_PS) 0.5
