source [file dirname [info script]]/settings.tcl

# One corner a session: the slow corner is extracted at maximum RC and the
# fast one at minimum RC, with the kit's calibrated rules.
set corner $::env(EXTRACT_CORNER)
set stage_corners [list $corner]
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/$::env(EXTRACT_SOURCE).odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl

# The technology LEF has no cut resistance. The kit's Magic technology file
# gives these, in ohms a cut.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules [dict get {slow max fast min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $build_dir/$::env(EXTRACT_SOURCE).$corner.spef
