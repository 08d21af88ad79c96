#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_check.py
# Liberty view arcs against the timer on the routed level
# ----------------------------------------------------------------------

import argparse
import bisect
import re
import sys

TOLERANCE_PS = 2.0
LIMIT = 12

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')
FRAME = re.compile(r"^### (input|output) (\S+) (rise|fall) (max|min)$")
TIMED = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*?)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")

# Timer figure behind each table: (arc kind, table, side of the timer's path)
ARCS = {
    ("setup", "rise"): "rise_constraint",
    ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint",
    ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise",
    ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise",
    ("early", "fall"): "cell_fall",
}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def parse_liberty(path):
    """Group tree of a Liberty file: [type, arguments, attributes, groups]."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unreadable(f"{path}: ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = tokens.index(";", index)
            stack[-1][2][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = [token, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = close + 1 + (close + 1 < len(tokens) and tokens[close + 1] == ";")
        else:
            raise Unreadable(f"{path}: unexpected '{token}' before '{following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return root


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.replace(",", " ").split()]


def read_view(path):
    """Pins of the view's cell with their capacitance and timing tables."""
    root = parse_liberty(path)
    library = next((group for group in root[3] if group[0] == "library"), None)
    if library is None:
        raise Unreadable(f"{path}: no library group")
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            axes = []
            for order in ("1", "2"):
                if f"variable_{order}" in group[2]:
                    axes.append((group[2][f"variable_{order}"], numbers(group[2][f"index_{order}"][0])))
            templates[group[1][0]] = axes
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, the view must have one")

    # pins stand in the cell or in its bus groups
    members = [(group, {}) for group in cells[0][3] if group[0] == "pin"]
    for bus in cells[0][3]:
        if bus[0] == "bus":
            members += [(group, bus[2]) for group in bus[3] if group[0] == "pin"]

    pins = {}
    for pin, bus in members:
        attributes = {**bus, **pin[2]}
        arcs = []
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            tables = {}
            for table in timing[3]:
                axes = [list(axis) for axis in templates.get(table[1][0] if table[1] else "", [])]
                for order, axis in enumerate(axes, 1):
                    if f"index_{order}" in table[2]:
                        axis[1] = numbers(table[2][f"index_{order}"][0])
                values = [numbers([row]) for row in table[2].get("values", [[]])[0]]
                tables[table[0]] = (axes, values)
            arcs.append({"related": timing[2].get("related_pin"), "type": timing[2].get("timing_type"),
                         "early": "sdf_cond" in timing[2], "tables": tables})
        pins[pin[1][0]] = {"direction": attributes.get("direction"),
                           "capacitance": float(attributes.get("capacitance", 0.0)), "arcs": arcs}
    return pins


def lookup(table, point):
    """Bilinear interpolation of a table at named axis values, never beyond its index."""
    axes, values = table
    weights = []
    for name, index in axes:
        if name not in point:
            raise Unreadable(f"table axis {name} has no value")
        value = point[name]
        if not index or value < index[0] - 1e-6 or value > index[-1] + 1e-6:
            raise Unreadable(f"{name} {value:g} outside the table index")
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        fraction = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        weights.append([(upper - 1, 1.0 - fraction), (upper, fraction)])
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return sum(weight * row[i] for i, weight in weights[0])
    return sum(w1 * w2 * values[i][j] for i, w1 in weights[0] for j, w2 in weights[1])


def view_figure(pin, clock, kind, edge):
    """The view's figure for one arc at zero transitions and no outside load."""
    wanted = {"setup": "setup_rising", "hold": "hold_rising"}.get(kind, "rising_edge")
    table_name = ARCS[(kind, edge)]
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"]}
    found = []
    for arc in pin["arcs"]:
        if arc["related"] != clock or arc["type"] != wanted or table_name not in arc["tables"]:
            continue
        if kind in ("late", "early") and arc["early"] != (kind == "early"):
            continue
        found.append(lookup(arc["tables"][table_name], point))
    if not found:
        return None
    return min(found) if kind == "early" else max(found)


# ----------------------------------------------------------------------
# Timer paths
# ----------------------------------------------------------------------

def read_paths(path):
    """Framed reports of liberty_arcs.tcl: {(kind, port, edge, side): text or None}."""
    paths = {}
    key = None
    body = []
    for line in list(open(path)) + ["### end"]:
        line = line.rstrip("\n")
        if line.startswith("### "):
            if key is not None:
                text = "\n".join(body).strip()
                paths[key] = None if not text or text.startswith("No paths found") else text
            match = FRAME.match(line)
            if not match and line != "### end":
                raise Unreadable(f"{path}: unreadable frame '{line}'")
            key = match.groups() if match else None
            body = []
        elif key is not None:
            body.append(line)
    if not paths:
        raise Unreadable(f"{path}: no timer paths")
    return paths


