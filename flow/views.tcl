source [file dirname [info script]]/settings.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output.
set stage_corners [list $::env(VIEW_CORNER)]
source $flow_dir/scripts/libraries.tcl
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/scripts/session.tcl
read_spef $build_dir/final.$::env(VIEW_CORNER).spef

# The model would otherwise count the clock port's driving cell into every arc.
set_input_transition 0.0 [all_inputs]
write_timing_model -scene $::env(VIEW_CORNER) $build_dir/segfit_$::env(VIEW_CORNER).lib
