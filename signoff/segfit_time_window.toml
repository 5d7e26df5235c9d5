# Revision A with the time window, a scripted change on the routed database of
# revision A, signed off at the same limits and settings. Run from the patched
# tree with -D build=FOLDER of the changed database, whose synth.v is the
# patched RTL synthesized again.
include = ["signoff/segfit.toml"]

[vars]
start = "build/segfit"

# Ports, pins, outline and the clock tree stay as in revision A. The eight
# TIME_LIMIT flops (cfg[56:49], reset to ones) are the only new clock sinks:
# eco/apply.tcl puts them beside the configuration register's other bits, on
# an existing leaf net of the ungated clk tree, and into the clk scan chains.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_cfg/cfg\\[49\\]*",
  "u_cfg/cfg\\[50\\]*",
  "u_cfg/cfg\\[51\\]*",
  "u_cfg/cfg\\[52\\]*",
  "u_cfg/cfg\\[53\\]*",
  "u_cfg/cfg\\[54\\]*",
  "u_cfg/cfg\\[55\\]*",
  "u_cfg/cfg\\[56\\]*",
]
reason = "cfg[56:49] are the eight TIME_LIMIT flops that the time window adds; each is a new sink on an existing leaf net of the ungated clk tree"

# 2% of the 194,783 placed instances, fill aside, of revision A's final
# database at commit 6615c53; the fourth build's has 195,305, whose 2% would
# be 3,906
[[goal]]
figure = "cells_moved"
max = 3895

# About 100 gates and 8 flops planned; a quick synthesis gives 26 cells for
# each engine's compare and 20 in the registers
[[goal]]
figure = "cells_added"
max = 160
