include = ["signoff/nlc_slice.limits.toml", "signoff/nlc_slice.common.toml"]
design = "designs/nlc_slice.json"

# Kit update of the signed-off slice (make kit slice-kit)
[files]
synth = "build/nlc_slice/synth/nlc_slice.v"
odb = "build/nlc_slice/kit/kit.odb"
gds = "build/nlc_slice/kit/nlc_slice.gds"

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

# Only threshold-voltage swaps may differ from the signed-off slice, so that one update
# serves all eight copies
[frozen]
start = "build/nlc_slice/final/final.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the kit update swaps cells between Vt flavors of one outline and pins, and moves no cell or wire"
