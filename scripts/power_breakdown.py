import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# The partitions come first, the released top last
LEVELS = ["rhc_lane", "rhc_coarse", "kalausi_rhc"]

FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLAVOURS = ["R", "L", "SL"]

CLASSES = [
    ("sram", "SRAM macros, Liberty"),
    ("sram_configured", "SRAM macros, configured"),
    ("phy", "PHY, Liberty"),
    ("phy_configured", "PHY, configured"),
    ("partition", "Partitions, own runs"),
    ("clock_tree", "Clock tree buffers and inverters"),
    ("clock_gate", "Clock gates and muxes"),
    ("flop", "Flops and latches"),
    ("hold", "Hold buffers"),
    ("port", "Port buffers"),
    ("repair", "Other repair buffers"),
    ("arithmetic", "Arithmetic"),
    ("logic", "Other logic"),
    ("fill", "Fill and tap cells"),
]
SOURCES = [
    ("Configured macro power", ["sram_configured", "phy_configured"]),
    ("SRAM macros, Liberty", ["sram"]),
    ("PHY, Liberty", ["phy"]),
    ("Clock tree and clock gates", ["clock_tree", "clock_gate"]),
    ("Flops and latches", ["flop"]),
    ("Hold, port and repair buffers", ["hold", "port", "repair"]),
    ("Logic", ["arithmetic", "logic"]),
    ("Fill and tap cells", ["fill"]),
]
MACRO_CLASSES = {"sram", "sram_configured", "phy", "phy_configured", "partition"}
FLOW_CLASSES = {"clock_tree", "hold", "port", "repair"}

# NAME PATTERNS
# clkbuf_, clkload and delaybuf_ come from clock_tree_synthesis, *_clock_buffer from the
# partitions' bank clock drivers, and the clk_, phy_clk_ and reg_clk_ chains, pads and
# local leaves from the top's clock chains. The resizer names its hold buffers hold<n>,
# buffer_ports names input<n> and output<n>, and place<n> are the repair_design buffers
# that timing-driven global placement keeps.
CLOCK_TREE = re.compile(
    r"clkbuf_|clkload\d|delaybuf_|clk_local_\d+$|(phy_|reg_)?clk_\w+_(stage|pad)\d+$|.*_clock_buffer$")
HOLD = re.compile(r"hold\d+$")
PORT = re.compile(r"(input|output)\d+$")
REPAIR = re.compile(r"(place|wire|max_length|load_slew|max_cap|fanout|rebuffer|split|clone)\d*$|repeater_\d+$")
SCAN_LOCKUP = re.compile(r"scan_lockup_")
SYNTHESIZED = re.compile(r"_\d+_$")
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF|DLL|DHL)")
ARITHMETIC = re.compile(r"(XOR|XNOR|MAJ|FA|HA)")
FILL = re.compile(r"(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)$")

# Nets that the flow made, whose names say nothing about the RTL
FLOW_NET = re.compile(r"net\d+$|_\d+_$|clknet_|.*_net\d*$")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_CLOCK_PIN = re.compile(r"\w*clk$")

# BEFORE AND AFTER
COMPARED_FIGURES = [
    ("power_mw", "Total power (mW)"),
    ("clock_power_mw", "Clock power (mW)"),
    ("sequential_power_mw", "Sequential power (mW)"),
    ("combinational_power_mw", "Combinational power (mW)"),
    ("macro_power_mw", "Macro power (mW)"),
]
COUNTED_CLASSES = [
    ("Clock tree buffers and inverters (cells)", ["clock_tree"]),
    ("Clock gates and muxes (cells)", ["clock_gate"]),
    ("Hold buffers (cells)", ["hold"]),
    ("Port and other repair buffers (cells)", ["port", "repair"]),
]
COMPARED_KEYS = ["setup_slack_ns", "hold_slack_ns", "utilisation_pct"]

TOP_UNIT = "(top module)"
FLOW_UNIT = "flow-inserted"


class BreakdownError(Exception):
    pass


def read_report(path, keys=()):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures", {})
    for key in [key for key, _ in FIGURES] + ["placed_cells"] + list(keys):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path}: no figure {key}")
    for key in ("name", "top"):
        if not isinstance(report.get(key), str):
            raise BreakdownError(f"{path}: no {key}")
    return report


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BreakdownError(f"{path}:1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                raise BreakdownError(f"{path}:{number}: power is not a finite number")
            rows.append((fields[0], fields[1], values[3] * 1e3))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_macro_power(top):
    path = REPOSITORY / "signoff" / f"{top}.limits.toml"
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    with path.open("rb") as limits:
        try:
            macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path}: {error}")
    if not isinstance(macro_mw, dict):
        raise BreakdownError(f"{path}: no power.macro_mw")
    return macro_mw


