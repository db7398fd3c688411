# the derivative level mxc_tall: the block in a 3:1 outline of 325.728 x 108.540 um, with release 2.2's function and
# goals
include = ["signoff/mxc_tall.limits.toml", "signoff/mxc_block.toml"]
design = "design.json"

# the flow's build folder, which make's FLOW_BUILD also sets
[vars]
flow = "build/flow-tall"

[files]
synth = "$flow/results/asap7/mxc/base/1_2_yosys.v"
def = "$flow/results/asap7/mxc/base/6_final.def"
gds = "$flow/results/asap7/mxc/base/6_final.gds"

# the stash bank, upright in the 3:1 outline, on the kit's own abstract
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"

# power outside the macros on the workload at TT, release 2.2's goal
[[goal]]
figure = "outside_macro_power_mw"
value = "power_mw - macro_power_mw"
max = 25.3

# setup at SS in each mode, 5% of the 800 ps period, so that power recovery spends only the margin above it
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.040

# static drop on each rail, the worst of VDD and VSS, which leaves the top its 1.0% of the 2.5% limit
[[goal]]
figure = "ir_drop_pct"
max = 1.35

# coverage of the RTL by the bench, at least release 2.1's (lines 99.73%, branches 99.338%)
[[goal]]
figure = "lines_percent"
min = 99.73

[[goal]]
figure = "branches_percent"
min = 99.337
