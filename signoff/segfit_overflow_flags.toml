# Revision B: the overflow flags, a scripted change on the routed database of
# the time window, signed off at the same limits and settings. Run from the
# tree with both patches and -D build=FOLDER of the changed database, whose
# synth.v is the patched RTL synthesized again.
include = ["signoff/segfit.toml"]

[vars]
start = "build/segfit_time_window"

# Ports, pins, outline and the clock tree stay as after the time window. The
# four overflow flags are the only new clock sinks: eco/apply.tcl puts them
# beside the configuration register's other bits, on existing leaf nets of the
# ungated clk tree, and into the clk scan chains.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_cfg/overflow_flags\\[0\\]*",
  "u_cfg/overflow_flags\\[1\\]*",
  "u_cfg/overflow_flags\\[2\\]*",
  "u_cfg/overflow_flags\\[3\\]*",
]
reason = "overflow_flags[3:0] are the four sticky flags that the change adds, one per out-of-time buffer; each is a new sink on an existing leaf net of the ungated clk tree and needs no synchronizer, since the drop events and the register read are in clk"

# 2% of the 194,783 placed instances of revision A at commit 6615c53, fill
# aside, kept as the bound; the time window's database has more
[[goal]]
figure = "cells_moved"
max = 3895

# About 40 gates and 12 flops planned with synchronizers, none of which is
# needed; a quick synthesis gives 20 cells in the registers
[[goal]]
figure = "cells_added"
max = 60
