#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"gds: FAIL {error}")

VIA_PREFIX = "VIA_"
OUTLINE = db.LayerInfo(235, 4)
DEF_UNITS = 1000             # one database unit of 1 nm, as in the GDS
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r'"[^"]*"|\S+')


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def split(line):
    return TOKEN.findall(line) if '"' in line else line.split()


def strip_comment(line):
    if "#" not in line:
        return line
    quoted = False
    for position, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif char == "#" and not quoted:
            return line[:position]
    return line


def readable(path, kind):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"missing {kind} {path}")


def point_end(tokens, position):
    return tokens.index(")", position) + 1


def block_end(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position + 2
        position += 1
    fail(f"no END {name}")


def via_shape(tokens, types):
    cuts = Counter()
    layers = []
    rows = columns = 1
    rule_layers = None
    layer = None
    for position, token in enumerate(tokens):
        if token == "LAYER":
            layer = tokens[position + 1]
            layers.append(layer)
        elif token in ("RECT", "POLYGON"):
            if tokens[position - 1] == "+":
                layer = tokens[position + 1]
                layers.append(layer)
            cuts[layer] += 1
        elif token == "LAYERS":
            rule_layers = tokens[position + 1:position + 4]
        elif token == "ROWCOL":
            rows, columns = int(tokens[position + 1]), int(tokens[position + 2])
        elif token == "PATTERN":
            fail("via with a cut PATTERN")
    if rule_layers:
        return {rule_layers[1]: rows * columns}, [rule_layers[0], rule_layers[2]]
    cut_count = {name: count for name, count in cuts.items() if types.get(name) == "CUT"}
    metals = [name for name in dict.fromkeys(layers) if types.get(name) == "ROUTING"]
    return cut_count, metals


# LEF
class Library:
    def __init__(self):
        self.layer_type = {}
        self.via_cuts = {}
        self.via_metals = {}
        self.macro_size = {}


def read_lef(library, path):
    readable(path, "LEF")
    with open(path, errors="replace") as handle:
        tokens = [token for line in handle for token in split(strip_comment(line))]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        if token in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            end = block_end(tokens, position + 2, name)
            body = tokens[position + 2:end - 2]
            if token == "LAYER" and "TYPE" in body:
                library.layer_type[name] = body[body.index("TYPE") + 1]
            elif token == "VIA":
                library.via_cuts[name], library.via_metals[name] = via_shape(body, library.layer_type)
            elif token == "MACRO":
                if "SIZE" not in body:
                    fail(f"LEF macro {name} has no SIZE")
                index = body.index("SIZE")
                library.macro_size[name] = (float(body[index + 1]), float(body[index + 3]))
            position = end
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "ARRAY"):
            position = block_end(tokens, position + 1, token)
        elif token == "BEGINEXT":
            position = tokens.index("ENDEXT", position) + 1
        else:
            while tokens[position] != ";":
                position += 1
            position += 1


# DEF
class Design:
    def __init__(self):
        self.name = None
        self.die = None
        self.masters = Counter()
        self.via_cuts = {}
        self.via_uses = Counter()
        self.shapes = Counter()    # (purpose, layer) to shapes of the top cell
        self.pins = set()


def def_pin(design, tokens):
    design.pins.add(re.sub(r"\\(.)", r"\1", tokens[1]))   # labels carry the name unescaped
    for position, token in enumerate(tokens[:-2]):
        if token == "+" and tokens[position + 1] in ("LAYER", "POLYGON"):
            design.shapes[("PIN", tokens[position + 2])] += 1
        elif token == "+" and tokens[position + 1] == "VIA":
            fail(f"DEF pin {tokens[1]} has a via, which this script does not count")


def def_wire(design, tokens, position, purpose, metals):
    # Points after a via continue on the via's other metal.
    layer = tokens[position]
    position += 2 if purpose == "SPNET" else 1
    previous = False
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
            position += 3
        elif token == "TAPER":
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "(":
            if previous:
                design.shapes[(purpose, layer)] += 1
            previous = True
            position = point_end(tokens, position)
        elif token == "VIRTUAL":
            previous = True
            position = point_end(tokens, position + 1)
        elif token == "RECT":
            design.shapes[(purpose, layer)] += 1
            position = point_end(tokens, position + 1)
        elif token in ("NEW", "+", ";"):
            return position
        else:
            if token not in metals:
                fail(f"via {token} is neither in the DEF nor in a LEF")
            position += 1
            if tokens[position] in ORIENTATIONS:
                position += 1
            uses = 1
            if tokens[position] == "DO":
                uses = int(tokens[position + 1]) * int(tokens[position + 3])
                position += 7
            design.via_uses[token] += uses
            pair = metals[token]
            if len(pair) == 2 and layer in pair:
                layer = pair[1] if layer == pair[0] else pair[0]
    return position


