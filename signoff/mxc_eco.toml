include = ["signoff/mxc.limits.toml", "signoff/mxc_block.toml"]
design = "$eco/design.json"

# Release 1.2, the engineering change on the release 1.1 layout. make eco builds the patched copy of the tree, its
# design description, its synthesized netlist and the changed layout under $eco, from the release 1.1 final layout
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
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the 71 flip-flops that the patch adds, then the start's cells that the change removed or moved, as make eco-report
# lists them in eco_changes.txt
except = [
  "u_apb_regs.scale_rule*", "u_in_stage.pin_rule*", "u_in_stage.tile_rule*", "u_in_stage.head_rule*",
  "u_in_stage.skid_rule*", "u_row_quant.stage1_rule*", "u_row_quant.stage2_rule*", "column*u_tracker.incoming_rule*",
  "column*u_tracker.rule*",
  "_36600_", "_43695_", "_43739_", "_43777_", "_43815_", "_43853_", "_43891_", "_43929_", "_43967_", "_44005_",
  "_44043_", "_44081_", "_44119_", "_44157_", "_44195_", "_44233_", "_44271_", "_44315_", "_44353_", "_44391_",
  "_44429_", "_44467_", "_44505_", "_44543_", "_44581_", "_44619_", "_44657_", "_44695_", "_44733_", "_44771_",
  "_44809_", "_44847_", "_44885_", "_46963_", "_47034_", "_47035_", "_47036_", "_47037_", "rebuffer7521",
  "rebuffer9291"
]
reason = """\
  the patch's new flip-flops join the leaves of the clock tree; the removed cells are gates of the changed cones \
  that the new netlist does without, and the moved one is a gate of a changed cone that takes another function and \
  goes to its new loads"""

# targets of release 1.2 against release 1.1: 43,255 placed cells and 46,093 nets in the start, setup at SS +102.8 ps
[[goal]]
figure = "cells_moved"
max = 432

[[goal]]
figure = "nets_rerouted"
max = 2304

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0928

[[goal]]
figure = "outside_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 23.4

# coverage of the patched RTL by the patched bench, at least release 1.1's (lines 99.73%, branches 99.31%)
[[goal]]
figure = "lines_percent"
min = 99.72

[[goal]]
figure = "branches_percent"
min = 99.31
