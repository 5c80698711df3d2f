# A bank that vt_share.tcl must reject: every RVT cell swapped to its SLVT twin, which takes the bank and the
# whole design past 25% SLVT.
if {$level eq "vpf_bank"} {
    foreach inst [$block getInsts] {
        set twin [regsub {_R$} [[$inst getMaster] getName] _SL]
        set master [$db findMaster $twin]
        if {$master ne "NULL" && $twin ne [[$inst getMaster] getName]} {
            $inst swapMaster $master
        }
    }
}