def def_net(design, tokens, purpose, metals):
    position = 2
    length = len(tokens)
    while position < length:
        token = tokens[position]
        if token != "+" and token != "NEW":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < length else None
        if token == "NEW":
            position = def_wire(design, tokens, position + 1, purpose, metals)
        elif following in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position = def_wire(design, tokens, position + 2, purpose, metals)
        elif following == "SHIELD":
            position = def_wire(design, tokens, position + 3, purpose, metals)
        elif following in ("RECT", "POLYGON") and purpose == "SPNET":
            design.shapes[(purpose, tokens[position + 2])] += 1
            position += 3
        elif following == "VIA" and purpose == "SPNET":
            fail(f"special net {tokens[1]} has a + VIA statement, which this script does not count")
        else:
            position += 1


def read_def(path, library):
    readable(path, "DEF")
    design = Design()
    metals = dict(library.via_metals)
    counted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    skipped = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "GROUPS",
               "PINPROPERTIES", "SCANCHAINS", "STYLES")
    single = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT")
    section = None
    statement = []
    ended = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = split(strip_comment(line))
            if not words:
                continue
            if not statement and section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if words[0] in counted or words[0] in skipped:
                    section = words[0]
                    declared = int(words[1]) if len(words) == 3 and words[1].isdigit() else None
                    found = 0
                    continue
                if words[0] not in single:
                    fail(f"DEF keyword {words[0]} is not handled")
            if not statement and section is not None and words[0] == "END":
                if words[1:2] != [section]:
                    fail(f"DEF section {section} ends with {' '.join(words)}")
                if declared is not None and found != declared:
                    fail(f"DEF {section} declares {declared} and holds {found}")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section is None:
                if statement[0] == "DESIGN":
                    design.name = statement[1]
                elif statement[0] == "UNITS" and statement[3] != str(DEF_UNITS):
                    fail(f"DEF units {statement[3]} per micron, expected {DEF_UNITS}")
                elif statement[0] == "DIEAREA":
                    numbers = [int(value) for value in statement if value.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        fail("DEF DIEAREA is not a rectangle")
                    design.die = db.Box(*numbers)
            elif statement[0] != "-":
                fail(f"DEF {section} statement not understood: {' '.join(statement[:6])}")
            else:
                found += 1
                if section == "VIAS":
                    name = statement[1]
                    design.via_cuts[name], metals[name] = via_shape(statement[2:], library.layer_type)
                elif section == "COMPONENTS":
                    design.masters[statement[2]] += 1
                elif section == "PINS":
                    def_pin(design, statement)
                elif section == "SPECIALNETS":
                    def_net(design, statement, "SPNET", metals)
                elif section == "NETS":
                    def_net(design, statement, "NET", metals)
            statement = []
    if not ended:
        fail(f"DEF {path} ends before END DESIGN")
    if design.name is None or design.die is None or not design.masters:
        fail(f"DEF {path} has no DESIGN, DIEAREA or COMPONENTS")
    for via in design.via_uses:
        if via not in design.via_cuts:
            design.via_cuts[via] = library.via_cuts[via]
    return design


# LAYER MAP
def read_map(path):
    readable(path, "layer map")
    targets = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] != "NAME":
            for purpose in words[1].split(","):
                layer = db.LayerInfo(int(words[2]), int(words[3]))
                targets.setdefault((purpose, words[0]), set()).add(layer.to_s())
    if not targets:
        fail(f"no layers in the layer map {path}")
    return targets


# STREAM
def stream(args, design, partial):
    # The LEF files are given with absolute paths and no LEF is taken from the DEF's
    # folder. KLayout only warns about a via it cannot find and leaves it out.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.dbu = 1.0 / DEF_UNITS
    layout = db.Layout()
    try:
        layout.read(args.def_file, options)
    except RuntimeError as error:
        fail(f"DEF {args.def_file} not read: {error}")

    sources = {}
    for path in args.gds:
        readable(path, "GDS")
        source = db.Layout()
        try:
            source.read(path)
        except RuntimeError as error:
            fail(f"GDS {path} not read: {error}")
        if abs(source.dbu - layout.dbu) > 1e-9:
            fail(f"GDS {path} has a database unit of {source.dbu} um")
        for cell in source.each_cell():
            if cell.name in design.masters and cell.name in sources:
                fail(f"cell {cell.name} is in {sources[cell.name][0]} and {path}")
            sources.setdefault(cell.name, (path, source, cell))

    # MASTERS
    # The LEF gives each master an empty or abstract cell, which takes the library layout instead.
    top = layout.cell(design.name)
    if top is None:
        fail(f"no cell {design.name} after reading the DEF")
    layout.start_changes()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith(VIA_PREFIX):
            continue
        if cell.name not in design.masters:
            fail(f"cell {cell.name} is not a DEF master")
        if cell.name not in sources:
            fail(f"master {cell.name} has no GDS")
        cell.clear()
        cell.copy_tree(sources[cell.name][2])
    layout.end_changes()
    for master in design.masters:
        if layout.cell(master) is None:
            fail(f"master {master} missing after reading the DEF")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    try:
        layout.write(partial, options)
    except RuntimeError as error:
        fail(f"{partial} not written: {error}")
    return {name: cell.bbox() for name, (path, source, cell) in sources.items() if name in design.masters}


