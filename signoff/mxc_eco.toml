include = ["signoff/mxc.limits.toml", "signoff/mxc_block.toml"]
design = "$eco/design.json"

# Release 2.1, the metal-only change on the release 2.0 layout. make eco builds the patched copy of the tree, its
# design description, its synthesized netlist and the changed layout under $eco, from the release 2.0 final layout
# of the flow's build folder.
[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/synth/mxc.v"
def = "$eco/flow/results/asap7/mxc/base/6_final.def"
gds = "$eco/flow/results/asap7/mxc/base/6_final.gds"

[frozen]
start = "$flow/results/asap7/mxc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# the two spare flip-flops that the change takes, as the clock tree check prints them
except = ["spare_02_flop", "spare_07_flop"]
reason = """\
  the change's two new flip-flops are spare scan flops whose clock pins move from their group's tie cell to the \
  ungated leaf of the register each sits beside (clkbuf_leaf_31_core_clk, clkbuf_leaf_50_core_clk), so the tree \
  gains two sinks; without this entry every other kept item, placement and base layers among them, passes"""

# release 2.1 against release 2.0: 44,960 cells and 47,251 nets in the start, setup at SS +69.7 ps
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 230

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0627

[[goal]]
figure = "outside_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 26.5

# coverage of the patched RTL by the patched bench, at least release 2.0's (lines 99.73%, branches 99.33%)
[[goal]]
figure = "lines_percent"
min = 99.73

[[goal]]
figure = "branches_percent"
min = 99.33
