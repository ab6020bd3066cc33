include = ["signoff/cardamom.limits.toml", "signoff/chip.toml"]
design = "design.json"

# The layout's flow variant: eco, the routed ECO that make signoff runs, or base for the detailed
# route before it (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/cardamom/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cardamom/$variant/6_final.odb"
gds = "build/gds/$variant/6_final_filled.gds"
