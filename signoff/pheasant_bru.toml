include = ["signoff/pheasant_bru.limits.toml", "signoff/pheasant_bru_common.toml"]
design = "design.json"

[files]
synth = "build/pheasant_bru/synth.v"
odb = "build/pheasant_bru/final.odb"
gds = "build/pheasant_bru/final.gds"

