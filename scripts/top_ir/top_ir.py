import math
import os
import re
import sys
import time
from pathlib import Path

import numpy as np
from openroad import Design, Tech


def finish(status):
    # OpenROAD's Python ends with status 1 on any SystemExit, 0 included, so the status
    # is given straight to the process.
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"top ir: FAIL, {message}")
    finish(1)


def plain(name):
    return name.replace("\\", "")


def rectangles_overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def contains(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def read_resistances(files):
    """Ohm per square of each metal at its minimum width and ohm per cut of each via layer."""
    per_micron = {}
    per_cut = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+(.*)$")
    for file in files:
        path = Path(file)
        if not path.is_file():
            fail(f"no resistance file {file}")
        for line in path.read_text().splitlines():
            match = pattern.match(line)
            if not match:
                continue
            words = match.group(1).split()
            options = dict(zip(words[0::2], words[1::2]))
            if "-resistance" not in options:
                continue
            value = float(options["-resistance"]) * 1000.0
            if "-layer" in options:
                per_micron[options["-layer"]] = (value, file)
            elif "-via" in options:
                per_cut[options["-via"]] = (value, file)
    return per_micron, per_cut


def lef_supply_rects(path, dbu):
    """Supply pin rectangles of each macro in a LEF file, by pin name."""
    macros = {}
    macro = pin = layer = use = None
    rects = []
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            macros[macro] = {}
        elif words[:1] == ["PIN"] and macro:
            pin, use, rects = words[1], None, []
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"]:
            corners = [round(float(word) * dbu) for word in words[-4:]]
            rects.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                          max(corners[0], corners[2]), max(corners[1], corners[3])))
        elif pin and words[:2] == ["END", pin]:
            if use in ("POWER", "GROUND"):
                macros[macro][pin] = sorted(rects)
            pin = None
    return macros


