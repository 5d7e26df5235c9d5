# A diode on a clock net adds load and slew at every sink of the net, so
# antenna repair leaves clock nets to their routes.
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
    return $removed
}
