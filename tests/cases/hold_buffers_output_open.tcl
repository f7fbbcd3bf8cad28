# First hold buffer of the stage loses its output net
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] && ![dict exists $known [$inst getName]]} {
        puts "Output of [$inst getName] left open"
        [$inst findITerm Y] disconnect
        break
    }
}
