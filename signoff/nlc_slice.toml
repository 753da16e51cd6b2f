include = ["signoff/nlc_slice.limits.toml", "signoff/nlc_slice.common.toml"]
design = "designs/nlc_slice.json"

[files]
synth = "build/nlc_slice/synth/nlc_slice.v"
odb = "build/nlc_slice/final/final.odb"
gds = "build/nlc_slice/final/nlc_slice.gds"
