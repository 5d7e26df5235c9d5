include = "signoff/segfit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/segfit/synth.v"
odb = "build/segfit/final.odb"
gds = "build/segfit/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# scan ports in functional mode hold the shift budget, 40% of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
