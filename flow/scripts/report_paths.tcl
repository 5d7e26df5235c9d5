# worst setup paths at the slow corner, with the units they start and end in
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set parts [split $name /]
    return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
}

set file [open [expr {[info exists prefix] ? "${prefix}_worst_paths.txt" : "$reports/3_place_worst_paths.txt"}] w]
puts $file [format "%9s  %-10s  %-28s  %-28s  %s" slack clock "from unit" "to unit" "startpoint -> endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack -scenes slow]
foreach path_end [lrange $path_ends 0 39] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set clock [get_property $path_end endpoint_clock]
    puts $file [format "%9.3f  %-10s  %-28s  %-28s  %s -> %s" [get_property $path_end slack] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}] [unit_of $start] [unit_of $end] \
        [get_full_name $start] [get_full_name $end]]
}
close $file
