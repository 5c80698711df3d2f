# Every DFFHQN flip-flop becomes the SDFH of its drive and threshold voltage, with its scan enable on SCAN_ENABLE.
# The scan inputs stay open until scan_stitch.tcl orders the chains by location.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port eq "NULL"} {
    utl::error FLW 920 "no scan enable port $::env(SCAN_ENABLE)"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
    $enable_port connect $enable
}

set replaced 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "no scan flip-flop for $name"
    }

    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr replaced
}

# any other flip-flop would be left off the chains
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
        utl::error FLW 922 "[$inst getName] ($name) has no scan replacement"
    }
}
puts "scan: $replaced flip-flops replaced by scan flip-flops, enable on $::env(SCAN_ENABLE)"
