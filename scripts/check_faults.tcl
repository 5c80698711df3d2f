set faults {}

proc give_up {text} {
    puts "CHECK FAIL: $text"
    exit 1
}

# the first ten of a long list, then a count of the rest
proc add_faults {items text more} {
    foreach item [lrange $items 0 9] {
        lappend ::faults [format $text $item]
    }
    if {[llength $items] > 10} {
        lappend ::faults "[expr {[llength $items] - 10}] $more"
    }
}

proc stop_on_faults {} {
    foreach fault $::faults {
        puts "CHECK FAIL: $fault"
    }
    if {[llength $::faults]} {
        exit 1
    }
}
