#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import defaultdict

try:
    import klayout.db as db
except ImportError as error:
    sys.exit(f"gds_antenna: FAIL {error}")

# The layer map covers li1 and above, so the front-end layers are the PDK's drawing layers.
FRONT_END = {"diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44)}
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
DRAWN = {"NET", "SPNET", "PIN", "LEFPIN", "VIA"}
SIDE_RULE = "ANTENNADIFFSIDEAREARATIO"
CUT_RULE = "ANTENNADIFFAREARATIO"
MODEL = "OXIDE1"
TOKEN = re.compile(r'"[^"]*"|#.*|\S+')
SLACK = 0.999                # the expression only preselects, the limits are recomputed here
PINS_SHOWN = 4


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def readable(path, kind):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"missing {kind} {path}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.thickness = None
        self.rules = {}


def lef_tokens(path):
    readable(path, "LEF")
    tokens = []
    with open(path, errors="replace") as handle:
        for line in handle:
            tokens.extend(token for token in TOKEN.findall(line) if not token.startswith("#"))
    return tokens


def block_end(tokens, position, name):
    while position < len(tokens) - 1:
        if tokens[position] == "END" and tokens[position + 1] == name:
            return position
        position += 1
    fail(f"LEF block {name} has no END")


def statements(body):
    statement = []
    for token in body:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def pwl_points(values, layer, rule):
    if not values:
        return []
    if values[0] != "PWL":
        return [(0.0, float(values[0]))]
    numbers = [float(value) for value in values if value not in ("PWL", "(", ")")]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(numbers) % 2 or not points:
        fail(f"{rule} of {layer} is not a list of pairs: {' '.join(values)}")
    if any(second[0] <= first[0] for first, second in zip(points, points[1:])):
        fail(f"{rule} of {layer} has areas out of order: {' '.join(values)}")
    return points


def read_layer(name, body):
    layer = Layer(name)
    model = MODEL
    for statement in statements(body):
        keyword = statement[0]
        if keyword == "TYPE":
            layer.kind = statement[1]
        elif keyword == "THICKNESS":
            layer.thickness = float(statement[1])
        elif keyword == "ANTENNAMODEL":
            model = statement[1]
        elif keyword.startswith("ANTENNA"):
            layer.rules[(model, keyword)] = pwl_points(statement[1:], name, keyword)
    return layer


def read_lef(path, layers, sizes):
    tokens = lef_tokens(path)
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and tokens[position + 1:position + 2] == ["LIBRARY"]:
            break
        if token in ("LAYER", "MACRO", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            end = block_end(tokens, position + 2, name)
            body = tokens[position + 2:end]
            if token == "LAYER":
                if name in layers:
                    fail(f"layer {name} is defined twice, the second time in {path}")
                layers[name] = read_layer(name, body)
            elif token == "MACRO" and "SIZE" in body:
                index = body.index("SIZE")
                sizes[name] = (float(body[index + 1]), float(body[index + 3]))
            position = end + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            position = block_end(tokens, position + 1, token) + 2
        elif token == "BEGINEXT":
            position = tokens.index("ENDEXT", position) + 1
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1


def limit(points, area):
    if len(points) == 1:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if area < x1:
            return y0 + (area - x0) * (y1 - y0) / (x1 - x0)
    return y0 + (area - x0) * (y1 - y0) / (x1 - x0)


def limit_expression(points, variable):
    # The same function as limit(), nested conditionals in KLayout's expression syntax
    if len(points) == 1:
        return repr(points[0][1])
    segments = list(zip(points, points[1:]))
    text = None
    for (x0, y0), (x1, y1) in reversed(segments):
        line = f"({y0!r} + ({variable} - {x0!r}) * {(y1 - y0) / (x1 - x0)!r})"
        text = line if text is None else f"({variable} < {x1!r} ? {line} : {text})"
    return text


# LAYER MAP
def read_map(path):
    readable(path, "layer map")
    drawn = defaultdict(set)
    labels = defaultdict(set)
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            continue
        pair = (int(words[2]), int(words[3]))
        if words[0] == "NAME":
            for item in words[1].split(","):
                name, purpose = item.split("/")
                if purpose == "LABEL":
                    labels[name].add(pair)
        elif set(words[1].split(",")) & DRAWN:
            drawn[words[0]].add(pair)
    return drawn, labels


# DEF
class Placements:
    def __init__(self):
        self.component = {}      # (master, x, y) in nm to instance name
        self.net = {}            # (instance, pin) to net name


def read_def(path):
    readable(path, "DEF")
    placements = Placements()
    scale = None
    section = None
    statement = []
    routing = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = 1000.0 / int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    statement = []
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "NETS" and routing:
                routing = not line.rstrip().endswith(";")
                continue
            statement.extend(words)
            if section == "NETS" and "+" in words:
                routing = not line.rstrip().endswith(";")
                statement.append(";")
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = unescape(statement[1]), statement[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        index = statement.index(keyword)
                        x, y = float(statement[index + 2]), float(statement[index + 3])
                        placements.component[(master, round(x * scale), round(y * scale))] = name
            else:
                net = unescape(statement[1])
                end = statement.index("+") if "+" in statement else len(statement)
                for index in range(2, end):
                    if statement[index] == "(" and statement[index + 1] != "PIN":
                        placements.net[(unescape(statement[index + 1]), unescape(statement[index + 2]))] = net
            statement = []
    if scale is None or not placements.component or not placements.net:
        fail(f"DEF {path} has no UNITS, COMPONENTS or NETS")
    return placements


# LAYOUT
def polygon_shapes(layout, top, indexes):
    shapes = db.RecursiveShapeIterator(layout, top, indexes)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return not shapes.at_end()


def make_region(l2n, layout, top, name, pairs, optional=False):
    indexes = [layout.find_layer(*pair) for pair in sorted(pairs)]
    indexes = [index for index in indexes if index is not None]
    if optional:
        indexes = indexes or [layout.layer(*pair) for pair in sorted(pairs)]
    elif not indexes or not polygon_shapes(layout, top, indexes):
        fail(f"layer {name} ({' '.join(f'{a}/{b}' for a, b in sorted(pairs))}) is empty")
    if len(indexes) == 1:
        return l2n.make_polygon_layer(indexes[0], name)
    region = None
    for index in indexes:
        part = l2n.make_polygon_layer(index, f"{name}.{layout.get_info(index)}")
        region = part if region is None else region + part
    l2n.register(region, name)
    return region


def hierarchy(layout, top):
    # For every cell under the top cell, the placed cells that hold it and its count of placements
    owners = defaultdict(set)
    for index in top.each_child_cell():
        child = layout.cell(index)
        owners[child.name].add(child.name)
        for inner in child.called_cells():
            owners[layout.cell(inner).name].add(child.name)
    counts = defaultdict(int)
    counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return owners, {layout.cell(index).name: count for index, count in counts.items()}


class Group:
    def __init__(self, properties, point):
        self.properties = properties
        self.point = point


class Naming:
    def __init__(self, l2n, sizes, placements):
        self.l2n = l2n
        self.sizes = sizes
        self.placements = placements
        self.gate_nets = {}

    def instance(self, subcircuit):
        master = subcircuit.circuit_ref().name
        if master not in self.sizes:
            return f"{master}@{subcircuit.trans.disp}"
        width, height = self.sizes[master]
        box = subcircuit.trans * db.DBox(0, 0, width, height)
        if self.placements is None:
            return f"{master}@({box.left:.3f},{box.bottom:.3f})"
        key = (master, round(box.left * 1000), round(box.bottom * 1000))
        if key not in self.placements.component:
            fail(f"no DEF component {master} at ({box.left:.3f}, {box.bottom:.3f})")
        return self.placements.component[key]

    def has_gate(self, circuit, net, gate):
        key = (circuit.name, net.cluster_id)
        if key not in self.gate_nets:
            self.gate_nets[key] = not self.l2n.shapes_of_net(net, gate, True).is_empty()
        return self.gate_nets[key]

    def pins(self, net, gate):
        gates = []
        others = []
        for reference in net.each_subcircuit_pin():
            subcircuit = reference.subcircuit()
            circuit = subcircuit.circuit_ref()
            inner = circuit.net_for_pin(reference.pin().id())
            if inner is None:
                continue
            pin = (self.instance(subcircuit), inner.name or inner.expanded_name())
            (gates if self.has_gate(circuit, inner, gate) else others).append(pin)
        return gates, others

    def net_name(self, net, pins):
        if self.placements is not None:
            names = sorted({self.placements.net[pin] for pin in pins if pin in self.placements.net})
            if names:
                return "+".join(names)
        return net.name or net.expanded_name()


# STAGES
def evaluate(l2n, gate, metal, cut, diffusion, tap, layer, cut_layer):
    side = layer.thickness
    metal_limit = limit_expression(layer.rules[(MODEL, SIDE_RULE)], "d")
    text = ["var g = area", "var d = area(diffusion) + area(tap)", f"var s = perimeter(metal) * {side!r}",
            "put('gate', g)", "put('diffusion', d)", "put('side', s)",
            "put('net', net.qname)", "put('cluster', net.cluster_id)"]
    over = f"s > {SLACK} * {metal_limit} * g"
    secondary = {"metal": metal, "diffusion": diffusion, "tap": tap}
    if cut is not None:
        cut_limit = limit_expression(cut_layer.rules[(MODEL, CUT_RULE)], "d")
        text += ["var c = area(cut)", "put('cut', c)"]
        over += f" || c > {SLACK} * {cut_limit} * g"
        secondary["cut"] = cut
    text.append(f"skip(!({over}))")
    found = l2n.evaluate_nets(gate, secondary, "; ".join(text))
    groups = {}
    dbu = l2n.internal_layout().dbu
    for polygon in found.each():
        properties = polygon.properties()
        key = (properties["net"], properties["cluster"])
        if key not in groups:
            groups[key] = Group(properties, polygon.bbox().center().to_dtype(dbu))
    return groups


def findings(groups, layer, cut_layer):
    for key, group in groups.items():
        values = group.properties
        gate = values["gate"]
        diffusion = values["diffusion"]
        ratio = values["side"] / gate
        allowed = limit(layer.rules[(MODEL, SIDE_RULE)], diffusion)
        if ratio > allowed:
            yield key, group, layer.name, ratio, allowed
        if cut_layer is not None:
            ratio = values["cut"] / gate
            allowed = limit(cut_layer.rules[(MODEL, CUT_RULE)], diffusion)
            if ratio > allowed:
                yield key, group, cut_layer.name, ratio, allowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", default="met5", choices=STACK[0::2])
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    partial = args.report + ".part"
    try:
        result = check(args, start)
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(partial, "w") as handle:
            handle.write("\n".join(result["lines"]) + "\n")
        os.replace(partial, args.report)
    except Exception as error:
        if os.path.exists(partial):
            os.remove(partial)
        reason = error if isinstance(error, Failure) else f"{type(error).__name__}: {error}"
        print(f"gds_antenna: FAIL {reason}")
        return 1
    print(f"gds_antenna: {result['summary']}, {time.time() - start:.0f} s, {args.report}")
    return 0 if result["passed"] else 1


def check(args, start):
    # RULES
    layers = {}
    sizes = {}
    for path in args.lef:
        read_lef(path, layers, sizes)
    stack = STACK[:STACK.index(args.top_layer) + 1]
    for name in stack:
        if name not in layers:
            fail(f"no LAYER {name} in the LEF files")
        layer = layers[name]
        wanted = SIDE_RULE if layer.kind == "ROUTING" else CUT_RULE
        if layer.kind not in ("ROUTING", "CUT"):
            fail(f"layer {name} is of TYPE {layer.kind}")
        if (MODEL, wanted) not in layer.rules:
            fail(f"layer {name} has no {wanted} for {MODEL}")
        if layer.kind == "ROUTING" and not layer.thickness:
            fail(f"layer {name} has no THICKNESS")
        others = sorted(f"{model} {rule}" for model, rule in layer.rules if (model, rule) != (MODEL, wanted))
        if others:
            fail(f"layer {name} has rules this check does not apply: {', '.join(others)}")
    drawn, labels = read_map(args.map)
    for name in stack:
        if name not in drawn:
            fail(f"layer map has no drawn layer for {name}")
    placements = read_def(args.def_file) if args.def_file else None

    # LAYOUT
    readable(args.gds, "GDS")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    l2n.threads = args.threads
    regions = {name: make_region(l2n, layout, top, name, [pair], optional=name == "tap")
               for name, pair in FRONT_END.items()}
    for name in stack:
        regions[name] = make_region(l2n, layout, top, name, drawn[name])
    texts = {}
    for name in stack:
        indexes = [layout.find_layer(*pair) for pair in sorted(labels.get(name, ()))]
        texts[name] = [l2n.make_text_layer(index, f"{name}.label{count}")
                       for count, index in enumerate(index for index in indexes if index is not None)]
    gate = regions["poly"] & regions["diff"]
    diffusion = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(diffusion, "diffusion")
    if gate.is_empty() or diffusion.is_empty():
        fail("no gate or no source and drain diffusion in the layout")
    owners, counts = hierarchy(layout, top)
    naming = Naming(l2n, sizes, placements)

    # CONNECTIVITY BY STAGE
    # A well or substrate tap discharges what it is joined to, as a junction does. Taps only ever
    # join the supplies, and they are kept apart from the diffusion they butt.
    for region in (gate, regions["poly"], diffusion, regions["tap"], regions["licon"]):
        l2n.connect(region)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(diffusion, regions["licon"])
    l2n.connect(regions["tap"], regions["licon"])
    below = regions["licon"]
    violations = []
    own = []
    timing = []
    routing = [name for name in stack if layers[name].kind == "ROUTING"]
    for name in routing:
        stage_start = time.time()
        metal = regions[name]
        l2n.connect(metal)
        l2n.connect(below, metal)
        for text in texts[name]:
            l2n.connect(metal, text)
        index = stack.index(name)
        cut_name = stack[index + 1] if index + 1 < len(stack) else None
        cut = regions[cut_name] if cut_name else None
        if cut is not None:
            l2n.connect(cut)
            l2n.connect(metal, cut)
        if l2n.is_extracted():
            l2n.reset_extracted()
        l2n.extract_netlist()
        l2n.check_extraction_errors()
        netlist = l2n.netlist()
        top_circuit = netlist.circuit_by_name(args.top)
        if top_circuit is None:
            fail(f"no circuit {args.top} after extraction at {name}")
        groups = evaluate(l2n, gate, metal, cut, diffusion, regions["tap"], layers[name],
                          layers[cut_name] if cut_name else None)
        connected = [gate, regions["poly"], diffusion, regions["tap"], regions["licon"]] + \
            [regions[layer] for layer in stack[:index + (2 if cut_name else 1)]]
        for (qualified, cluster), group, layer, ratio, allowed in findings(
                groups, layers[name], layers[cut_name] if cut_name else None):
            circuit = netlist.circuit_by_name(qualified.split(":", 1)[0])
            net = circuit.net_by_cluster_id(cluster) if circuit else None
            if net is None:
                fail(f"net {qualified} not found after extraction at {name}")
            record = {"layer": layer, "ratio": ratio, "limit": allowed, "group": group}
            if circuit.name != top_circuit.name:
                record["owner"] = " ".join(sorted(owners.get(circuit.name, {circuit.name})))
                record["name"] = f"{circuit.name}:{net.expanded_name()}"
                record["placed"] = counts.get(circuit.name, 0)
                own.append(record)
                continue
            subcircuits = {reference.subcircuit().id() for reference in net.each_subcircuit_pin()}
            outside = any(not l2n.shapes_of_net(net, region, False).is_empty() for region in connected)
            if len(subcircuits) == 1 and not outside:
                subcircuit = next(net.each_subcircuit_pin()).subcircuit()
                record["owner"] = subcircuit.circuit_ref().name
                record["name"] = f"{naming.instance(subcircuit)}:{net.expanded_name()}"
                record["placed"] = 1
                own.append(record)
                continue
            gates, others = naming.pins(net, gate)
            record["pins"] = gates
            record["name"] = naming.net_name(net, gates + others)
            violations.append(record)
        timing.append(f"{name} {time.time() - stage_start:.0f} s")
        if cut is not None:
            below = cut

    # REPORT
    drawn_layers = ", ".join(f"{name} {' '.join(f'{a}/{b}' for a, b in sorted(drawn[name]))}" for name in stack)
    lines = [f"Antenna ratios on {args.gds} (top cell {args.top}), measured per connected group "
             f"at each stage from li1 to {args.top_layer}",
             f"Rules: {SIDE_RULE} on side area and {CUT_RULE} on cut area, {MODEL}, from the LEF files, "
             "with each limit taken at the diffusion joined at that stage and the last PWL segment "
             "extended beyond its last point",
             "Gate area is poly AND diff, and the diffusion joined is diff NOT poly together with tap",
             f"Layers: diff 65/20, tap 65/44, poly 66/20, licon 66/44, {drawn_layers}",
             f"Stages: {', '.join(timing)}, total {time.time() - start:.0f} s"]
    violations.sort(key=lambda record: -record["ratio"] / record["limit"])
    if violations:
        lines.append("")
    for record in violations:
        pins = [f"{instance}/{pin}" for instance, pin in record["pins"]]
        if len(pins) > PINS_SHOWN:
            pins = pins[:PINS_SHOWN] + [f"{len(pins) - PINS_SHOWN} more"]
        lines.append(describe(", ".join(pins) or "top-cell gate", f"net {record['name']}", record))
    lines += ["", f"Groups wholly inside one cell instance, the cell's own: {len(own)}. "
                  "They are listed apart and do not fail the check."]
    for record in sorted(own, key=lambda record: -record["ratio"] / record["limit"]):
        lines.append(describe(record["name"], f"own group of {record['owner']}, {record['placed']} placed",
                              record))
    nets = sorted({record["name"] for record in violations})
    worst = max((record["ratio"] / record["limit"] for record in violations), default=0.0)
    summary = f"{len(nets)} nets over, worst ratio over limit {worst:.3f}"
    passed = not violations
    lines += ["", f"{'PASS' if passed else 'FAIL'} {summary}"]
    return {"lines": lines, "summary": f"{'PASS' if passed else 'FAIL'} {summary}", "passed": passed}


def figure(value):
    return f"{value:.0f}" if abs(value) >= 100 else f"{value:.3g}"


def describe(label, net, record):
    values = record["group"].properties
    point = record["group"].point
    text = (f"{label} ({net}): {figure(record['ratio'])} on {record['layer']}, "
            f"against {figure(record['limit'])}, "
            f"gate {values['gate']:.4f} um2, diffusion {values['diffusion']:.4f} um2, ")
    if record["layer"].startswith(("mcon", "via")):
        text += f"cut {values['cut']:.4f} um2, "
    else:
        text += f"side {values['side']:.2f} um2, "
    return text + f"at ({point.x:.2f}, {point.y:.2f})"


sys.exit(main())
