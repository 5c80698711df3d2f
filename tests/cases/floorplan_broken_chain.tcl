# A bank whose scan chains check_floorplan.tcl must reject: twenty flip-flops are taken off their chains, each
# bypassed by its successor, and the scan outputs of chains 1 and 2 are swapped.
set block [ord::get_db_block]

set dropped 0
foreach inst [$block getInsts] {
    if {$dropped == 20} break
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set previous [$scan_input getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set next ""
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq ""} continue
    $next connect $previous
    $scan_input disconnect
    incr dropped
}

set first [$block findBTerm {scan_out[1]}]
set second [$block findBTerm {scan_out[2]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
