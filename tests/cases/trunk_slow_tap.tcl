# A top whose buffer ahead of bank 7's clock pin is a BUFx2, which puts that pin past the latest arrival and the
# spread that trunk_report.tcl allows.
# expect CHECK FAIL: bank pin arrival
# expect CHECK FAIL: bank pin spread
proc trunk_case {} {
    set block [ord::get_db_block]
    set driver [[[[$block findInst u_bank7] findITerm clk] getNet] getFirstOutput]
    set inst [$driver getInst]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
}
