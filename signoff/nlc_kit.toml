include = ["signoff/nlc.limits.toml", "signoff/nlc.sources.toml", "signoff/nlc.common.toml"]
design = "design.json"

# Kit update of the signed-off top (make kit slice-kit top-kit)
[files]
synth = "build/nlc/synth/nlc.v"
odb = "build/nlc/kit/kit.odb"
gds = "build/nlc/kit/nlc.gds"

# Slice partition after its kit update
[[macro]]
name = "nlc_slice"
lef = "build/nlc_slice/kit/nlc_slice.lef"
gds = "build/nlc_slice/kit/nlc_slice.gds"
lib = { slow = "build/nlc_slice/kit/nlc_slice_SS.lib", typical = "build/nlc_slice/kit/nlc_slice_TT.lib", fast = "build/nlc_slice/kit/nlc_slice_FF.lib" }

# Updated kit
# The update removes the banned cells from the Liberty and raises wire capacitance in the
# extraction rules (eco/kit/derive_kit.py).
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/NLDM/*_SS_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/NLDM/*_TT_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/NLDM/*_FF_*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# Only threshold-voltage swaps may differ from the signed-off top
[frozen]
start = "build/nlc/final/final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the kit update swaps cells between Vt flavors of one outline and pins, and moves no cell or wire"
