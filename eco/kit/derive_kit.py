# Kit update derivation

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
GENERATOR = "eco/kit/derive_kit.py"
CORNERS = ("SS", "TT", "FF")
FLAVORS = ("LVT", "RVT", "SLVT", "SRAM")
SLVT_SUFFIX = "_ASAP7_75t_SL"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CAPACITANCE_FACTORS = {
    "M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10,
    "M5": 1.06, "M6": 1.06, "M7": 1.06,
}
REGISTER_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
REGISTER_STEMS = ("DFF", "SDF", "DHL", "DLL", "ICG")
RULE_KINDS = {"RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}

# Comments, strings, group openers (name, arguments) and braces; a lone /* or " is unterminated
TOKEN = re.compile(
    rb'/\*.*?\*/'
    rb'|"[^"\\]*(?:\\.[^"\\]*)*"'
    rb'|\b([A-Za-z_]\w*)\s*\(([^(){};"]*(?:"[^"]*"[^(){};"]*)*)\)\s*\{'
    rb'|[{}]'
    rb'|/\*|"',
    re.S)
DIRECTION = re.compile(rb'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(rb'\bfunction\s*:\s*"([^"]*)"\s*;')
CLOCK_GATE = re.compile(rb'\bclock_gating_integrated_cell\s*:')
DRIVE = re.compile(r'([A-Z][A-Z0-9]*?)x(\d*)(?:p(\d+))?([a-z]*)')


class KitError(Exception):
    pass


def read_liberty(path):
    data = Path(path).read_bytes()
    compressed = data[:2] == b"\x1f\x8b"
    if compressed:
        data = gzip.decompress(data)
    return data, compressed


def own_text(text, group):
    pieces = []
    position = group["body"]
    for child in group["children"]:
        pieces.append(text[position:child["start"]])
        position = child["end"]
    pieces.append(text[position:group["end"] - 1])
    return b"".join(pieces)


def parse_library(path):
    text, _ = read_liberty(path)

    def line_of(offset):
        return text.count(b"\n", 0, offset) + 1

    # Walk the groups
    stack = []
    cells = []
    libraries = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if match.group(1):
            stack.append({"name": match.group(1).decode(), "arguments": match.group(2),
                          "start": match.start(), "body": match.end(), "children": []})
        elif token == b"}":
            if not stack:
                raise KitError(f"{path}: line {line_of(match.start())}: closing brace outside any group")
            group = stack.pop()
            group["end"] = match.end()
            if not stack:
                libraries += 1
                if group["name"] != "library" or libraries > 1:
                    raise KitError(f"{path}: line {line_of(group['start'])}: expected one library group")
            elif len(stack) == 1 and group["name"] == "cell":
                cells.append(group)
            elif len(stack) in (2, 3):
                stack[-1]["children"].append(group)
        elif token == b"{":
            raise KitError(f"{path}: line {line_of(match.start())}: brace without a group name")
        elif token in (b"/*", b'"'):
            raise KitError(f"{path}: line {line_of(match.start())}: unterminated comment or string")
    if stack:
        raise KitError(f"{path}: line {line_of(stack[-1]['start'])}: "
                       f"{stack[-1]['name']} group is not closed")
    if libraries != 1:
        raise KitError(f"{path}: no library group")

    # Describe each cell
    described = []
    names = set()
    for cell in cells:
        where = f"{path}: line {line_of(cell['start'])}"
        name = cell["arguments"].decode().strip().strip('"').strip()
        if not name or re.search(r'[\s,"]', name):
            raise KitError(f"{where}: cell group without a single name")
        if name in names:
            raise KitError(f"{where}: cell {name} is defined twice")
        names.add(name)

        # Take whole lines, so that removal leaves the neighbours as they were
        start = text.rfind(b"\n", 0, cell["start"]) + 1
        end = text.find(b"\n", cell["end"])
        end = len(text) if end < 0 else end + 1
        if text[start:cell["start"]].strip() or text[cell["end"]:end].strip():
            raise KitError(f"{where}: cell {name} shares a line with other text")

        inputs = []
        outputs = {}
        buses = False
        for child in cell["children"]:
            if child["name"] in ("bus", "bundle"):
                buses = True
            if child["name"] != "pin":
                continue
            attributes = own_text(text, child)
            direction = DIRECTION.search(attributes)
            if not direction:
                raise KitError(f"{path}: line {line_of(child['start'])}: pin of {name} without a direction")
            function = FUNCTION.search(attributes)
            for pin in child["arguments"].decode().split(","):
                pin = pin.strip().strip('"')
                if direction.group(1) == b"input":
                    inputs.append(pin)
                elif direction.group(1) in (b"output", b"inout"):
                    outputs[pin] = function.group(1).decode() if function else None

        register = (any(child["name"] in REGISTER_GROUPS for child in cell["children"])
                    or bool(CLOCK_GATE.search(own_text(text, cell))))
        described.append({"name": name, "start": start, "end": end, "register": register,
                          "inputs": inputs, "outputs": outputs, "buses": buses})
    if not described:
        raise KitError(f"{path}: no cell groups")
    return {"path": str(path), "cells": described}


