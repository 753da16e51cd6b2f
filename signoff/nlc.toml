include = ["signoff/nlc.limits.toml", "signoff/nlc.sources.toml", "signoff/nlc.common.toml"]
design = "design.json"

[files]
synth = "build/nlc/synth/nlc.v"
odb = "build/nlc/final/final.odb"
gds = "build/nlc/final/nlc.gds"

# Slice partition, from its routed database
[[macro]]
name = "nlc_slice"
lef = "build/nlc_slice/final/nlc_slice.lef"
gds = "build/nlc_slice/final/nlc_slice.gds"
lib = { slow = "build/nlc_slice/final/nlc_slice_SS.lib", typical = "build/nlc_slice/final/nlc_slice_TT.lib", fast = "build/nlc_slice/final/nlc_slice_FF.lib" }

