source [file dirname [info script]]/settings.tcl
set mode $::env(REPORT_MODE)

source $flow_dir/scripts/libraries.tcl
read_db $build_dir/3_place.odb
read_sdc $project_root/constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_thread_count $threads
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set prefix $reports/3_place_$mode
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -digits 3 > ${prefix}_hold.rpt
source $flow_dir/scripts/report_paths.tcl
report_worst_slack -max -digits 3 > ${prefix}_summary.rpt
report_tns -max -digits 3 >> ${prefix}_summary.rpt
report_worst_slack -min -digits 3 >> ${prefix}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> ${prefix}_summary.rpt
