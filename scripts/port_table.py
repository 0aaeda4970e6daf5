#!/usr/bin/python3
import argparse
import collections
import os
import re
import sys

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "reg_clk"]


def fail(message):
    sys.exit(f"port_table: FAIL: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


# ABSTRACT
def lef_pins(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail(f"{path}: pin {name} has a rectangle without a layer: {line.strip()}")
                shapes.append((layer, *map(float, words[1:])))
        if not direction or not shapes:
            fail(f"{path}: pin {name} has no direction or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        fail(f"{path}: no pin")
    return width, height, pins


def side_and_position(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if abs(x0) < 1e-3:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < 1e-3:
        return "east", (y0 + y1) / 2
    if abs(y0) < 1e-3:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < 1e-3:
        return "north", (x0 + x1) / 2
    fail(f"pin shape {shape} is on no edge")


# CONSTRAINTS
DELAY = re.compile(r"^set_(input|output)_delay\s+([-\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(max|min).*"
                   r"\[get_ports\s+\{(\S+)\}\]\s*$")


def budgets(path):
    found = {}
    for line in read(path).splitlines():
        match = DELAY.match(line)
        if match and match.group(4) == "max":
            found[match.group(5)] = (match.group(3), match.group(1), float(match.group(2)))
    if not found:
        fail(f"{path}: no port delay")
    return found


# LIBERTY
def clock_latency(path):
    text = read(path)
    latency = {}
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            fail(f"{path}: no pin {clock}")
        block = text[start:text.find('pin("', start + 5)]
        for kind in ["min", "max"]:
            match = re.search(rf"timing_type : {kind}_clock_tree_path;.*?cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                              block, re.S)
            if not match:
                fail(f"{path}: no {kind}_clock_tree_path on {clock}")
            latency[(clock, kind)] = float(match.group(1))
    return latency


# MODEL CHECK
def model_table(path):
    values = {}
    for line in read(path).splitlines()[3:]:
        words = line.split()
        if len(words) >= 4 and words[1] in {"setup", "hold", "late", "early"}:
            flat = None if words[2] == "-" else float(words[2])
            model = None if words[3] == "-" else float(words[3])
            values[(words[0], words[1])] = (flat, model)
    if not values:
        fail(f"{path}: no row")
    return values


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


UNBUDGETED = {
    "clk": "clock",
    "reg_clk": "clock",
    "rst_n": "asynchronous reset",
    "reg_rst_n": "asynchronous reset",
    "scan_en": "0 in functional mode, 1 in shift",
}


def bus_label(bus, indexes):
    if not indexes:
        return bus
    if len(indexes) == 1:
        return f"{bus}[{indexes[0]}]"
    return f"{bus}[{max(indexes)}:{min(indexes)}]"


def spread(numbers, digits=1):
    numbers = [number for number in numbers if number is not None]
    if not numbers:
        return "-"
    low, high = min(numbers), max(numbers)
    return f"{low:.{digits}f}" if abs(high - low) < 10 ** -digits else f"{low:.{digits}f} to {high:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/l2pf")
    parser.add_argument("--run", required=True, help="run record in runs/ that made the build")
    parser.add_argument("--out", default="doc/integration_tables.rst")
    args = parser.parse_args()
    views = os.path.join(args.build, "views")

    width, height, pins = lef_pins(os.path.join(views, "l2pf.lef"))
    func = budgets(os.path.join(views, "l2pf_func.sdc"))
    shift = budgets(os.path.join(views, "l2pf_shift.sdc"))
    latency = {corner: clock_latency(os.path.join(views, f"l2pf_{corner}.lib")) for corner in CORNERS}
    checks = {corner: model_table(os.path.join(args.build, "reports", f"model_check_{corner}.txt"))
              for corner in ["SS", "FF"]}

    # Ports, buses folded into one row
    groups = collections.OrderedDict()
    for name in sorted(pins, key=lambda name: (bus_of(name)[0], bus_of(name)[1] or 0)):
        pin = pins[name]
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        bus, index = bus_of(name)
        clock = (func.get(name) or shift.get(name) or ("",))[0]
        groups.setdefault((bus, clock), []).append((index, name, pin))
    port_rows = []
    for (bus, _), members in groups.items():
        sides, layers, positions, clocks, budget_text = set(), set(), [], set(), set()
        for index, name, pin in members:
            for shape in pin["shapes"]:
                side, position = side_and_position(shape, width, height)
                sides.add(side)
                layers.add(shape[0])
                positions.append(position)
            if name in func:
                clock, kind, value = func[name]
                clocks.add(clock)
                budget_text.add(f"{kind} {value:g} ps")
            elif name in shift:
                clock, kind, value = shift[name]
                clocks.add(f"{clock} (shift)")
                budget_text.add(f"{kind} {value:g} ps (shift)")
        indexes = [index for index, _, _ in members if index is not None]
        label = bus_label(bus, indexes)
        direction = members[0][2]["direction"].lower()
        port_rows.append([f"``{label}``", direction, "/".join(sorted(sides)), "/".join(sorted(layers)),
                          spread(positions, 3), ", ".join(sorted(clocks)) or "-",
                          ", ".join(sorted(budget_text)) or UNBUDGETED.get(bus, "none")])

    side_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    port_rows.sort(key=lambda row: (side_order.get(row[2], 9), float(row[4].split()[0])))

    supply_rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in {"POWER", "GROUND"}:
            xs = [(shape[1] + shape[3]) / 2 for shape in pin["shapes"]]
            layers = sorted({shape[0] for shape in pin["shapes"]})
            straps = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
            supply_rows.append([f"``{name}``", "/".join(layers), len(pin["shapes"]),
                                "/".join(f"{strap:g}" for strap in straps), spread(xs, 2),
                                spread([shape[2] for shape in pin["shapes"]], 3) + " to " +
                                spread([shape[4] for shape in pin["shapes"]], 3)])

    latency_rows = []
    for clock in CLOCKS:
        latency_rows.append([f"``{clock}``"] + [f"{latency[corner][(clock, 'min')]:.1f} to "
                                                f"{latency[corner][(clock, 'max')]:.1f}" for corner in CORNERS])

    # Model against flat, by port group
    model_rows = []
    for (bus, _), members in groups.items():
        names = [name for _, name, _ in members]
        for quantity, text in [("setup", "setup"), ("hold", "hold"), ("late", "latest output"),
                               ("early", "earliest output")]:
            cells = []
            for corner in ["SS", "FF"]:
                pairs = [checks[corner].get((name, quantity)) for name in names]
                pairs = [pair for pair in pairs if pair]
                cells.append((spread([pair[1] for pair in pairs]), spread([pair[0] for pair in pairs])))
            if all(cell == ("-", "-") for cell in cells):
                continue
            label = bus_label(bus, [bus_of(name)[1] for name in names if bus_of(name)[1] is not None])
            model_rows.append([f"``{label}``", text] + [part for cell in cells for part in cell])

    generator = os.path.relpath(os.path.abspath(__file__), os.getcwd())
    lines = [
        f".. Written by {generator} (make integration-tables) from the hand-off views and the model",
        f"   check of the build of the run recorded in runs/{args.run}.rst.",
        "",
        "Ports",
        "~~~~~",
        "",
        f"The abstract is {width:g} um wide and {height:g} um tall. Positions are pin centres in um from",
        "its lower left corner, along the edge (y on the west edge, x on the north and south edges).",
        "Budgets are the external delays of the functional constraints against the mean clock",
        "arrival at the block's registers, or of the shift constraints where only shift sets one.",
        "",
    ]
    lines += table(["port", "dir", "side", "layer", "position um", "clock", "budget outside the block"], port_rows)
    lines += ["", "The supply pins are straps over the whole height of the block:", ""]
    lines += table(["pin", "layer", "straps", "width um", "x centres um", "y um"], supply_rows)
    lines += [
        "",
        "Clock latency",
        "~~~~~~~~~~~~~",
        "",
        "The earliest and latest clock arrival at the block's registers, in ps from the clock pin, as",
        "the timing models give them (min and max clock tree path). They count no driving cell on",
        "the clock pin, since the top's tree drives it. The same tree clocks the 20 register file",
        "macros, whose only view is typical at every corner, so these figures are estimates.",
        "",
    ]
    lines += table(["clock", "SS", "TT", "FF"], latency_rows)
    lines += [
        "",
        "Models against the flat netlist",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        "Setup and hold at the inputs and the latest and earliest clock-to-output at the outputs, in",
        "ps, from the timing models in a one-instance wrapper (the latest model for max analysis, the",
        "early model for min analysis) and from the flat final netlist with its SPEF and 5% OCV",
        "(``make timing-model-check``). Every input is driven by a BUFx4 and every output loaded",
        "with 5 fF on both sides. A range covers the bits of a bus.",
        "",
    ]
    lines += table(["ports", "figure", "model SS", "flat SS", "model FF", "flat FF"], model_rows)
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"port_table: wrote {args.out}, {len(port_rows)} port rows")


if __name__ == "__main__":
    main()
