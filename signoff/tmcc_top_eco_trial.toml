include = "signoff/tmcc_top.common.toml"

# the trial's own variant, on the final DEF of the product in start (make eco-trial)
[vars]
variant = "eco_trial"
start = "base"
synth = "build/synth"
handoff = "build/handoff"

# the metal-only trial of make eco-trial, run with -D variant=eco_trial: two spare inverters in
# series in one functional net of the final layout. The change may touch the wires and vias of
# Metal1 to Metal5 only: the cells, fill, pins and outline of the base's final DEF stay, and so do
# the layers above Metal5, whose wires and vias [frozen] layers holds unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/tmcc_top/$start/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the routed database of release 2.0: spares wired up, no base layer changed"
