include = ["signoff/kalausi_rhc.limits.toml", "signoff/kalausi_rhc.common.toml"]

[files]
synth = "build/kalausi_rhc/1_synth.v"
odb = "build/kalausi_rhc/6_final.odb"
gds = "build/kalausi_rhc/6_final.gds"