class ShapeIndex:
    """Rectangles of one net, found by layer and point through a coarse bucket grid."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.rects = []
        self.layers = []
        self.owners = []
        self.buckets = {}

    def add(self, layer, rect, owner):
        index = len(self.rects)
        self.rects.append(rect)
        self.layers.append(layer)
        self.owners.append(owner)
        for i in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for j in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                self.buckets.setdefault((layer, i, j), []).append(index)
        return index

    def at(self, layer, x, y):
        for index in self.buckets.get((layer, x // self.bucket, y // self.bucket), ()):
            if contains(self.rects[index], x, y):
                return index
        return None

    def overlapping(self, layer, rect):
        found = set()
        for i in range(rect[0] // self.bucket, rect[2] // self.bucket + 1):
            for j in range(rect[1] // self.bucket, rect[3] // self.bucket + 1):
                for index in self.buckets.get((layer, i, j), ()):
                    if rectangles_overlap(self.rects[index], rect):
                        found.add(index)
        return sorted(found)


class Network:
    """Nodes on the shapes of one net, with the conductances between them."""

    def __init__(self, shapes):
        self.shapes = shapes
        self.keys = {}
        self.x = []
        self.y = []
        self.layer = []
        self.shape = []
        self.positions = {}
        self.first = []
        self.second = []
        self.conductance = []
        self.merged = []

    def new_node(self, key, x, y, layer, shape):
        node = len(self.x)
        self.keys[key] = node
        self.x.append(x)
        self.y.append(y)
        self.layer.append(layer)
        self.shape.append(shape)
        return node

    def on_shape(self, index, x, y):
        rect = self.shapes.rects[index]
        horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
        if horizontal:
            position = min(max(x, rect[0]), rect[2])
            x, y = position, (rect[1] + rect[3]) // 2
        else:
            position = min(max(y, rect[1]), rect[3])
            x, y = (rect[0] + rect[2]) // 2, position
        key = ("shape", index, position)
        if key in self.keys:
            return self.keys[key]
        self.positions.setdefault(index, set()).add(position)
        return self.new_node(key, x, y, self.shapes.layers[index], index)

    def at(self, layer, x, y):
        index = self.shapes.at(layer, x, y)
        if index is not None:
            return self.on_shape(index, x, y)
        key = ("point", layer, x, y)
        if key in self.keys:
            return self.keys[key]
        return self.new_node(key, x, y, layer, -1)

    def connect(self, first, second, conductance):
        self.first.append(first)
        self.second.append(second)
        self.conductance.append(conductance)


def solve(count, first, second, conductance, load, source, tolerance, iterations):
    """Drop at each node for the given loads, with the source nodes held at zero drop."""
    free = ~source
    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    diagonal[source] = 1.0

    def multiply(vector):
        flow = conductance * (vector[first] - vector[second])
        result = np.bincount(first, flow, count) - np.bincount(second, flow, count)
        result[source] = 0.0
        return result

    right = np.where(free, load, 0.0)
    drop = right / diagonal
    residual = right - multiply(drop)
    direction = residual / diagonal
    product = residual @ direction
    scale = np.linalg.norm(right)
    for step in range(iterations):
        if np.linalg.norm(residual) <= tolerance * scale:
            return drop, step
        applied = multiply(direction)
        alpha = product / (direction @ applied)
        drop += alpha * direction
        residual -= alpha * applied
        preconditioned = residual / diagonal
        next_product = residual @ preconditioned
        direction = preconditioned + (next_product / product) * direction
        product = next_product
    return None, iterations


started = time.time()
database = os.environ.get("DATABASE", "")
report_path = Path(os.environ["REPORT"])
supply = float(os.environ.get("SUPPLY_VOLTS", "0.70"))
limit = float(os.environ.get("IR_LIMIT", "2"))
load_points = os.environ.get("LOAD_POINTS", "crossings")
if load_points not in ("crossings", "centres"):
    fail(f"LOAD_POINTS is {load_points}, not crossings or centres")

# DATABASE
if not Path(database).is_file():
    fail(f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
# The Tcl interpreter hands back an error as its result, so the damage script runs
# under catch.
if os.environ.get("DAMAGE"):
    if design.evalTclString(f"catch {{source {os.environ['DAMAGE']}}} message") != "0":
        fail(f"{os.environ['DAMAGE']} stopped: {design.evalTclString('set message')}")
dbu = block.getDbUnitsPerMicron()

# PARTITION VIEWS
# The partitions' supply pins in the top's database must be those of each partition's
# own routed view, so that the loads fall where the signed-off partition draws them.
for lef in os.environ.get("PARTITION_LEFS", "").split():
    if not Path(lef).is_file():
        fail(f"no partition view {lef}")
    for macro, pins in lef_supply_rects(lef, dbu).items():
        master = tech.getDB().findMaster(macro)
        if master is None:
            fail(f"the top holds no {macro}, which {lef} describes")
        if not pins:
            fail(f"{lef} gives {macro} no supply pin")
        for pin, rects in pins.items():
            mterm = master.findMTerm(pin)
            placed = sorted(
                (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for mpin in (mterm.getMPins() if mterm else []) for shape in mpin.getGeometry()
            )
            if placed != rects:
                fail(f"the top's {macro} differs from {lef} in the shapes of {pin}")

# RESISTANCE
# The platform's setRC.tcl gives ohm per micron of a minimum width wire, and the top's
# flow adds M8 and M9, for which the platform has none. The sheet resistance is that
# figure times the minimum width, as the power grid analysis takes it.
per_micron, per_cut = read_resistances(os.environ["RC_FILES"].split())
sheet = {}
cut = {}
for layer in block.getTech().getLayers():
    name = layer.getName()
    if layer.getType() == "ROUTING" and name in per_micron:
        sheet[name] = per_micron[name][0] * layer.getWidth() / dbu
    elif layer.getType() == "CUT" and name in per_cut:
        cut[name] = per_cut[name][0]
routing_level = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
layer_above = {level: name for name, level in routing_level.items() if level > 0}

# LOADS
# Each block draws its power figure, and the top's own cells draw the top's total less
# the blocks, shared by cell area.
block_power = {}
for item in os.environ.get("BLOCK_POWER", "").split():
    master, _, power = item.partition("=")
    if not re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", power):
        fail(f"no power figure for {master} in BLOCK_POWER")
    block_power[master] = float(power) * 1e-3
if not re.fullmatch(r"[0-9.]+", os.environ.get("TOP_POWER_MW", "")):
    fail("no power figure for the top in TOP_POWER_MW")
top_total = float(os.environ["TOP_POWER_MW"]) * 1e-3

blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
missing = sorted({inst.getMaster().getName() for inst in blocks} - set(block_power))
if missing:
    fail(f"no power figure for {', '.join(missing)}")
blocks_total = sum(block_power[inst.getMaster().getName()] for inst in blocks)
top_cells_power = top_total - blocks_total
if top_cells_power < 0.0:
    fail(f"the top's total of {1e3 * top_total:.1f} mW is less than its blocks' {1e3 * blocks_total:.1f} mW")

cell_masters = {}
top_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if name not in cell_masters:
        kind = master.getType()
        cell_masters[name] = (
            not master.isBlock() and kind.startswith("CORE")
            and kind not in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
            and not name.startswith("DECAP")
        )
    if cell_masters[name]:
        box = inst.getBBox()
        top_cells.append((inst.getName(), (box.xMin() + box.xMax()) // 2, box.yMin(), box.yMax(),
                          (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())))
cell_area = sum(cell[4] for cell in top_cells)
if not top_cells or cell_area <= 0:
    fail("the top has no logic cells")

block_boxes = {}
for inst in blocks:
    box = inst.getBBox()
    block_boxes[plain(inst.getName())] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def nearest_block(x, y):
    def distance(item):
        rect = item[1]
        return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
    return min(block_boxes.items(), key=distance)[0]


def pin_rects(inst, net):
    """Supply pin shapes of a block instance on the net, placed in the top."""
    master = inst.getMaster()
    width = master.getWidth()
    height = master.getHeight()
    box = inst.getBBox()
    origin_x, origin_y = box.xMin(), box.yMin()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        fail(f"{plain(inst.getName())} is placed {orient}, which the check does not turn")
    rects = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getName() != net:
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer().getType() != "ROUTING":
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                if orient in ("MY", "R180"):
                    x0, x1 = width - x1, width - x0
                if orient in ("MX", "R180"):
                    y0, y1 = height - y1, height - y0
                rects.append((shape.getTechLayer().getName(), (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)))
    return rects


# NETWORK AND SOLUTION PER RAIL
lines = []
details = []
failed = False
piece = 2 * dbu
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        fail(f"no net {net_name}")

    # Shapes
    shapes = ShapeIndex(10 * dbu)
    vias = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.append(box)
            else:
                shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "")
    top_shape_count = len(shapes.rects)
    if top_shape_count == 0:
        fail(f"{net_name} has no special wires")
    block_pins = {}
    for inst in blocks:
        name = plain(inst.getName())
        block_pins[name] = [shapes.add(layer, rect, name) for layer, rect in pin_rects(inst, net_name)]
        if not block_pins[name]:
            fail(f"{name} has no {net_name} pin shape")
    used_layers = set(shapes.layers)
    unknown = sorted(layer for layer in used_layers if layer not in sheet)
    if unknown:
        fail(f"no sheet resistance for {', '.join(unknown)}")
    network = Network(shapes)

    # Vias
    # A long via array (the M1 to M2 vias along the rails) is cut into pieces of at most
    # 2 um, so that it joins its two rails along their whole length.
    via_count = 0
    for box in vias:
        via = box.getTechVia() or box.getBlockVia()
        cuts = {}
        for via_box in via.getBoxes():
            layer = via_box.getTechLayer()
            if layer.getType() == "CUT":
                cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
        if len(cuts) != 1:
            fail(f"via {via.getName()} of {net_name} has cuts on {len(cuts)} layers")
        cut_layer, cut_count = next(iter(cuts.items()))
        if cut_layer not in cut:
            fail(f"no resistance for a cut of {cut_layer}")
        bottom = via.getBottomLayer().getName()
        top = via.getTopLayer().getName()
        origin_x, origin_y = box.getViaXY()
        length_x = box.xMax() - box.xMin()
        length_y = box.yMax() - box.yMin()
        pieces = max(1, math.ceil(max(length_x, length_y) / piece))
        conductance = cut_count / pieces / cut[cut_layer]
        for k in range(pieces):
            x, y = origin_x, origin_y
            if pieces > 1 and length_x >= length_y:
                x = box.xMin() + (2 * k + 1) * length_x // (2 * pieces)
            elif pieces > 1:
                y = box.yMin() + (2 * k + 1) * length_y // (2 * pieces)
            network.connect(network.at(bottom, x, y), network.at(top, x, y), conductance)
            via_count += 1

    # Overlapping shapes of a layer
    for index, rect in enumerate(shapes.rects):
        for other in shapes.overlapping(shapes.layers[index], rect):
            if other <= index:
                continue
            other_rect = shapes.rects[other]
            x = (max(rect[0], other_rect[0]) + min(rect[2], other_rect[2])) // 2
            y = (max(rect[1], other_rect[1]) + min(rect[3], other_rect[3])) // 2
            network.merged.append((network.on_shape(index, x, y), network.on_shape(other, x, y)))

    # Block loads
    # A partition's current enters its M6 straps where the top's M7 straps cross them,
    # and a bank's or the PHY's where the top's straps meet its pins. The centres model
    # is the sign-off analysis's own: one node at the centre of each pin shape, and the
    # nodes of one instance tied together.
    load = {}
    load_owner = {}
    load_place = {}
    for inst in blocks:
        name = plain(inst.getName())
        points = []
        for index in block_pins[name]:
            rect = shapes.rects[index]
            if load_points == "centres":
                points.append((index, (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
                continue
            above = layer_above.get(routing_level[shapes.layers[index]] + 1)
            for strap in shapes.overlapping(above, rect):
                if shapes.owners[strap]:
                    continue
                strap_rect = shapes.rects[strap]
                points.append((index, (max(rect[0], strap_rect[0]) + min(rect[2], strap_rect[2])) // 2,
                               (max(rect[1], strap_rect[1]) + min(rect[3], strap_rect[3])) // 2))
        if not points:
            fail(f"no top strap meets the {net_name} pins of {name}")
        current = block_power[inst.getMaster().getName()] / supply / len(points)
        tied = None
        for index, x, y in points:
            node = network.on_shape(index, x, y)
            if load_points == "centres" and tied is not None:
                network.merged.append((tied, node))
            tied = node
            load[node] = load.get(node, 0.0) + current
            load_owner[node] = name
            load_place[node] = name

    # Top cell loads
    # Each cell draws from the M1 rail of the net along one of its row edges.
    unfed = []
    for name, x, bottom_edge, top_edge, area in top_cells:
        index = shapes.at("M1", x, bottom_edge)
        if index is None:
            index = shapes.at("M1", x, top_edge)
        if index is None:
            unfed.append(plain(name))
            continue
        node = network.on_shape(index, x, bottom_edge)
        load[node] = load.get(node, 0.0) + top_cells_power / supply * area / cell_area
        load_owner.setdefault(node, "top cells")
        load_place.setdefault(node, f"{plain(name)} (top cell)")
    if unfed:
        fail(f"{len(unfed)} top cells meet no {net_name} rail on M1, {unfed[0]} first")

    # Wires
    for index, positions in network.positions.items():
        rect = shapes.rects[index]
        layer = shapes.layers[index]
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        ordered = sorted(positions)
        for position, next_position in zip(ordered, ordered[1:]):
            network.connect(network.keys[("shape", index, position)], network.keys[("shape", index, next_position)],
                            width / (sheet[layer] * (next_position - position)))

    # Merged nodes and connected parts
    count = len(network.x)
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in network.merged:
        parent[root(first)] = root(second)
    merged_root = np.array([root(node) for node in range(count)])
    first = merged_root[np.array(network.first)]
    second = merged_root[np.array(network.second)]
    conductance = np.array(network.conductance)
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    for a, b in zip(first.tolist(), second.tolist()):
        parent[root(a)] = root(b)
    part = np.array([root(node) for node in range(count)])

    node_x = np.array(network.x)
    node_y = np.array(network.y)
    node_layer = np.array(network.layer)
    currents = np.zeros(count)
    for node, current in load.items():
        currents[merged_root[node]] += current
    owners = {}
    places = {}
    for node, owner in load_owner.items():
        owners.setdefault(int(merged_root[node]), owner)
        places.setdefault(int(merged_root[node]), load_place[node])

    # Sources
    # Every node on the top's own M9 pin shapes is held at the supply.
    source = np.zeros(count, dtype=bool)
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                source |= ((node_layer == box.getTechLayer().getName()) & (node_x >= box.xMin()) & (node_x <= box.xMax())
                           & (node_y >= box.yMin()) & (node_y <= box.yMax()))
    source &= merged_root == np.arange(count)
    if not source.any():
        fail(f"no {net_name} node lies on a {net_name} pin shape of the top")
    fed_parts = set(part[source].tolist())
    fed = np.isin(part, list(fed_parts))
    cut_off = (~fed) & (currents > 0.0)
    if cut_off.any():
        stranded = sorted({owners.get(int(node), "top cells") for node in np.nonzero(cut_off)[0]})
        fail(f"{net_name} load of {1e3 * currents[cut_off].sum():.3f} mA has no path to a pin, at {', '.join(stranded)}")

    # Solution
    active = fed & (merged_root == np.arange(count))
    renumber = -np.ones(count, dtype=np.int64)
    renumber[active] = np.arange(active.sum())
    keep = active[first] & active[second]
    drop, steps = solve(int(active.sum()), renumber[first[keep]], renumber[second[keep]], conductance[keep],
                        currents[active], source[active], 1e-10, 200000)
    if drop is None:
        fail(f"the {net_name} solution did not converge in {steps} steps")
    flow = conductance[keep] * (drop[renumber[first[keep]]] - drop[renumber[second[keep]]])
    into_sources = (np.bincount(renumber[first[keep]], flow, int(active.sum()))
                    - np.bincount(renumber[second[keep]], flow, int(active.sum())))[source[active]].sum()
    total_current = currents.sum()
    if abs(-into_sources - total_current) > 1e-6 * total_current:
        fail(f"the {net_name} pins supply {-1e3 * into_sources:.3f} mA of {1e3 * total_current:.3f} mA")

    # Worst node
    active_nodes = np.nonzero(active)[0]
    worst = int(np.argmax(drop))
    worst_node = active_nodes[worst]
    worst_x = node_x[worst_node] / dbu
    worst_y = node_y[worst_node] / dbu
    percent = 100.0 * drop[worst] / supply
    verdict = "FAIL" if percent > limit else "PASS"
    failed = failed or verdict == "FAIL"
    lines.append(f"top ir: {net_name} {percent:.3f}% ({1e3 * drop[worst]:.1f} mV) worst at ({worst_x:.2f}, {worst_y:.2f}) "
                 f"near {places.get(int(worst_node)) or nearest_block(node_x[worst_node], node_y[worst_node])} {verdict}")

    # Drop at each load
    details.append(f"{net_name}: {len(active_nodes)} nodes, {int(keep.sum())} resistors, {via_count} via pieces, "
                   f"{int(source[active].sum())} source nodes, {1e3 * total_current:.2f} mA, solved in {steps} steps")
    drop_at = dict(zip(active_nodes.tolist(), drop.tolist()))
    by_owner = {}
    for node, owner in owners.items():
        if node in drop_at:
            by_owner.setdefault(owner, []).append((drop_at[node], currents[node]))
    for owner in sorted(by_owner):
        values = by_owner[owner]
        drops = [value[0] for value in values]
        drawn = sum(value[1] for value in values)
        details.append(f"  {owner:<34} {1e3 * drawn:8.2f} mA at {len(values):5d} points, drop worst "
                       f"{100.0 * max(drops) / supply:.3f}% ({1e3 * max(drops):.2f} mV), "
                       f"mean {100.0 * sum(drops) / len(drops) / supply:.3f}%")

# REPORT
settings = [
    f"database {database}" + (f", damaged by {os.environ['DAMAGE']}" if os.environ.get("DAMAGE") else ""),
    f"supply {supply:.2f} V, limit {limit:g}% per rail, loads at the {load_points}",
    f"top total {1e3 * top_total:.1f} mW, blocks {1e3 * blocks_total:.2f} mW, top cells {1e3 * top_cells_power:.2f} mW "
    f"over {len(top_cells)} cells",
    "sheet resistance (ohm/sq): " + ", ".join(f"{name} {value:.4f}" for name, value in sorted(sheet.items())),
    "cut resistance (ohm): " + ", ".join(f"{name} {value:.2f}" for name, value in sorted(cut.items())),
    "from " + ", ".join(sorted({source for _, source in list(per_micron.values()) + list(per_cut.values())})),
]
report_path.parent.mkdir(parents=True, exist_ok=True)
report_path.write_text("\n".join(lines + [""] + settings + [""] + details) + f"\n\n{time.time() - started:.0f} s\n")
print("\n".join(lines))
finish(1 if failed else 0)
