source [file dirname [info script]]/../flow/settings.tcl

# A synthesized netlist, linked flat as the flow links it, so that its names
# are those of the database.
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
    read_lef $lef
}
set stage_corners {slow}
source $flow_dir/scripts/libraries.tcl
read_verilog $::env(ECO_FLATTEN_IN)
link_design segfit
write_verilog $::env(ECO_FLATTEN_OUT)
