include = ["signoff/stlb.limits.toml", "signoff/stlb.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/stlb/1_synth.v"
odb = "build/stlb/6_final.odb"
gds = "build/stlb/6_final.gds"