def main():
    arguments = argparse.ArgumentParser(description="Derive the updated ASAP7 kit.")
    arguments.add_argument("output", type=Path, help="folder for the derived kit, such as build/kit")
    arguments.add_argument("--platform", type=Path,
                           help="installed platform, by default $FLOW_HOME/platforms/asap7")
    options = arguments.parse_args()
    if options.platform:
        platform = options.platform
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise KitError("FLOW_HOME is not set and no --platform is given")
    library_folder = platform / "lib" / "NLDM"

    # Read the flow's releases
    settings = (REPOSITORY / "flow" / "common" / "platform.tcl").read_text()
    match = re.search(r'^set library_releases \{([^}]*)\}', settings, re.M)
    words = match.group(1).split() if match else []
    if not words or len(words) % 2:
        raise KitError("flow/common/platform.tcl: no library_releases list")
    releases = dict(zip(words[0::2], words[1::2]))

    # List the Liberty files of every flavor, though the flow reads LVT and SLVT only, so that
    # a sign-off corner can name any of them from the derived kit
    sources = []
    missing = []
    for corner in CORNERS:
        for flavor in FLAVORS:
            for family, release in releases.items():
                pattern = f"asap7sc7p5t_{family}_{flavor}_{corner}_nldm_{release}.lib*"
                found = sorted(path for path in library_folder.glob(pattern)
                               if path.name.endswith((".lib", ".lib.gz")))
                if len(found) > 1:
                    raise KitError(f"{library_folder}: several files match {pattern}")
                if found and found[0].exists():
                    sources.append((corner, found[0]))
                else:
                    missing.append(pattern)
    for name in ("rcx_patterns.rules", "setRC.tcl", TECH_LEF):
        if not (platform / name).is_file():
            missing.append(name)
    if missing:
        raise KitError(f"{platform}: missing " + ", ".join(missing))
    print(f"derive_kit: reading {len(sources)} Liberty files from {library_folder}", flush=True)

    # Parse every file
    workers = min(4, os.cpu_count() or 1)
    with ProcessPoolExecutor(max_workers=workers) as pool:
        libraries = list(pool.map(parse_library, [path for _, path in sources]))
    for (corner, _), library in zip(sources, libraries):
        library["corner"] = corner
    print(f"derive_kit: parsed {sum(len(library['cells']) for library in libraries)} cell groups", flush=True)

    # Classify the SLVT cells of each corner
    banned_by_corner = {}
    for corner in CORNERS:
        sequential = set()
        families = {}
        for library in libraries:
            if library["corner"] != corner:
                continue
            for cell in library["cells"]:
                name = cell["name"]
                if not name.endswith("_SL"):
                    continue
                if cell["register"]:
                    sequential.add(name)
                    continue
                if name.startswith(REGISTER_STEMS):
                    raise KitError(f"{library['path']}: {name} is named as a register "
                                   "but has no ff, latch, statetable or clock gating group")
                if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1 or cell["buses"]:
                    continue
                pin = cell["inputs"][0]
                function = re.sub(r'[\s()]', "", next(iter(cell["outputs"].values())) or "")
                if function == pin:
                    kind = "buffer"
                elif function in (f"!{pin}", f"{pin}'"):
                    kind = "inverter"
                else:
                    continue
                match = DRIVE.fullmatch(name[:-len(SLVT_SUFFIX)]) if name.endswith(SLVT_SUFFIX) else None
                if not match:
                    raise KitError(f"{library['path']}: cannot read the drive of {kind} {name}")
                stem, whole, fraction, _ = match.groups()
                drive = float(f"{whole or 0}.{fraction or 0}")
                families.setdefault((stem, kind), []).append((drive, name[len(stem):-len(SLVT_SUFFIX)], name))

        smallest = {}
        for family, members in families.items():
            least = min(drive for drive, _, _ in members)
            smallest[family] = sorted(members), [name for drive, _, name in members if drive == least]
        banned_by_corner[corner] = (sequential, smallest)

    # Check that every corner bans the same cells
    sequential, smallest = banned_by_corner[CORNERS[0]]
    by_drive = {name for _, names in smallest.values() for name in names}
    if not sequential and not by_drive:
        raise KitError("the derivation bans nothing: no SLVT sequential cell, inverter or buffer was found")
    if not sequential or not by_drive:
        raise KitError("no SLVT " + ("sequential cell" if not sequential else "inverter or buffer") + " was found")
    for corner in CORNERS[1:]:
        other_sequential, other_smallest = banned_by_corner[corner]
        other_by_drive = {name for _, names in other_smallest.values() for name in names}
        if other_sequential != sequential or other_by_drive != by_drive:
            difference = (sequential | by_drive) ^ (other_sequential | other_by_drive)
            raise KitError(f"corners {CORNERS[0]} and {corner} ban different cells: "
                           + " ".join(sorted(difference)))
    banned = sequential | by_drive
    print(f"derive_kit: {len(banned)} banned cells, {len(sequential)} sequential "
          f"and {len(by_drive)} smallest drives of {len(smallest)} inverter and buffer families", flush=True)

    # Cut the banned cells
    outputs = []
    removed_by_corner = {corner: [] for corner in CORNERS}
    for (corner, source), library in zip(sources, libraries):
        cut = [cell for cell in library["cells"] if cell["name"] in banned]
        removed_by_corner[corner] += [cell["name"] for cell in cut]
        if not cut:
            outputs.append((source, None, False))
            continue
        text, compressed = read_liberty(source)
        pieces = []
        position = 0
        for cell in cut:
            pieces.append(text[position:cell["start"]])
            position = cell["end"]
        pieces.append(text[position:])
        outputs.append((source, b"".join(pieces), compressed))
        print(f"derive_kit: {source.name}: removing {len(cut)} of {len(library['cells'])} cells", flush=True)
    for corner, removed in removed_by_corner.items():
        if sorted(removed) != sorted(banned):
            raise KitError(f"corner {corner}: the banned cells are not each removed from exactly one file")

    # List the banned cells
    lines = [
        f"# Generated by {GENERATOR} from the NLDM Liberty files in {library_folder}. "
        "The kit update bans these SLVT cells, so that none may be placed",
        f"# Sequential ({len(sequential)}): the update bans every SLVT flip-flop, scan flip-flop, latch "
        "and clock gate, taken as every SLVT cell with an ff, latch or statetable group "
        "or a clock_gating_integrated_cell attribute",
        f"# Smallest drive ({len(by_drive)}): the update bans the least drive of each SLVT inverter and "
        "buffer family. A family is a single-input cell whose function is \"!A\" (inverter) or \"A\" "
        "(buffer), grouped by the name's stem before the drive (x1, xp33, x5p33, with a letter such as f "
        "after it)",
    ]
    for (stem, kind), (members, names) in sorted(smallest.items()):
        drives = " ".join(label for _, label, _ in members)
        lines.append(f"# Family {stem}, {kind}: {drives}; banned {' '.join(sorted(names))}")
    stems = sorted(stem for stem, _ in smallest if re.fullmatch(r'HB\d', stem))
    if stems:
        lines.append(f"# The hold buffers {', '.join(stems)} differ in the digit before the drive, so each "
                     "is a family of one drive and is banned. Taken as one family HB they share the least "
                     "drive xp67, which bans the same cells")
    banned_list = "\n".join(lines + sorted(sequential) + sorted(by_drive)) + "\n"

    # Map routing levels to layers
    lef = (platform / TECH_LEF).read_text()
    layers = [match.group(1) for match in re.finditer(r'^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b', lef, re.M | re.S)
              if re.search(r'^\s*TYPE\s+ROUTING\s*;', match.group(2), re.M)]
    if not layers:
        raise KitError(f"{platform / TECH_LEF}: no routing layers")

    # Scale the OpenRCX rules
    source = platform / "rcx_patterns.rules"
    rules = [f"# Generated by {GENERATOR} from {source}: capacitance x1.10 on M1 to M4 "
             "and x1.06 on M5 to M7 by the layer of each table's own wire, resistance unchanged\n"]
    section = None
    heading = None
    table = None
    scaled = 0
    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
        words = line.split()
        where = f"{source}: line {number}"
        if table is not None:
            if words == ["END", "DIST"]:
                if table["rows"] != table["count"]:
                    raise KitError(f"{where}: {table['rows']} rows where DIST count says {table['count']}")
                table = None
                rules.append(line)
                continue
            try:
                [float(word) for word in words]
            except ValueError:
                raise KitError(f"{where}: not a row of numbers") from None
            if len(words) != 4:
                raise KitError(f"{where}: a row must have 4 figures")
            table["rows"] += 1

            # Keep the RESOVER rows, which hold spacings and resistance only
            if table["kind"] == "RESOVER" or table["factor"] == 1.0:
                rules.append(line)
                continue
            parts = re.split(r'(\s+)', line)
            for index in (2, 4):
                parts[index] = format(float(parts[index]) * table["factor"], ".9g")
                scaled += 1
            rules.append("".join(parts))
            continue

        if not words or words[0] in ("Extraction", "DIAGMODEL", "DensityRate", "DensityModel") \
                or words[:2] == ["END", "DensityModel"]:
            pass
        elif words[0] == "LayerCount":
            if int(words[1]) != len(layers):
                raise KitError(f"{where}: LayerCount {words[1]}, but the technology has {len(layers)} routing layers")
        elif words[0] == "Metal":
            if len(words) < 3 or not words[1].isdigit() or not 1 <= int(words[1]) <= len(layers) \
                    or words[2] not in RULE_KINDS:
                raise KitError(f"{where}: unknown table heading")
            metal = int(words[1])
            if len(words) == 3:
                section = (metal, words[2])
            elif section is None or section[0] != metal or (
                    words[2] != section[1]
                    and not (section[1] == "OVERUNDER" and words[2:5:2] == ["OVER", "UNDER"])):
                raise KitError(f"{where}: table heading outside its Metal {metal} section")
            else:
                heading = section
        elif words[0] == "WIDTH":
            if section is None:
                raise KitError(f"{where}: WIDTH table outside a Metal section")
        # Scale a term between two layers (fringe to a plane, diagonal coupling) by the factor of the
        # table's own wire, which is the wire that OpenRCX measures with the table
        elif words[:2] == ["DIST", "count"]:
            if heading is None:
                raise KitError(f"{where}: DIST table without a heading")
            table = {"kind": heading[1], "factor": CAPACITANCE_FACTORS.get(layers[heading[0] - 1], 1.0),
                     "count": int(words[2]), "rows": 0}
            heading = None
        else:
            raise KitError(f"{where}: unknown line: {line.strip()}")
        rules.append(line)
    if table is not None:
        raise KitError(f"{source}: the file ends inside a DIST table")
    if not scaled:
        raise KitError(f"{source}: no capacitance was scaled")
    print(f"derive_kit: rcx_patterns.rules: scaling {scaled} capacitance figures", flush=True)

    # Scale the estimate's layer RC
    source = platform / "setRC.tcl"
    layer_rc = [f"# Generated by {GENERATOR} from {source}: capacitance x1.10 on M1 to M4 "
                "and x1.06 on M5 to M7, resistance and vias unchanged\n"]
    count = 0
    for number, line in enumerate(source.read_text().splitlines(keepends=True), 1):
        words = line.split()
        if not words or words[0].startswith("#") or (words[0] == "set_layer_rc" and "-via" in words):
            layer_rc.append(line)
            continue
        if words[0] == "set_layer_rc" and "-layer" in words:
            factor = CAPACITANCE_FACTORS.get(words[words.index("-layer") + 1], 1.0)

        # Raise the signal and clock averages by the larger factor, since they blend every
        # routing layer and the file does not say in what share
        elif words[0] == "set_wire_rc":
            factor = max(CAPACITANCE_FACTORS.values())
        else:
            raise KitError(f"{source}: line {number}: unknown line: {line.strip()}")
        capacitance = re.search(r'(-capacitance\s+)(\S+)', line)
        if not capacitance:
            raise KitError(f"{source}: line {number}: no -capacitance")
        mantissa, exponent = format(float(capacitance.group(2)) * factor, ".8E").split("E")
        figure = mantissa.rstrip("0").rstrip(".") + "E" + exponent
        layer_rc.append(line[:capacitance.start(2)] + figure + line[capacitance.end(2):])
        count += 1
    print(f"derive_kit: setRC.tcl: scaling {count} capacitances", flush=True)

    # Write beside the output, then replace it
    output = options.output
    partial = output.with_name(output.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    (partial / "lib" / "NLDM").mkdir(parents=True)
    for source, data, compressed in outputs:
        target = partial / "lib" / "NLDM" / source.name
        if data is None:
            shutil.copyfile(source, target)
        elif compressed:
            with open(target, "wb") as raw:
                with gzip.GzipFile(filename=source.name[:-3], mode="wb", fileobj=raw, mtime=0) as packed:
                    packed.write(data)
        else:
            target.write_bytes(data)
    (partial / "banned_cells.txt").write_text(banned_list)
    (partial / "rcx_patterns.rules").write_text("".join(rules))
    (partial / "setRC.tcl").write_text("".join(layer_rc))
    shutil.rmtree(output, ignore_errors=True)
    partial.rename(output)
    print(f"derive_kit: kit written to {output}", flush=True)


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"derive_kit: error: {error}", file=sys.stderr)
        sys.exit(1)
