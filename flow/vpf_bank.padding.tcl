# A site of space on each side of every cell of the in-flight table (u_table) in detailed placement. B9 and B10
# left most of their detailed routing violations on M2 (38%) and at end-of-line keep-outs (45%), a third of
# them in the band over the table, where the router could not reach the cells' pins. Padding every cell of the
# bank stopped legalization after the tree's hold buffers in the channel (DPL-0036), so only the table's cells
# get it. Sourced before each detailed placement: padding does not travel with the database.
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_table/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        dpl::set_padding_inst $inst 1 1
        incr padded
    }
}
puts "vpf_bank padding: $padded cells of u_table padded by one site on each side"
