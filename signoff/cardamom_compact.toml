include = ["signoff/cardamom_compact.limits.toml", "signoff/chip.toml"]
design = "design.json"

# The derivative's flow variant: compact_final, the routed ECO's final round that make signoff
# OUTLINE=compact runs, compact_eco for the ECO before that round, or compact for the detailed route
[vars]
variant = "compact_final"

[files]
synth = "build/flow/results/ihp-sg13g2/cardamom/compact/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cardamom/$variant/6_final.odb"
gds = "build/gds/$variant/6_final_filled.gds"
