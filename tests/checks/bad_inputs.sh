#!/bin/bash
# Project checks on bad inputs

# Run from the repository's root through make checks-bad, which writes the inputs first
slice_database=${CHECKS_SLICE_DATABASE:-build/nlc_slice/dpl/dpl.odb}
top_database=${CHECKS_TOP_DATABASE:-build/nlc/dpl/dpl.odb}
slice_chains=${CHECKS_SLICE_CHAINS:-build/nlc_slice/cts/scan_chains.txt}
slice_parasitics=${CHECKS_SLICE_PARASITICS:-build/checks/parasitics/nlc_slice}
top_parasitics=${CHECKS_TOP_PARASITICS:-build/checks/parasitics/nlc}
slice_netlist=build/checks/netlist/nlc_slice.v
top_netlist=build/checks/netlist/nlc.v
folder=build/checks/bad
threads=${CHECKS_THREADS:-2}
openroad="timeout 1800 openroad -no_init -exit -threads $threads"
passed=0
failed=0

for input in "$slice_database" "$top_database" "$slice_chains" "$slice_netlist" "$top_netlist" \
    "$slice_parasitics/SS.spef" "$top_parasitics/SS.spef"; do
    if [ ! -f "$input" ]; then
        echo "FAIL: $input is missing"
        exit 1
    fi
done
rm -rf "$folder"
mkdir -p "$folder"

# Run a check on a bad input, and expect it to exit non-zero with a line matching a pattern
expect_failure() {
    name=$1
    pattern=$2
    shift 2
    echo "case $name"
    if "$@" > "$folder/$name.log" 2>&1; then
        tail -5 "$folder/$name.log"
        echo "FAIL: $name: the check passes"
        failed=$((failed + 1))
    elif grep -E -q -- "$pattern" "$folder/$name.log"; then
        grep -E -- "$pattern" "$folder/$name.log" | head -3
        echo "PASS: $name is caught"
        passed=$((passed + 1))
    else
        tail -5 "$folder/$name.log"
        echo "FAIL: $name: the check failed, but without '$pattern'"
        failed=$((failed + 1))
    fi
}

# Write a bad copy of a database with a Tcl edit
bad_database() {
    name=$1
    good=$2
    edit=$3
    echo "writing $folder/$name.odb"
    printf '%s\nwrite_db %s\n' "$edit" "$folder/$name.odb" > "$folder/$name.tcl"
    if ! $openroad -db "$good" "$folder/$name.tcl" > "$folder/$name.edit.log" 2>&1; then
        tail -5 "$folder/$name.edit.log"
        echo "FAIL: $name: no bad database"
        failed=$((failed + 1))
        return 1
    fi
}

# Scan shift: chain 2 of the slice skips one flop
echo "writing $folder/broken_chain.v"
python3 - "$slice_netlist" "$slice_chains" "$folder/broken_chain.v" <<'EOF'
import re, sys
netlist, chains, output = sys.argv[1:]
flops = []
inside = False
for line in open(chains):
    if line.startswith("chain "):
        inside = line.split()[1] == "2"
    elif inside:
        flops.append(line.split()[0])
before, skipped, after = flops[499], flops[500], flops[501]
text = open(netlist).read()
def block(name):
    start = text.index(f" \\{name} ")
    return start, text.index(";", start)
start, end = block(before)
qn = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1)
start, end = block(after)
instance = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({qn})", text[start:end])
open(output, "w").write(text[:start] + instance + text[end:])
print(f"chain 2: {after} now shifts from {before}, skipping {skipped}")
EOF
expect_failure broken_chain "FAIL chain 2: expected after [0-9]+ cycles.*, pattern seen after [0-9]+ cycles" \
    python3 scripts/checks/scan_shift.py --top nlc_slice --netlist "$folder/broken_chain.v" \
    --chains "$slice_chains" --out "$folder/broken_chain"
expect_failure scan_no_netlist "FAIL: no netlist" \
    python3 scripts/checks/scan_shift.py --top nlc_slice --netlist "$folder/missing.v" \
    --chains "$slice_chains" --out "$folder/scan_no_netlist"

