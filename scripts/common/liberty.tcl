# The flow's Liberty files of one corner, LVT and SLVT with the SRAM's typical view. OpenSTA passes
# no rising edge through a clock gate whose enable or test enable is held high, since the condition
# of its falling arc then disables the default arc, and the registers behind it go untimed. Each
# library that holds a clock gate is read from a copy in folder without that condition.
proc timing_libraries {corner folder} {
    set libraries {}
    foreach library [corner_libs $corner {LVT SLVT}] {
        if {![string match *_SEQ_* [file tail $library]]} {
            lappend libraries $library
            continue
        }
        set channel [open $library rb]
        set text [read $channel]
        close $channel
        if {[file extension $library] eq ".gz"} { set text [zlib gunzip $text] }
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0 && [string match {*cell (ICG*} $text]} {
            error "no clock gate arc condition found in $library"
        }
        file mkdir $folder
        set copy [file join $folder [string map {.gz {}} [file tail $library]]]
        set channel [open $copy wb]
        puts -nonewline $channel $text
        close $channel
        lappend libraries $copy
    }
    return $libraries
}
