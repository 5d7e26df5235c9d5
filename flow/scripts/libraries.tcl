# Placement repairs setup and slew at the slow corner only; the fast corner,
# which binds hold, joins once the clock tree is built.
if {![info exists stage_corners]} {
    set stage_corners [dict keys $corner_libs]
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