def path_figure(text, kind, port):
    """Setup or hold of an input, or clock-to-output of an output, in ps, and its clock."""
    rows = []
    totals = {}
    for line in text.splitlines():
        total = TOTAL.match(line)
        if total:
            totals.setdefault(total.group(2), float(total.group(1)))
            rows.append(("total", total.group(2), float(total.group(1))))
            continue
        timed = TIMED.match(line)
        if timed:
            rows.append(("row", timed.group(3), float(timed.group(1)), float(timed.group(2))))
    if "data arrival time" not in totals:
        raise Unreadable(f"path of {port} has no data arrival time")
    arrival = totals["data arrival time"]
    split = next(i for i, row in enumerate(rows) if row[0] == "total" and row[1] == "data arrival time")
    launch, capture = rows[:split], rows[split + 1:]

    # a port bounded by set_max_delay alone has no clock relation to compare
    if any(row[0] == "row" and row[1] == "max_delay" for row in capture):
        return None, "max_delay"
    start = next((row for row in launch if row[0] == "row" and EDGE.match(row[1])), None)
    clock = re.search(r"clocked by (\S+?)\)", text)
    if start is None or clock is None:
        return None, None
    clock = clock.group(1)

    if kind in ("late", "early"):
        return arrival - start[3], clock

    port_row = next((row for row in launch if row[0] == "row" and re.match(rf"^[v^] {re.escape(port)} \(in\)$", row[1])), None)
    edge = next((row for row in capture if row[0] == "row" and EDGE.match(row[1])), None)
    if port_row is None or edge is None or "data required time" not in totals:
        raise Unreadable(f"path from {port} is not a check at a register")
    uncertainty = sum(row[2] for row in capture if row[0] == "row" and row[1] == "clock uncertainty")
    data = arrival - port_row[3]
    needed = totals["data required time"] - edge[3] - uncertainty
    return (data - needed if kind == "setup" else needed - data), clock


# ----------------------------------------------------------------------
# Data sheet figures
# ----------------------------------------------------------------------

def datasheet(pins, figures, tolerance):
    """Every point of every setup, hold and clock-to-output table against one figure each."""
    wanted = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}
    failures = []
    counts = {kind: 0 for kind in figures}
    for name, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            kind = wanted.get(arc["type"])
            if kind not in figures:
                continue
            for table_name, (axes, values) in arc["tables"].items():
                if table_name.endswith("transition"):
                    continue
                counts[kind] += 1
                off = [value for row in values for value in row if abs(value - figures[kind]) > tolerance]
                if off:
                    failures.append(f"{name} {arc['type']} {table_name}: {off[0]:g} ps against {figures[kind]:g}")
    for kind, count in counts.items():
        print(f"liberty_check: {count} {kind} tables against {figures[kind]:g} ps")
        if count == 0:
            failures.append(f"no {kind} table in the view")
    return failures


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty view of the level")
    parser.add_argument("--paths", help="timer paths written by liberty_arcs.tcl")
    parser.add_argument("--datasheet", nargs="*", metavar="KIND=PS",
                        help="figures every setup, hold or delay table must hold, in place of timer paths")
    parser.add_argument("--clock-pin", default="clk", help="related pin of the view's arcs")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    arguments = parser.parse_args()

    try:
        pins = read_view(arguments.lib)
        if arguments.datasheet:
            figures = {kind: float(value) for kind, value in (entry.split("=") for entry in arguments.datasheet)}
            failures = datasheet(pins, figures, arguments.tolerance)
        else:
            paths = read_paths(arguments.paths)
    except (OSError, Unreadable, ValueError, IndexError, TypeError) as error:
        print(f"liberty_check: FAIL {error}")
        return 1
    if arguments.datasheet:
        for failure in failures[:LIMIT]:
            print(f"liberty_check: FAIL {failure}")
        print("LIBERTY CHECK " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    failures = []
    unconstrained = []
    bounded = []
    compared = 0
    worst = 0.0
    for (direction, port, edge, side), text in sorted(paths.items()):
        if direction == "input":
            kind = "setup" if side == "max" else "hold"
        else:
            kind = "late" if side == "max" else "early"
        label = f"{port} {kind} {edge}"
        pin = pins.get(port)
        if pin is None:
            failures.append(f"{label}: no pin in the view")
            continue
        try:
            timer, clock = path_figure(text, kind, port) if text else (None, None)
            view = view_figure(pin, arguments.clock_pin, kind, edge)
        except (Unreadable, StopIteration) as error:
            failures.append(f"{label}: {error}")
            continue
        if clock == "max_delay":
            bounded.append(f"{label} (view {'none' if view is None else f'{view:.2f} ps'})")
            continue
        if timer is None and view is None:
            unconstrained.append(label)
            continue
        if timer is None or view is None:
            failures.append(f"{label}: view {'none' if view is None else f'{view:.2f}'}, "
                            f"timer {'no clocked path' if timer is None else f'{timer:.2f}'}")
            continue
        compared += 1
        gap = view - timer
        worst = max(worst, abs(gap))
        if abs(gap) > arguments.tolerance:
            failures.append(f"{label}: view {view:.2f} ps, timer {timer:.2f} ps ({clock}), off by {gap:+.2f}")

    print(f"liberty_check: {arguments.lib}: {compared} arcs of {len(paths)} timer paths compared, "
          f"largest difference {worst:.2f} ps (tolerance {arguments.tolerance:.2f} ps)")
    if bounded:
        print(f"liberty_check: not compared, bounded by set_max_delay alone: {', '.join(bounded[:LIMIT])}")
    if unconstrained:
        print(f"liberty_check: neither an arc nor a clocked path: {', '.join(unconstrained[:LIMIT])}")
    if compared == 0:
        failures.append("no arc compared")
    for failure in failures[:LIMIT]:
        print(f"liberty_check: FAIL {failure}")
    if len(failures) > LIMIT:
        print(f"liberty_check: FAIL and {len(failures) - LIMIT} more")
    print("LIBERTY CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