# CHECKS
def has_shapes(layout, cell):
    for index in [cell.cell_index()] + list(cell.called_cells()):
        if any(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes()):
            return True
    return False


def differences(expected, found):
    keys = sorted(set(expected) | set(found))
    return {key: (expected[key], found[key]) for key in keys if expected[key] != found[key]}


def check(path, args, library, design, targets, extents):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)

    # Masters
    placed = Counter()
    via_placed = Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            via_placed[name[len(VIA_PREFIX):]] += instance.cell_inst.size()
        else:
            placed[name] += instance.cell_inst.size()
    for master in sorted(design.masters):
        cell = layout.cell(master)
        if cell is None:
            fail(f"cell {master} missing")
        if cell.bbox().empty() or not has_shapes(layout, cell):
            fail(f"cell {master} is empty")
        if cell.bbox() != extents[master]:
            fail(f"cell {master} spans {cell.bbox()}, its GDS {extents[master]}")
        width, height = library.macro_size[master]
        size = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        if not cell.bbox().contains(size.p1) or not cell.bbox().contains(size.p2):
            fail(f"cell {master} spans {cell.bbox()}, short of its LEF size {size}")
    if placed != design.masters:
        fail(f"instances (DEF, GDS) differ: {differences(design.masters, placed)}")

    # Vias
    if via_placed != design.via_uses:
        fail(f"vias (DEF, GDS) differ: {differences(design.via_uses, via_placed)}")
    cuts_expected = Counter()
    cuts_found = Counter()
    for via, uses in design.via_uses.items():
        cell = layout.cell(VIA_PREFIX + via)
        for cut, count in design.via_cuts[via].items():
            cuts_expected[cut] += uses * count
            for target in targets.get(("VIA", cut), ()):
                index = layout.find_layer(db.LayerInfo.from_string(target))
                if index is not None:
                    cuts_found[cut] += uses * cell.shapes(index).size()
    if not cuts_expected:
        fail("no via cuts in the DEF")
    if cuts_found != cuts_expected:
        fail(f"via cuts (DEF, GDS) differ: {differences(cuts_expected, cuts_found)}")

    # Wires, patches and pins
    shapes_expected = Counter()
    for (purpose, layer), count in design.shapes.items():
        if (purpose, layer) not in targets:
            fail(f"layer map has no {purpose} layer for {layer}")
        for target in targets[(purpose, layer)]:
            shapes_expected[target] += count
    drawn = {target for (purpose, layer), value in targets.items()
             if purpose in ("NET", "SPNET", "PIN") for target in value}
    shapes_found = Counter()
    for index in layout.layer_indexes():
        target = layout.get_info(index).to_s()
        if target in drawn:
            count = sum(1 for shape in top.shapes(index).each() if not shape.is_text())
            if count:
                shapes_found[target] = count
    if shapes_found != shapes_expected:
        fail(f"top cell shapes (DEF, GDS) differ: {differences(shapes_expected, shapes_found)}")

    # Labels and outline
    labels = {shape.text.string for index in layout.layer_indexes()
              for shape in top.shapes(index).each() if shape.is_text()}
    if design.pins - labels:
        fail(f"pins without a label: {sorted(design.pins - labels)[:5]}")
    index = layout.find_layer(OUTLINE)
    outline = [shape.bbox() for shape in top.shapes(index).each()] if index is not None else []
    if outline != [design.die]:
        fail(f"die outline {outline}, DEF {design.die}")

    return {
        "instances": sum(placed.values()),
        "masters": len(design.masters),
        "vias": sum(via_placed.values()),
        "cuts": " ".join(f"{cut} {count}" for cut, count in sorted(cuts_found.items())),
        "wire and pin shapes": sum(shapes_found.values()),
        "labels": len(labels),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", default="heuchera_dpd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()
    partial = args.out + ".part"
    try:
        library = Library()
        for path in args.lef:
            read_lef(library, path)
        if not library.via_cuts or not library.macro_size:
            fail("the LEF files hold no vias or no macros")
        targets = read_map(args.map)
        design = read_def(args.def_file, library)
        if design.name != args.top:
            fail(f"DEF design {design.name}, expected {args.top}")
        for master in sorted(design.masters):
            if master not in library.macro_size:
                fail(f"master {master} is in no LEF")
        extents = stream(args, design, partial)
        counts = check(partial, args, library, design, targets, extents)
        os.replace(partial, args.out)
    except Exception as error:
        for path in (partial, args.out):
            if os.path.exists(path):
                os.remove(path)
        reason = error if isinstance(error, Failure) else f"{type(error).__name__}: {error}"
        print(f"gds: FAIL {reason}")
        return 1
    summary = ", ".join(f"{key} {value}" for key, value in counts.items())
    print(f"gds: PASS {args.out}: {summary}, {time.time() - start:.0f} s")
    return 0


sys.exit(main())
