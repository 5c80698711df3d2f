# Step two of replacing the bank abstract in a routed database of the top (step one, with its conditions, is
# scripts/top_abstract_swap.tcl): reads the technology, the cells, the SRAMs and the bank's current abstract
# (ADDITIONAL_LEFS, with BANK_VIEWS), then the DEF that step one wrote of the routed database (SWAP_DEF), and writes SWAP_OUT (.odb).
# Stops unless the instances, nets, routed nets, blockages and ports match step one's SWAP_COUNTS and the vpf_bank
# master's obstructions equal BANK_LEF's OBS section exactly.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(SWAP_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set wired 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
set counts [list [llength [$block getInsts]] [llength [$block getNets]] $wired [llength [$block getObstructions]] [llength [$block getBTerms]]]
set f [open $::env(SWAP_COUNTS)]
set expected [string trim [read $f]]
close $f
puts "top_abstract_rebuild: instances, nets, routed nets, blockages, ports: $counts (database: $expected)"
if {$counts ne $expected} { error "the DEF read again differs from the database in its counts" }

# the master's obstructions against the LEF's OBS rectangles
set given {}
set in_obs 0
set f [open $::env(BANK_LEF)]
while {[gets $f line] >= 0} {
    set w [regexp -inline -all {\S+} $line]
    if {[lindex $w 0] eq "OBS"} { set in_obs 1; continue }
    if {!$in_obs} continue
    if {[lindex $w 0] eq "END"} { set in_obs 0; continue }
    if {[lindex $w 0] eq "LAYER"} { set cur [lindex $w 1]; continue }
    if {[lindex $w 0] eq "RECT"} {
        lappend given [list $cur {*}[lmap v [lrange $w 1 4] { expr {round($v * $dbu)} }]]
        continue
    }
    error "unparsed line in OBS of $::env(BANK_LEF): $line"
}
close $f
set master [[ord::get_db] findMaster vpf_bank]
if {$master eq "NULL"} { error "no vpf_bank master read" }
set placed [lmap box [$master getObstructions] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {[lsort $placed] ne [lsort $given]} {
    error "vpf_bank obstructions differ from $::env(BANK_LEF): [lsort $placed] against [lsort $given]"
}
puts "top_abstract_rebuild: vpf_bank has the [llength $given] obstructions of $::env(BANK_LEF)"
write_db $::env(SWAP_OUT)
