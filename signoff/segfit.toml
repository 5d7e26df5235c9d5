include = ["signoff/segfit.limits.toml", "signoff/segfit.power.toml"]
design = "design.json"
patience = 4

# the flow's build folder (make SEGFIT_BUILD=...)
[vars]
build = "build/segfit"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the SRAM LEFs that give every
# input pin a gate area, so that antenna repair protects the macro inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM views limit address and mask slew to 0.04 ns, which no standard
# cell meets at any corner. The SDC's design-wide 0.75 ns holds those pins.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns input slew limit is below every standard cell's output slew"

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

# command bridge between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_cfg.ack"]
reason = "request and acknowledge levels of the command bridge, each through a two-stage synchronizer on the far clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame"]
reason = "address and data stay in the ring frame from before the request rises until the acknowledge returns, and the clk side loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.rdata"]
reason = "read data stays in its register from before the acknowledge rises until the next request, and the ring side loads it on its synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters a reset synchronizer on its own clock and a reset-seen synchronizer on the other"
