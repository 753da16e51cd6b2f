#!/bin/bash
# Kit update test

set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
platform=$FLOW_HOME/platforms/asap7
nldm=$platform/lib/NLDM
lef=$platform/lef/asap7_tech_1x_201209.lef
work=$(mktemp -d "${TMPDIR:-/tmp}/kit_test.XXXXXX")
trap 'rm -rf "$work"' EXIT
kit=$work/kit
bad=$work/bad
mkdir -p "$bad"
status=0
noise='^(OpenROAD|Features|This program|Components|\[INFO)|, identical$'

# Run a check that must fail, and fail the test if it passes or fails for another reason
expect_failure() {
    local label=$1 description=$2
    shift 2
    if "$@" > "$work/bad.log" 2>&1; then
        echo "FAIL: $description passed"
        status=1
    elif ! grep -q -- "$label" "$work/bad.log"; then
        echo "FAIL: $description failed, but not with '$label':"
        tail -5 "$work/bad.log"
        status=1
    else
        echo "test: $description fails: $(grep -m1 -- "$label" "$work/bad.log")"
    fi
}

# Run a check that must pass
expect_pass() {
    local description=$1
    shift
    if "$@" > "$work/good.log" 2>&1; then
        grep -vE "$noise" "$work/good.log" | sed 's/^/  /' || true
        echo "test: $description passes"
    else
        grep -vE "$noise" "$work/good.log" | tail -20 || true
        echo "FAIL: $description"
        status=1
    fi
}

# Derive the kit
echo "test: deriving the kit into $kit"
if ! python3 eco/kit/derive_kit.py "$kit" > "$work/derive.log" 2>&1; then
    cat "$work/derive.log"
    echo "FAIL: derive_kit.py stopped"
    exit 1
fi
sed 's/^/  /' "$work/derive.log"

