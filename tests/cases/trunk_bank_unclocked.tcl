# A top whose bank 5 has lost its clock pin's connection, which trunk_report.tcl must reject.
# expect CHECK FAIL: u_bank5/clk is not connected
proc trunk_case {} {
    set iterm [[[ord::get_db_block] findInst u_bank5] findITerm clk]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
}
