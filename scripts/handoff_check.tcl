set name $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] check_faults.tcl]

# each view, a text that its start must hold, and what that text shows
set views [list \
    $name.gds "\x00\x06\x00\x02" "a GDS header" \
    $name.v "module $name" "the module $name" \
    $name.lef "MACRO $name" "the macro $name"]
foreach corner $::env(HANDOFF_CORNERS) {
    lappend views ${name}_$corner.lib "library (${name}_$corner)" "the library ${name}_$corner"
    lappend views ${name}_$corner.spef "*DESIGN \"$name\"" "the design $name"
}
foreach mode $::env(HANDOFF_MODES) {
    lappend views ${name}_$mode.sdc "current_design $name" "the design $name"
}

# The netlist's top module can follow its submodules, so the whole netlist is searched.
foreach {file mark label} $views {
    set path [file join $folder $file]
    if {![file exists $path]} {
        lappend faults "$path is missing"
        continue
    }
    if {[file size $path] == 0} {
        lappend faults "$path is empty"
        continue
    }
    set channel [open $path rb]
    set text [expr {[string match *.v $file] ? [read $channel] : [read $channel 4096]}]
    close $channel
    if {[string first $mark $text] < 0} {
        lappend faults "$path does not hold $label"
    }
}

stop_on_faults
puts "CHECK PASS: [expr {[llength $views] / 3}] views of $name in $folder"
