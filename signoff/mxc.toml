include = ["signoff/mxc.limits.toml", "signoff/mxc_block.toml"]
design = "design.json"

# the flow's build folder, which make's FLOW_BUILD also sets
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/mxc/base/1_2_yosys.v"
def = "$flow/results/asap7/mxc/base/6_final.def"
gds = "$flow/results/asap7/mxc/base/6_final.gds"