# Flat timing: missing parasitics, parasitics of half the slice's nets, a missing netlist,
# and the clock of one slice left open
flat() {
    env CORNER=SS TOP_NETLIST="$top_netlist" SLICE_NETLIST="$slice_netlist" TOP_PARASITICS=none \
        SLICE_PARASITICS=none REPORTS="$folder/flat" "$@" \
        timeout 3600 sta -no_init -threads $threads -exit scripts/checks/flat_timing.tcl
}
mkdir -p "$folder/no_parasitics"
expect_failure flat_no_parasitics "FAIL: no parasitics" flat SLICE_PARASITICS="$folder/no_parasitics"
mkdir -p "$folder/half_parasitics"
echo "writing $folder/half_parasitics/SS.spef"
python3 - "$slice_parasitics/SS.spef" "$folder/half_parasitics/SS.spef" <<'EOF'
import sys
source, output = sys.argv[1:]
sections = open(source).read().split("\n*D_NET ")
kept = sections[: 1 + (len(sections) - 1) // 2]
open(output, "w").write("\n*D_NET ".join(kept) + "\n")
print(f"kept {len(kept) - 1} of {len(sections) - 1} nets")
EOF
expect_failure flat_half_parasitics "FAIL: parasitics miss [0-9]+ loaded drivers" \
    flat TOP_PARASITICS="$top_parasitics" SLICE_PARASITICS="$folder/half_parasitics"
expect_failure flat_no_netlist "FAIL: no netlist" flat SLICE_NETLIST="$folder/missing.v"
sed '/^ *nlc_slice u_slice_2 /,/;/ s/\.sym_clk([^)]*)/.sym_clk()/' "$top_netlist" > "$folder/cut_path.v"
if cmp -s "$top_netlist" "$folder/cut_path.v"; then
    echo "FAIL: cut_path: no sym_clk connection of u_slice_2 found"
    failed=$((failed + 1))
else
    expect_failure flat_cut_path "FAIL: .*check_setup findings.*u_slice_2/" flat TOP_NETLIST="$folder/cut_path.v"
fi

# Flat timing: a kit margin that no path can keep, and the symbol reset flag's set pins
# cut from sym_rst_n
expect_failure flat_kit_margin "FAIL: .*kit margin of the update loop" \
    flat TOP_PARASITICS="$top_parasitics" SLICE_PARASITICS="$slice_parasitics" KIT_MARGIN_PS=2000
sed '/DFFASRHQN/,/;/ s/\.SETN([^)]*)/.SETN(1'"'"'b1)/' "$top_netlist" > "$folder/cut_flag.v"
if cmp -s "$top_netlist" "$folder/cut_flag.v"; then
    echo "FAIL: cut_flag: no set pin of the symbol reset flag found"
    failed=$((failed + 1))
else
    expect_failure flat_cut_flag "FAIL: .*no path from sym_rst_n through the symbol reset flag" \
        flat TOP_NETLIST="$folder/cut_flag.v"
fi

# Targets: one bad database for each item, a slowed update loop, and a missing database
targets() {
    env SLICE_DATABASE="$slice_database" TOP_DATABASE="$top_database" REPORTS="$folder/targets" "$@" \
        $openroad scripts/checks/targets.tcl
}

if bad_database crowded_slice "$slice_database" '
set block [ord::get_db_block]
proc microns2 {width height} {
    return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [microns2 [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]}]
}
set core [$block getCoreArea]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set area [microns2 [$master getWidth] [$master getHeight]]
set count [expr {int((0.60 * [microns2 [$core dx] [$core dy]] - $used) / $area) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master "extra_$index"
}
puts "added $count buffers, [expr {$count * $area}] um2"'; then
    expect_failure crowded_slice "^FAIL slice utilization" targets SLICE_DATABASE="$folder/crowded_slice.odb"
fi

# The floor is judged on a routed slice only, so this copy gets one wire as well
if bad_database sparse_slice "$slice_database" '
set block [ord::get_db_block]
set index 0
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [incr index] % 2} continue
    odb::dbInst_destroy $inst
    incr removed
}
odb::dbWire_create [$block findNet scan_en]
puts "removed $removed cells and wired scan_en"'; then
    expect_failure sparse_slice "^FAIL slice utilization .* to 54.0 %$" targets SLICE_DATABASE="$folder/sparse_slice.odb"
fi

if bad_database wide_channel "$top_database" '
set slice [[ord::get_db_block] findInst u_slice_4]
set location [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 5.0]}] [lindex $location 1]
$slice setPlacementStatus FIRM
puts "moved u_slice_4 5 um east"'; then
    expect_failure wide_channel "^FAIL channels" targets TOP_DATABASE="$folder/wide_channel.odb"
fi

if bad_database slvt_slice "$slice_database" '
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr index] % 5 > 1} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"'; then
    expect_failure slvt_slice "^FAIL SLVT share slice" targets SLICE_DATABASE="$folder/slvt_slice.odb"
fi

if bad_database small_slice "$slice_database" '
set index 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [incr index] % 10 == 0} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "removed $removed cells"'; then
    expect_failure small_slice "^FAIL cells all levels .*below$" targets SLICE_DATABASE="$folder/small_slice.odb"
fi

sed 's/localparam int STAGES = 5;/localparam int STAGES = 6;/' rtl/nlc_update.sv > "$folder/nlc_update_slow.sv"
if cmp -s rtl/nlc_update.sv "$folder/nlc_update_slow.sv"; then
    echo "FAIL: slow_update: no STAGES parameter found in rtl/nlc_update.sv"
    failed=$((failed + 1))
else
    expect_failure slow_update "^FAIL write-back bound .*longest 8 cycles" targets UPDATE_RTL="$folder/nlc_update_slow.sv"
fi

expect_failure targets_no_database "^FAIL database +no database" targets TOP_DATABASE="$folder/missing.odb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
