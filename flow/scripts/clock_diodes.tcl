# A diode on a clock net adds load and slew at every sink of the net, so
# antenna repair leaves clock nets to their routes.
#
# Antenna repair names a new diode ANTENNA_n, counting on from the number of
# diodes already placed, and crashed (signal 11 in setDiodeLoc) when that name
# was still taken by a diode above a gap that this removal had left. The
# diodes above the count are therefore renamed into the gaps.
proc remove_clock_diodes {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *__diode_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    set taken {}
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            dict set taken $number 1
            dict set diodes $number $inst
        }
    }
    set count [dict size $diodes]
    set free {}
    for {set number 1} {$number <= $count} {incr number} {
        if {![dict exists $taken $number]} {
            lappend free $number
        }
    }
    foreach number [lsort -integer [dict keys $diodes]] {
        if {$number <= $count} continue
        [dict get $diodes $number] rename ANTENNA_[lindex $free 0]
        set free [lrange $free 1 end]
    }
    return $removed
}