def read_netlist(path):
    """Cells with the nets on their pins, the loads of every net, and the output ports."""
    if not path.is_file():
        raise BreakdownError(f"{path}: missing")
    text = path.read_text()
    outputs = set()
    for declaration in re.finditer(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip().lstrip("\\") for name in declaration.group(1).split(","))
    cells = {}
    loads = defaultdict(list)
    statement = re.compile(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^\s)]+)\s*\)")
    for text_statement in text.split(";"):
        match = statement.match(text_statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master, instance, body = match.groups()
        instance = instance.strip().lstrip("\\")
        pins = {}
        for pin, nets in connection.findall(body):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            if pin not in OUTPUT_PINS:
                for net in pins[pin]:
                    loads[net].append(instance)
        cells[instance] = (master, pins)
    if not cells:
        raise BreakdownError(f"{path}: no cells")
    return cells, loads, outputs


def clock_network(netlist):
    """Buffers and inverters that reach a clock pin through buffers, inverters and gates alone."""
    cells, _, _ = netlist
    drivers = {}
    queue = deque()
    for instance, (master, pins) in cells.items():
        is_standard = STANDARD_CELL.match(master)
        for pin, nets in pins.items():
            if is_standard and pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = instance
            elif pin == "CLK" or (not is_standard and MACRO_CLOCK_PIN.match(pin)):
                queue.extend(nets)
    found = set()
    gates = set()
    while queue:
        instance = drivers.get(queue.popleft())
        if instance is None or instance in found or instance in gates:
            continue
        master, pins = cells[instance]
        function = STANDARD_CELL.match(master).group(1)
        if function.startswith(("BUF", "INV", "CKINV")):
            found.add(instance)
            queue.extend(pins.get("A", []))
        elif function.startswith("ICG"):
            gates.add(instance)
            queue.extend(pins.get("CLK", []))
    return found


def classify(name, cell, partitions, clock_cells):
    match = STANDARD_CELL.match(cell)
    if not match:
        if cell.startswith("fake"):
            return "sram", None
        if cell in partitions:
            return "partition", None
        return "phy", None
    function, flavour = match.groups()
    if FILL.match(function):
        return "fill", flavour
    if CLOCK_TREE.match(name) or name in clock_cells:
        return "clock_tree", flavour
    if function.startswith("ICG") or "_clock_mux." in name:
        return "clock_gate", flavour
    if FLOP.match(function):
        return "flop", flavour
    if HOLD.match(name):
        return "hold", flavour
    if PORT.match(name):
        return "port", flavour
    if REPAIR.match(name):
        return "repair", flavour
    if ARITHMETIC.match(function):
        return "arithmetic", flavour
    return "logic", flavour


def named_unit(name):
    if "." in name:
        return name.split(".")[0]
    if "$_" in name:
        return TOP_UNIT
    return name


def logic_unit(instance, netlist):
    """Unit of a synthesized cell, from the first named wire or RTL cell downstream of it."""
    cells, loads, outputs = netlist
    if instance not in cells:
        raise BreakdownError(f"{instance}: not in the netlist")
    queue = deque()
    for pin, nets in cells[instance][1].items():
        if pin in OUTPUT_PINS:
            queue.extend(nets)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if not FLOW_NET.match(net):
            return named_unit(net) if "." in net else TOP_UNIT
        if net.split("[")[0] in outputs:
            return TOP_UNIT
        for load in loads.get(net, []):
            if ("." in load or "$_" in load) and not CLOCK_TREE.match(load):
                return named_unit(load)
            master, pins = cells[load]
            if STANDARD_CELL.match(master):
                for pin, nets in pins.items():
                    if pin in OUTPUT_PINS:
                        queue.extend(nets)
    return FLOW_UNIT


def analyse(build, name, reports, partitions):
    report = reports[name]
    figures = report["figures"]
    rows = read_instances(build / "signoff" / name / "power" / "instances.tsv")
    instance_sum = sum(power for _, _, power in rows)
    netlist_path = build / name.replace("-", "_") / "6_final.v"
    netlist = read_netlist(netlist_path)
    clock_cells = clock_network(netlist)

    # The netlist must be the one that sign-off read. The top's is written without fill cells.
    listed = {instance: cell for instance, cell, _ in rows}
    for instance, (master, _) in netlist[0].items():
        if listed.get(instance) != master:
            raise BreakdownError(f"{netlist_path}: {instance} ({master}) is not in instances.tsv as such")
    for instance, cell in listed.items():
        if instance not in netlist[0] and not FILL.match(cell):
            raise BreakdownError(f"{netlist_path}: no {instance} of instances.tsv")

    classes = {}
    units = defaultdict(lambda: {"cells": 0, "mw": 0.0, "logic_mw": 0.0})
    counts = Counter()
    clock_by_connection = []
    for instance, cell, power in rows:
        key, flavour = classify(instance, cell, partitions, clock_cells)
        entry = classes.setdefault(key, {"cells": 0, "mw": 0.0, "flavour": Counter()})
        entry["cells"] += 1
        entry["mw"] += power
        if flavour:
            entry["flavour"][flavour] += power
        counts[cell] += 1
        if key == "clock_tree" and not CLOCK_TREE.match(instance):
            clock_by_connection.append(instance)

        if key == "fill":
            continue
        if key in FLOW_CLASSES or SCAN_LOCKUP.match(instance):
            unit = FLOW_UNIT
        elif SYNTHESIZED.match(instance):
            unit = logic_unit(instance, netlist)
            units[unit]["logic_mw"] += power
        else:
            unit = named_unit(instance)
        units[unit]["cells"] += 1
        units[unit]["mw"] += power

    # Sign-off counts each partition at the top with the figure of its own run, and each
    # macro named in power.macro_mw with that power on top of its Liberty power.
    partition_mw = 0.0
    for cell, count in counts.items():
        if cell in partitions:
            partition_mw += count * reports[partitions[cell]]["figures"]["power_mw"]
    if partition_mw:
        classes["partition"]["mw"] += partition_mw
    configured = figures["power_mw"] - instance_sum - partition_mw
    expected = 0.0
    for cell, power in read_macro_power(report["top"]).items():
        if not counts[cell]:
            continue
        key = "sram_configured" if cell.startswith("fake") else "phy_configured"
        entry = classes.setdefault(key, {"cells": 0, "mw": 0.0, "flavour": Counter()})
        entry["cells"] += counts[cell]
        entry["mw"] += counts[cell] * power
        expected += counts[cell] * power
    if abs(configured - expected) > 0.005:
        raise BreakdownError(
            f"{name}: power_mw {figures['power_mw']:.3f} less the instances ({instance_sum:.3f}) "
            f"and the partitions ({partition_mw:.3f}) leaves {configured:.3f} mW, "
            f"but power.macro_mw gives {expected:.3f} mW")

    return {
        "figures": figures,
        "instance_sum": instance_sum,
        "partition_mw": partition_mw,
        "configured": configured,
        "classes": classes,
        "units": units,
        "counts": counts,
        "clock_by_connection": sorted(clock_by_connection),
    }


def table(title, headers, rows):
    widths = [max(len(row[column]) for row in [headers] + rows) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(cells)).rstrip()

    print(f".. table:: {title}")
    print()
    print(rule)
    print(line(headers))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def mw(value):
    return f"{value:.2f}"


def paragraph(text):
    print(textwrap.fill(text, width=90))
    print()


def slvt_share(counts):
    """SLVT cells in percent of all standard cells other than fill, decap and tap cells."""
    flavours = Counter()
    for cell, count in counts.items():
        match = STANDARD_CELL.match(cell)
        if match and not FILL.match(match.group(1)):
            flavours[match.group(2)] += count
        elif not match and "_ASAP7_75t_" in cell and not FILL.match(cell):
            raise BreakdownError(f"{cell}: standard cell of no threshold flavour")
    if not flavours:
        raise BreakdownError("no standard cells")
    return 100 * flavours["SL"] / sum(flavours.values())


def compared_row(label, values, digits):
    cells = [f"{value:,.{digits}f}" if value is not None else "-" for value in values]
    if None in values:
        return [label] + cells + ["-"]
    # Take the change between the printed figures, so that the columns agree
    change = round(values[1], digits) - round(values[0], digits)
    if round(change, digits) == 0:
        return [label] + cells + [f"{0:.{digits}f}"]
    return [label] + cells + [f"{change:+,.{digits}f}"]


def compare(builds, levels):
    # The top takes its partitions' power from their own runs, so it needs their reports too.
    needed = LEVELS if LEVELS[-1] in levels else levels
    results = []
    for build in builds:
        for name in needed:
            if not (build / "signoff" / name).is_dir():
                raise BreakdownError(f"{build}: no sign-off run of {name} (--levels can leave it out)")
        reports = {name: read_report(build / "signoff" / name / "report.json", COMPARED_KEYS) for name in needed}
        partitions = {reports[name]["top"]: name for name in LEVELS[:-1] if name in reports}
        results.append({name: analyse(build, name, reports, partitions) for name in levels})

    for name in levels:
        pair = [result[name] for result in results]

        def figure(key, scale=1):
            values = [result["figures"].get(key) for result in pair]
            return [value * scale if isinstance(value, (int, float)) else None for value in values]

        rows = [compared_row(label, figure(key), 2) for key, label in COMPARED_FIGURES]
        for key, label in CLASSES:
            if any(key in result["classes"] for result in pair):
                rows.append(compared_row(f"{label} (mW)",
                                         [result["classes"].get(key, {"mw": 0.0})["mw"] for result in pair], 2))
        rows.append(compared_row("Placed cells", figure("placed_cells"), 0))
        for label, keys in COUNTED_CLASSES:
            counts = [sum(result["classes"][key]["cells"] for key in keys if key in result["classes"])
                      for result in pair]
            rows.append(compared_row(label, counts, 0))

        # Latency and skew are left out where neither report gives them
        for key, label in [("clock_latency_ns", "Clock latency (ps)"), ("clock_skew_ns", "Clock skew (ps)")]:
            if figure(key) != [None, None]:
                rows.append(compared_row(label, figure(key, 1e3), 1))
        rows.append(compared_row("Worst setup slack (ps)", figure("setup_slack_ns", 1e3), 1))
        rows.append(compared_row("Worst hold slack (ps)", figure("hold_slack_ns", 1e3), 1))
        rows.append(compared_row("Utilization (%)", figure("utilisation_pct"), 2))
        try:
            rows.append(compared_row("SLVT share (%)", [slvt_share(result["counts"]) for result in pair], 2))
        except BreakdownError as error:
            raise BreakdownError(f"{name}: {error}")

        table(f"{name}, {Path(builds[0]).name} before and {Path(builds[1]).name} after", ["Figure", "before", "after", "change"], rows)
        paragraph("The SLVT share counts cells as the slvt-share check of make signoff does: every "
                  "standard cell except fill, decap and tap cells, with macros and partitions left out.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", type=Path)
    parser.add_argument("--before", type=Path)
    parser.add_argument("--after", type=Path)
    parser.add_argument("--levels")
    arguments = parser.parse_args()

    if arguments.before or arguments.after or arguments.levels:
        if not (arguments.before and arguments.after) or arguments.build:
            parser.error("--before and --after go together and take no build")
        levels = (arguments.levels or ",".join(LEVELS)).split(",")
        unknown = [name for name in levels if name not in LEVELS]
        if unknown:
            parser.error(f"no level {', '.join(unknown)}; the levels are {', '.join(LEVELS)}")
        compare([arguments.before, arguments.after], levels)
        return
    arguments.build = arguments.build or Path("build")

    reports = {name: read_report(arguments.build / "signoff" / name / "report.json") for name in LEVELS}
    partitions = {reports[name]["top"]: name for name in LEVELS[:-1]}
    results = {name: analyse(arguments.build, name, reports, partitions) for name in LEVELS}

    # SIGN-OFF FIGURES
    rows = [[label] + [mw(results[name]["figures"][key]) for name in LEVELS] for key, label in FIGURES]
    rows.append(["Sum of instances.tsv"] + [mw(results[name]["instance_sum"]) for name in LEVELS])
    rows.append(["Partitions, own runs"] + [mw(results[name]["partition_mw"]) for name in LEVELS])
    rows.append(["Configured macro power"] + [mw(results[name]["configured"]) for name in LEVELS])
    rows.append(["Placed cells"] + [f"{int(results[name]['figures']['placed_cells']):,}" for name in LEVELS])
    table("Sign-off power at TT on the workload run (mW)", ["Figure"] + LEVELS, rows)

    # CELL CLASSES
    for name in LEVELS:
        result = results[name]
        total = result["figures"]["power_mw"]
        rows = []
        for key, label in CLASSES:
            if key not in result["classes"]:
                continue
            entry = result["classes"][key]
            if key in MACRO_CLASSES:
                flavours = ["-"] * len(FLAVOURS)
            else:
                flavours = [mw(entry["flavour"][flavour]) for flavour in FLAVOURS]
            rows.append([label, f"{entry['cells']:,}", mw(entry["mw"]), f"{100 * entry['mw'] / total:.1f}"]
                        + flavours)
        class_sum = sum(entry["mw"] for entry in result["classes"].values())
        rows.append(["Total", "", mw(class_sum), f"{100 * class_sum / total:.1f}", "", "", ""])
        table(f"Power by cell class, {name} (mW)", ["Class", "Cells", "mW", "%", "RVT", "LVT", "SLVT"], rows)

        clock_mw = sum(result["classes"][key]["mw"] for key in ("clock_tree", "clock_gate") if key in result["classes"])
        paragraph(f"Clock tree and clock gates together draw {clock_mw:.2f} mW, against the sign-off "
                  f"clock figure of {result['figures']['clock_power_mw']:.2f} mW.")
        if result["clock_by_connection"]:
            paragraph(f"Counted as clock tree because they drive clock pins, though named as repair "
                      f"buffers: {', '.join(result['clock_by_connection'])}.")
    paragraph("Arithmetic is told by cell family (XOR, XNOR, MAJ, FA, HA), so comparators and parity "
              "built from those cells count there too. Hold buffers on scan links are not told apart "
              "from those on functional paths.")

    # UNITS
    for name in LEVELS:
        ranked = sorted(results[name]["units"].items(), key=lambda item: -item[1]["mw"])
        rest = ranked[12:]
        rows = [[unit, f"{entry['cells']:,}", mw(entry["mw"]), mw(entry["logic_mw"])] for unit, entry in ranked[:12]]
        if rest:
            rows.append([f"{len(rest)} other units",
                         f"{sum(entry['cells'] for _, entry in rest):,}",
                         mw(sum(entry["mw"] for _, entry in rest)),
                         mw(sum(entry["logic_mw"] for _, entry in rest))])
        rows.append(["Total",
                     f"{sum(entry['cells'] for _, entry in ranked):,}",
                     mw(sum(entry["mw"] for _, entry in ranked)),
                     mw(sum(entry["logic_mw"] for _, entry in ranked))])
        table(f"Instance power by unit, {name} (mW)", ["Unit", "Cells", "mW", "Synthesized logic"], rows)
    paragraph("Synthesized cells (such as ``_4093_``) keep no hierarchy in their names. Each is counted with the "
              "unit of the first named wire or RTL cell downstream of it in the routed netlist. Fill and "
              "tap cells are left out, and configured macro power is not in these tables.")

    # THE TOP FIGURE BY SOURCE
    top = LEVELS[-1]
    copies = {level: results[top]["counts"][reports[level]["top"]] for level in LEVELS[:-1]}
    copies[top] = 1
    top_mw = results[top]["figures"]["power_mw"]
    rows = []
    accounted = 0.0
    standard_mw = 0.0
    for label, keys in SOURCES:
        values = [copies[level] * sum(results[level]["classes"][key]["mw"]
                                      for key in keys if key in results[level]["classes"])
                  for level in LEVELS]
        accounted += sum(values)
        if not set(keys) & MACRO_CLASSES:
            standard_mw += sum(values)
        if keys == ["fill"] and not any(values):
            continue
        rows.append([label] + [mw(value) for value in values] + [mw(sum(values)), f"{100 * sum(values) / top_mw:.1f}"])
    if abs(accounted - top_mw) > 0.005:
        raise BreakdownError(f"{top}: the sources add up to {accounted:.3f} mW, not power_mw {top_mw:.3f}")
    level_mw = [copies[level] * results[level]["figures"]["power_mw"] for level in LEVELS[:-1]]
    rows.append(["Total"] + [mw(value) for value in level_mw] + [mw(top_mw - sum(level_mw)), mw(top_mw), "100.0"])
    headers = ["Source"] + [f"{copies[level]} x {level}" for level in LEVELS[:-1]] \
        + [f"{reports[top]['top']} own", "Top figure", "%"]
    table("The top figure by source (mW)", headers, rows)
    paragraph(f"Standard cells draw {standard_mw:.2f} mW of the top figure ({100 * standard_mw / top_mw:.1f}%).")

if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
