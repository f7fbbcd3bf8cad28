foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "mcs_channel"} { [$inst findITerm clk] disconnect }
}
