source [file dirname [info script]]/settings.tcl

# one corner a session, on that corner's parasitics
set corner $::env(REPORT_CORNER)
set stage_corners [list $corner]
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::defer_constraints 1
source $flow_dir/scripts/session.tcl
read_spef $build_dir/final.$corner.spef
read_constraints

set reports $build_dir/reports
file mkdir $reports
set prefix $reports/6_final_$corner
set check [dict get {slow max fast min} $corner]
report_checks -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 -format full_clock_expanded > ${prefix}_paths.rpt
if {$corner eq "slow"} {
    source $flow_dir/scripts/report_paths.tcl
}

# worst endpoints, for comparison with sign-off
set ends [open ${prefix}_ends.tsv w]
foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    puts $ends [format "%s\t%.4f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $ends
report_worst_slack -$check -digits 3 > ${prefix}_summary.rpt
report_tns -$check -digits 3 >> ${prefix}_summary.rpt
report_design_area >> ${prefix}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> ${prefix}_summary.rpt
report_clock_skew -digits 3 > ${prefix}_skew.rpt
report_clock_latency -digits 3 >> ${prefix}_skew.rpt
