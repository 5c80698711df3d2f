# die from the bank's outline, the spine width and the port strips
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank [$db findMaster vpf_bank]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]

# bits of the bank's port groups
proc vpf_bank_bits {master pattern} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[string match $pattern [$mterm getName]]} { incr count }
    }
    return $count
}

# The north edge takes about 12 pins a micron on M5 and M7 together, every third track of each.
set north_pins 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(ld[01]_|desc_|clk$|rst_n$)} [$bterm getName]]} { incr north_pins }
}
set pin_width [expr {$north_pins / 12.0}]

# The vertical trunk at its busiest height carries both ports' returns, both demand buses, and every bank's
# prefetch bus, reports and limits. It may take half of the M5 and M7 tracks.
set trunk [expr {2 * [vpf_bank_bits $bank ret_*] + 2 * [vpf_bank_bits $bank dmd_*] \
    + 8 * ([vpf_bank_bits $bank pf_*] + [vpf_bank_bits $bank evt_*] + [vpf_bank_bits $bank cfg_*])}]
set trunk_width [expr {$trunk / (0.5 * (1 / 0.048 + 1 / 0.064))}]
set spine_width [expr {1.728 * ceil(max($pin_width, $trunk_width) / 1.728)}]

set inset 1.08
set strip $::env(PORT_STRIP)
set channel $::env(BANK_CHANNEL)
set die_width [expr {1.728 * ceil((2 * ($inset + $strip + $bank_width) + $spine_width) / 1.728)}]
set die_height [expr {4.32 * ceil((2 * ($inset + $strip) + 4 * $bank_height + 3 * $channel) / 4.32)}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
puts [format "vpf_top outline: bank %.3f x %.3f um, %d north pins (%.1f um), trunk %d wires (%.1f um), spine %.3f um, die %.3f x %.3f um" \
    $bank_width $bank_height $north_pins $pin_width $trunk $trunk_width $spine_width $die_width $die_height]
