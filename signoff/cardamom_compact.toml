include = ["signoff/cardamom_compact.limits.toml", "signoff/chip.toml"]
design = "design.json"

# The derivative's flow variant: compact_eco, the routed ECO that make signoff OUTLINE=compact runs,
# or compact for the detailed route before it (-D variant=compact)
[vars]
variant = "compact_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/cardamom/compact/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cardamom/$variant/6_final.odb"
gds = "build/gds/$variant/6_final_filled.gds"