# Pair the flow's Liberty files with the derived ones
read -ra releases <<< "$(sed -n 's/^set library_releases {\(.*\)}$/\1/p' flow/common/platform.tcl)"
if [ ${#releases[@]} -eq 0 ]; then
    echo "FAIL: no library_releases in flow/common/platform.tcl"
    exit 1
fi
pairs=()
originals=()
for corner in SS TT FF; do
    for flavor in LVT RVT SLVT SRAM; do
        for ((i = 0; i < ${#releases[@]}; i += 2)); do
            pattern=asap7sc7p5t_${releases[i]}_${flavor}_${corner}_nldm_${releases[i + 1]}.lib
            original=$(ls "$nldm/$pattern" "$nldm/$pattern.gz" 2> /dev/null | head -1 || true)
            if [ -z "$original" ]; then
                echo "FAIL: $pattern is not in the platform"
                exit 1
            fi
            pairs+=("$original" "$kit/lib/NLDM/$(basename "$original")")
            originals+=("$original")
        done
    done
done
echo "test: ${#originals[@]} Liberty files to compare"

# Check the derived kit
expect_pass "derived Liberty files" \
    python3 eco/kit/check_kit.py liberty "$kit/banned_cells.txt" "${pairs[@]}"
expect_pass "banned list" \
    python3 eco/kit/check_kit.py banned "$kit/banned_cells.txt" "${originals[@]}"
expect_pass "scaled rules" \
    python3 eco/kit/check_kit.py rules "$platform/rcx_patterns.rules" "$kit/rcx_patterns.rules" "$lef"
expect_pass "scaled setRC.tcl" \
    python3 eco/kit/check_kit.py setrc "$platform/setRC.tcl" "$kit/setRC.tcl"

# Cut cells out of a Liberty file by their header and closing lines
cell_text() {
    zcat -f "$1" | awk -v header="  cell ($2) {" '$0 == header && !done {p = 1} p {print} p && $0 == "  }" {p = 0; done = 1}'
}
without_cell() {
    zcat -f "$1" | awk -v header="  cell ($2) {" '$0 == header {p = 1} !p {print} p && $0 == "  }" {p = 0}'
}

# Make bad Liberty files from the SLVT buffers at TT
original=$(printf '%s\n' "${originals[@]}" | grep '_INVBUF_SLVT_TT_')
derived=$kit/lib/NLDM/$(basename "$original")
if [ -z "$(cell_text "$original" BUFx2_ASAP7_75t_SL)" ] || [ -z "$(cell_text "$derived" INVx2_ASAP7_75t_SL)" ]; then
    echo "FAIL: cannot cut BUFx2_ASAP7_75t_SL or INVx2_ASAP7_75t_SL out of $(basename "$original")"
    exit 1
fi
{ zcat "$derived" | head -n -1; cell_text "$original" BUFx2_ASAP7_75t_SL; zcat "$derived" | tail -n 1; } \
    | gzip > "$bad/put_back.lib.gz"
without_cell "$derived" INVx2_ASAP7_75t_SL | gzip > "$bad/missing.lib.gz"
zcat "$derived" | awk '$0 == "  cell (INVx2_ASAP7_75t_SL) {" {p = 1} p && !done && sub(/area : [0-9.]+/, "area : 9.99") {done = 1} {print}' \
    | gzip > "$bad/altered.lib.gz"
{ zcat "$derived" | head -n -1; cell_text "$derived" INVx2_ASAP7_75t_SL; zcat "$derived" | tail -n 1; } \
    | gzip > "$bad/duplicate.lib.gz"
zcat "$derived" | sed 's/^  revision : "1.0";$/  revision : "1.1";/' | gzip > "$bad/header.lib.gz"

# Check that each Liberty check fails on its bad file
banned=$kit/banned_cells.txt
expect_failure "banned cell present" "a derived Liberty file with BUFx2_ASAP7_75t_SL put back" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/put_back.lib.gz"
expect_failure "cell missing" "a derived Liberty file without INVx2_ASAP7_75t_SL" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/missing.lib.gz"
expect_failure "cell text differs" "a derived Liberty file with another area for INVx2_ASAP7_75t_SL" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/altered.lib.gz"
expect_failure "removed count" "a derived Liberty file with INVx2_ASAP7_75t_SL twice" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/duplicate.lib.gz"
expect_failure "text outside cells differs" "a derived Liberty file with another revision" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/header.lib.gz"
expect_failure "cannot run" "a derived Liberty file that is missing" \
    python3 eco/kit/check_kit.py liberty "$banned" "$original" "$bad/none.lib.gz"

# Check that the banned list checks fail on bad lists
{ cat "$banned"; echo INVx0_ASAP7_75t_SL; } > "$bad/extra.txt"
grep -vx DFFHQNx1_ASAP7_75t_SL "$banned" > "$bad/short.txt"
expect_failure "banned list" "a banned list with a cell that the kit lacks" \
    python3 eco/kit/check_kit.py banned "$bad/extra.txt" "${originals[@]}"
expect_failure "sequential cell not banned" "a banned list without DFFHQNx1_ASAP7_75t_SL" \
    python3 eco/kit/check_kit.py banned "$bad/short.txt" "${originals[@]}"

# Make bad rules from the first row under Metal 3 OVER 1
heading=$(grep -nx 'Metal 3 OVER 1' "$platform/rcx_patterns.rules" | cut -d: -f1)
row=$((heading + 2))
unscaled=$(sed -n "${row}p" "$platform/rcx_patterns.rules")
if [ -z "$heading" ] || ! awk '{exit !($2 > 0 || $3 > 0)}' <<< "$unscaled"; then
    echo "FAIL: no row with capacitance under Metal 3 OVER 1"
    exit 1
fi
awk -v row=$((row + 1)) -v line="$unscaled" 'NR == row {$0 = line} {print}' "$kit/rcx_patterns.rules" > "$bad/unscaled.rules"
awk -v row=$((row + 1)) 'NR == row {$4 = $4 * 2} {print}' "$kit/rcx_patterns.rules" > "$bad/resistance.rules"
expect_failure "capacitance not scaled" "rules with the row '$unscaled' of Metal 3 OVER 1 unscaled" \
    python3 eco/kit/check_kit.py rules "$platform/rcx_patterns.rules" "$bad/unscaled.rules" "$lef"
expect_failure "resistance changed" "rules with a resistance of Metal 3 OVER 1 doubled" \
    python3 eco/kit/check_kit.py rules "$platform/rcx_patterns.rules" "$bad/resistance.rules" "$lef"

# Make a bad setRC.tcl
m3=$(grep '^set_layer_rc -layer M3 ' "$platform/setRC.tcl")
awk -v line="$m3" '/^set_layer_rc -layer M3 / {$0 = line} {print}' "$kit/setRC.tcl" > "$bad/unscaled.tcl"
sed 's/^\(set_layer_rc -via V1 -resistance\) .*/\1 2.0E-02/' "$kit/setRC.tcl" > "$bad/via.tcl"
expect_failure "capacitance not scaled" "setRC.tcl with M3 unscaled" \
    python3 eco/kit/check_kit.py setrc "$platform/setRC.tcl" "$bad/unscaled.tcl"
expect_failure "line differs" "setRC.tcl with another V1 resistance" \
    python3 eco/kit/check_kit.py setrc "$platform/setRC.tcl" "$bad/via.tcl"

# Make bad platforms of links to the installed one
make_platform() {
    rm -rf "$bad/platform"
    mkdir -p "$bad/platform/lib/NLDM"
    ln -s "$platform/lef" "$platform/rcx_patterns.rules" "$platform/setRC.tcl" "$bad/platform/"
    ln -s "$nldm"/* "$bad/platform/lib/NLDM/"
}
make_platform
rm "$bad/platform/lib/NLDM/$(basename "$original")"
expect_failure "missing" "derive_kit.py on a platform without $(basename "$original")" \
    python3 eco/kit/derive_kit.py --platform "$bad/platform" "$bad/kit"

make_platform
sequential=$(printf '%s\n' "${originals[@]}" | grep '_SEQ_SLVT_TT_')
rm "$bad/platform/lib/NLDM/$(basename "$sequential")"
head -n 5000 "$sequential" > "$bad/platform/lib/NLDM/$(basename "$sequential")"
expect_failure "is not closed" "derive_kit.py on a platform with $(basename "$sequential") cut short" \
    python3 eco/kit/derive_kit.py --platform "$bad/platform" "$bad/kit"

make_platform
for path in "$bad"/platform/lib/NLDM/*_SLVT_*; do
    ln -sf "$(readlink "$path" | sed 's/_SLVT_/_LVT_/')" "$path"
done
expect_failure "bans nothing" "derive_kit.py on a platform whose SLVT files hold LVT cells" \
    python3 eco/kit/derive_kit.py --platform "$bad/platform" "$bad/kit"
if [ -e "$bad/kit" ] || [ -e "$bad/kit.partial" ]; then
    echo "FAIL: derive_kit.py left a kit behind after failing"
    status=1
fi

# Build databases with and without a banned instance
cat > "$work/build.tcl" <<'TCL'
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip kit_test]
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] kept_lvt
odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_SL] banned_slvt
write_db $::env(WORK)/with_banned.odb
odb::dbInst_destroy [$block findInst banned_slvt]
write_db $::env(WORK)/without_banned.odb
puts "test: databases written"
TCL
if ! WORK=$work openroad -no_init -exit "$work/build.tcl" > "$work/build.log" 2>&1; then
    tail -5 "$work/build.log"
    echo "FAIL: cannot build the test databases"
    exit 1
fi
grep -qx DFFHQNx1_ASAP7_75t_SL "$banned" || { echo "FAIL: DFFHQNx1_ASAP7_75t_SL is not banned"; exit 1; }

# Check the banned instance report
report() {
    DATABASE=$1 BANNED=$2 REPORT=$work/report.txt openroad -no_init -exit eco/kit/banned_instances.tcl
}
expect_failure "banned_instances: 1 of 2 instances" "banned_instances.tcl on a database with banned_slvt" \
    report "$work/with_banned.odb" "$banned"
if ! grep -qx 'banned_slvt DFFHQNx1_ASAP7_75t_SL' "$work/report.txt"; then
    echo "FAIL: the report does not name banned_slvt"
    status=1
fi
expect_pass "banned_instances.tcl on a database without banned_slvt" report "$work/without_banned.odb" "$banned"
if ! grep -qx 'banned instances: 0 of 1 in kit_test' "$work/report.txt"; then
    echo "FAIL: the report does not count 0 banned instances"
    status=1
fi
grep '^#' "$banned" > "$bad/empty.txt"
expect_failure "names no master" "banned_instances.tcl with a banned list of no names" \
    report "$work/without_banned.odb" "$bad/empty.txt"
expect_failure "missing or empty" "banned_instances.tcl on a missing database" \
    report "$work/none.odb" "$banned"

# Check the threshold-voltage-only check on a two-cell database and its edits
cat > "$work/vt.tcl" <<'TCL'
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip vt_test]
set a [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] a]
set b [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] b]
$a setLocation 1080 1080
$a setPlacementStatus PLACED
$b setLocation 2160 1080
$b setPlacementStatus PLACED
set net [odb::dbNet_create $block n]
[$a findITerm Y] connect $net
[$b findITerm A] connect $net
write_db $::env(WORK)/vt_start.odb
$a swapMaster [$db findMaster INVx1_ASAP7_75t_SL]
write_db $::env(WORK)/vt_swapped.odb
$b swapMaster [$db findMaster BUFx3_ASAP7_75t_L]
write_db $::env(WORK)/vt_other_cell.odb
$b swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
$b setLocation 3240 1080
write_db $::env(WORK)/vt_moved.odb
$b setLocation 2160 1080
[$b findITerm A] disconnect
write_db $::env(WORK)/vt_unhooked.odb
puts "test: vt databases written"
TCL
if ! WORK=$work openroad -no_init -exit "$work/vt.tcl" > "$work/vt.log" 2>&1; then
    tail -5 "$work/vt.log"
    echo "FAIL: cannot build the vt test databases"
    exit 1
fi
vt_only() {
    START=$work/vt_start.odb FINAL=$1 REPORT=$work/vt_report.txt openroad -no_init -exit eco/kit/vt_only.tcl
}
expect_pass "vt_only.tcl on a flavor swap" vt_only "$work/vt_swapped.odb"
expect_failure "another cell" "vt_only.tcl on a drive change" vt_only "$work/vt_other_cell.odb"
expect_failure "moved" "vt_only.tcl on a moved instance" vt_only "$work/vt_moved.odb"
expect_failure "pins" "vt_only.tcl on a disconnected pin" vt_only "$work/vt_unhooked.odb"
expect_failure "missing or empty" "vt_only.tcl on a missing database" vt_only "$work/none.odb"

# Read the derived SLVT Liberty files at TT
cat > "$work/liberty.tcl" <<'TCL'
suppress_message STA 1212
foreach path $::env(LIBERTY) {
    read_liberty $path
}
set channel [open $::env(BANNED)]
set found 0
foreach name [split [read $channel] "\n"] {
    if {$name ne "" && [string index $name 0] ne "#"} {
        incr found [llength [get_lib_cells -quiet */$name]]
    }
}
close $channel
puts "test: OpenSTA reads [llength [get_lib_cells */*_SL]] SLVT cells, $found of them banned"
if {$found > 0 || [llength [get_lib_cells */INVx2_ASAP7_75t_SL]] != 1} {
    exit 1
}
TCL
liberty=$(printf '%s\n' "${pairs[@]}" | grep "^$kit/.*_SLVT_TT_" | tr '\n' ' ')
expect_pass "OpenSTA on the derived SLVT files" \
    env LIBERTY="$liberty" BANNED="$banned" openroad -no_init -exit "$work/liberty.tcl"

# Extract lone wires on M3, M6 and M8 with both rules
cat > "$work/wires.tcl" <<'TCL'
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set unit [$tech getDbUnitsPerMicron]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] wires]
$block setDieArea [odb::Rect x 0 0 [expr {100 * $unit}] [expr {100 * $unit}]]
foreach {layer x1 y1 x2 y2} {M3 1 1 1 81 M6 10 90 90 90 M8 10 96 90 96} {
    set net [odb::dbNet_create $block wire_$layer]
    $net setSigType SIGNAL
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint [expr {$x1 * $unit}] [expr {$y1 * $unit}]
    $encoder addPoint [expr {$x2 * $unit}] [expr {$y2 * $unit}]
    $encoder end
    foreach {end x y} [list a $x1 $y1 b $x2 $y2] {
        set pin [odb::dbBPin_create [odb::dbBTerm_create $net ${layer}_$end]]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x * $unit - 10}] [expr {$y * $unit - 10}] \
            [expr {$x * $unit + 10}] [expr {$y * $unit + 10}]
        $pin setPlacementStatus PLACED
    }
}
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
TCL
extract() {
    if ! RULES=$1 SPEF=$2 openroad -no_init -exit "$work/wires.tcl" > "$2.log" 2>&1; then
        tail -5 "$2.log"
        echo "FAIL: OpenRCX stopped on $1"
        exit 1
    fi
}
extract "$platform/rcx_patterns.rules" "$work/original.spef"
extract "$kit/rcx_patterns.rules" "$work/derived.spef"
cp "$work/original.spef" "$bad/unscaled.spef"

# Compare each wire's total capacitance, M3 x1.10, M6 x1.06, M8 unchanged
compare_wires() {
    paste <(grep '^\*D_NET' "$1") <(grep '^\*D_NET' "$2") | awk '
        BEGIN {split("M3 M6 M8", layer); split("1.10 1.06 1.00", factor)}
        {n++; ratio = $6 / $3; printf "%s wire: %.6g pF, then %.6g pF, x%.4f\n", layer[n], $3, $6, ratio
         if (ratio < factor[n] - 0.001 || ratio > factor[n] + 0.001) {print "FAIL extraction: " layer[n] " wire not x" factor[n]; failed = 1}}
        END {exit failed || n != 3}'
}
expect_pass "OpenRCX with the derived rules" compare_wires "$work/original.spef" "$work/derived.spef"
expect_failure "FAIL extraction" "OpenRCX with the installed rules in place of the derived ones" \
    compare_wires "$work/original.spef" "$bad/unscaled.spef"

if [ $status -ne 0 ]; then
    echo "kit-test: FAIL"
    exit 1
fi
echo "kit-test: PASS"
