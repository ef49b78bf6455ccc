#!/usr/bin/env python3
# ==========================================================================
# integration_tables.py  Datasheet timing tables from the engine's Liberty views
# ==========================================================================

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAME = "INTEGRATION_TABLES"
CORNERS = ("SS", "TT", "FF")
CELL = "lu_engine"

# Rows of the datasheet, in its order
INPUT_PORTS = ("ld_valid", "ld_data", "st_ready", "ring_in_valid", "ring_in_data", "ring_node_id")
OUTPUT_PORTS = ("busy", "ld_ready", "st_valid", "st_data", "ring_out_valid", "ring_out_data")
CLOCK_PORTS = ("clk", "ring_clk")
RING_INPUT = "ring_in_data"
RING_OUTPUT = "ring_out_data"
RING_CLOCK = "ring_clk"

LOAD_VARIABLES = {"total_output_net_capacitance"}
TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def tokens(text):
    # Comments are blanked with their newlines kept, so that errors give true line numbers.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token, line
        if token == "\n":
            line += 1
        elif token.startswith('"'):
            line += token.count("\n")


class LibertyReader:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path.read_text()))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.stream[min(self.position, len(self.stream) - 1)][1] if self.stream else 0
        raise Unreadable(f"{self.path}:{line}: {message}")

    def peek(self, skip_newlines=True):
        while self.position < len(self.stream):
            token = self.stream[self.position][0]
            if token == "\n" and skip_newlines:
                self.position += 1
                continue
            return token
        return None

    def take(self, skip_newlines=True):
        token = self.peek(skip_newlines)
        if token is None:
            self.fail("file ends inside a statement")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"'{wanted}' expected, '{token}' found")

    def read(self):
        token = self.peek()
        if token is None:
            self.fail("file holds no library group", 1)
        library = self.statement(None)
        if not isinstance(library, Group) or library.kind != "library":
            self.fail("file does not begin with a library group", 1)
        if self.peek() is not None:
            self.fail(f"'{self.peek()}' after the end of the library group")
        return library

    def arguments(self):
        values = []
        while True:
            token = self.take()
            if token == ")":
                return values
            if token == ",":
                continue
            if token in "(){}:;":
                self.fail(f"'{token}' inside an argument list")
            values.append(token.strip('"'))

    def statement(self, parent):
        name = self.take()
        line = self.stream[self.position - 1][1]
        if name in "(){}:;,":
            self.fail(f"statement begins with '{name}'")
        token = self.take()

        if token == ":":
            words = []
            while True:
                token = self.peek(skip_newlines=False)
                if token is None or token == "}":
                    break
                self.position += 1
                if token in (";", "\n"):
                    break
                if token in "(){:,":
                    self.fail(f"'{token}' inside the value of {name}")
                words.append(token.strip('"'))
            if not words:
                self.fail(f"{name} has no value")
            parent.attributes[name] = " ".join(words)
            return None

        if token != "(":
            self.fail(f"'{token}' after {name}")
        arguments = self.arguments()
        if self.peek() == "{":
            self.position += 1
            group = Group(name, arguments, line)
            while self.peek() != "}":
                if self.peek() is None:
                    self.fail(f"group {name}({', '.join(arguments)}) from line {line} is not closed")
                self.statement(group)
            self.position += 1
            if parent is not None:
                parent.groups.append(group)
            return group

        # Complex attribute, ended by a semicolon or the line
        if self.peek(skip_newlines=False) in (";", "\n"):
            self.position += 1
        if parent is None:
            self.fail(f"{name}(...) outside a group")
        parent.complex.setdefault(name, []).append(arguments)
        return None


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a list of numbers")


# --------------------------------------------------------------------------
# One corner's view
# --------------------------------------------------------------------------

class View:
    def __init__(self, path, load, transition):
        self.path = path
        self.load = load
        self.transition = transition
        if not path.is_file():
            raise Unreadable(f"Liberty view {path} is missing")
        library = LibertyReader(path).read()

        # Units the tables assume
        time_unit = library.attributes.get("time_unit", "").replace(" ", "")
        if time_unit != "1ps":
            raise Unreadable(f"{path}: time_unit is '{time_unit}', 1ps expected")
        load_unit = library.complex.get("capacitive_load_unit", [[]])[-1]
        if [value.strip().lower() for value in load_unit] not in (["1", "ff"], ["1.0", "ff"]):
            raise Unreadable(f"{path}: capacitive_load_unit is ({', '.join(load_unit)}), (1,fF) expected")

        self.templates = {group.name: group for group in library.children("lu_table_template")}
        widths = {}
        for group in library.children("type"):
            if "bit_width" not in group.attributes:
                raise Unreadable(f"{path}:{group.line}: type {group.name} has no bit_width")
            widths[group.name] = int(group.attributes["bit_width"])

        cells = [group for group in library.children("cell") if group.name == CELL]
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells named {CELL}, one expected")
        cell = cells[0]

        # Ports and the bits of each bus
        self.pins = {}
        self.ports = {}
        for group in cell.children("pin"):
            self.pins[group.name] = group
            self.ports[group.name] = [group.name]
        for bus in cell.children("bus"):
            bits = bus.children("pin")
            for group in bits:
                self.pins[group.name] = group
            self.ports[bus.name] = [group.name for group in bits]
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in widths:
                raise Unreadable(f"{path}:{bus.line}: bus {bus.name} has no known bus_type")
            if len(bits) != widths[bus_type]:
                raise Unreadable(f"{path}:{bus.line}: bus {bus.name} holds {len(bits)} of its "
                                 f"{widths[bus_type]} bits")

    def bits(self, port):
        if port not in self.ports or not self.ports[port]:
            raise Unreadable(f"{self.path}: port {port} is missing")
        return self.ports[port]

    def arc(self, pin, timing_type):
        groups = [group for group in self.pins[pin].children("timing")
                  if group.attributes.get("timing_type") == timing_type]
        if not groups:
            raise Unreadable(f"{self.path}: pin {pin} has no {timing_type} arc")
        if len(groups) > 1:
            lines = ", ".join(str(group.line) for group in groups)
            raise Unreadable(f"{self.path}: pin {pin} has {len(groups)} {timing_type} arcs (lines {lines})")
        return groups[0]

    def related(self, port, timing_type):
        clocks = {self.arc(pin, timing_type).attributes.get("related_pin") for pin in self.bits(port)}
        if None in clocks or len(clocks) != 1:
            raise Unreadable(f"{self.path}: the {timing_type} arcs of {port} name related pins "
                             f"{sorted(str(clock) for clock in clocks)}, one clock expected")
        return clocks.pop()

    def arc_values(self, pin, timing_type, tables):
        arc = self.arc(pin, timing_type)
        found = [self.lookup(arc, table, pin) for table in tables if arc.children(table)]
        if not found:
            raise Unreadable(f"{self.path}:{arc.line}: {timing_type} arc of {pin} has none of "
                             f"{', '.join(tables)}")
        return found

    def lookup(self, arc, kind, pin):
        tables = arc.children(kind)
        where = f"{self.path}:{tables[0].line}: {kind} of {pin}"
        if len(tables) > 1:
            raise Unreadable(f"{where} is given {len(tables)} times")
        table = tables[0]
        given = table.complex.get("values", [])
        if len(given) != 1:
            raise Unreadable(f"{where} has {len(given)} values attributes, one expected")
        rows = [numbers(row, where) for row in given[0]]
        if not rows or not all(rows):
            raise Unreadable(f"{where} has an empty values row")

        if table.name == "scalar":
            if len(rows) != 1 or len(rows[0]) != 1:
                raise Unreadable(f"{where} is scalar with {sum(len(row) for row in rows)} values")
            return rows[0][0]

        template = self.templates.get(table.name)
        if template is None:
            raise Unreadable(f"{where} uses template {table.name}, which the library lacks")
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not index:
                raise Unreadable(f"{where} has no index_{number}")
            axes.append((variable, numbers(",".join(index[-1]), where)))
        if not axes or len(axes) > 2:
            raise Unreadable(f"{where} has {len(axes)} variables, one or two expected")

        points = [self.point(variable, where) for variable, _ in axes]
        if len(axes) == 1:
            values = [value for row in rows for value in row]
            if len(values) != len(axes[0][1]):
                raise Unreadable(f"{where} has {len(values)} values for {len(axes[0][1])} indices")
            return interpolate(axes[0][1], values, points[0])
        if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
            raise Unreadable(f"{where} is not a {len(axes[0][1])} by {len(axes[1][1])} table")
        column = [interpolate(axes[1][1], row, points[1]) for row in rows]
        return interpolate(axes[0][1], column, points[0])

    def point(self, variable, where):
        if variable in LOAD_VARIABLES:
            return self.load
        if variable in TRANSITION_VARIABLES:
            if self.transition is None:
                raise Unreadable(f"{where} varies with {variable}, and the SDC sets no input transition "
                                 f"(give --transition)")
            return self.transition
        raise Unreadable(f"{where} varies with {variable}, which no table here is read at")

    def capacitance(self, pin):
        value = self.pins[pin].attributes.get("capacitance")
        if value is None:
            raise Unreadable(f"{self.path}: pin {pin} has no capacitance")
        return numbers(value, f"{self.path}: capacitance of {pin}")[0]

    def tree_path(self, clock, timing_type):
        # Rising clock edges only, as every register of the engine is rising-edge
        if clock not in self.pins:
            raise Unreadable(f"{self.path}: port {clock} is missing")
        return self.arc_values(clock, timing_type, ("cell_rise",))[0]


def same_ports(view, min_view):
    for first, second in ((view, min_view), (min_view, view)):
        absent = [bit for port, bits in first.ports.items() for bit in bits
                  if bit not in second.ports.get(port, ())]
        if absent:
            more = f" ({len(absent) - 1} more)" if len(absent) > 1 else ""
            raise Unreadable(f"{second.path}: pin {absent[0]} is missing but is in {first.path}{more}")


def interpolate(index, values, point):
    # Outside the index the end segment is extended, as an STA tool does.
    if len(index) == 1:
        return values[0]
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise Unreadable(f"index {index} does not rise")
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

def read_sdc(path):
    if not path.is_file():
        raise Unreadable(f"constraints {path} is missing")
    text = path.read_text().replace("\\\n", " ")
    variables = {}
    periods = {}
    loads = []
    transitions = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "set" and len(words) == 3:
            variables[words[1]] = words[2]
            continue
        words = [variables.get(word[1:], word) if word.startswith("$") else word for word in words]
        where = f"{path}:{number}"
        if words[0] == "create_clock":
            options = dict(zip(words[1::2], words[2::2]))
            if "-name" not in options or "-period" not in options:
                raise Unreadable(f"{where}: create_clock without -name or -period")
            periods[options["-name"]] = numbers(options["-period"], where)[0]
        elif words[0] == "set_load":
            if line.endswith("[all_outputs]") and len(words) == 3:
                loads.append(numbers(words[1], where)[0])
        elif words[0] == "set_input_transition":
            transitions.append(numbers(words[1], where)[0])

    if len(set(loads)) != 1:
        raise Unreadable(f"{path}: {len(set(loads))} output loads set on all outputs, one expected")
    if len(set(transitions)) > 1:
        raise Unreadable(f"{path}: {len(set(transitions))} input transitions set, one expected")
    return periods, loads[0], transitions[0] if transitions else None


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

def port_extreme(view, port, timing_type, tables, pick):
    return pick(value for pin in view.bits(port) for value in view.arc_values(pin, timing_type, tables))


def setup(view, port):
    return port_extreme(view, port, "setup_rising", ("rise_constraint", "fall_constraint"), max)


def hold(view, port):
    return port_extreme(view, port, "hold_rising", ("rise_constraint", "fall_constraint"), max)


def clock_to_output(view, port, pick):
    return port_extreme(view, port, "rising_edge", ("cell_rise", "cell_fall"), pick)


def earliest(view, min_view, port):
    # The min view is written as the main view less a spread of zero or more
    # on each arc, so a figure above the main view's marks a stale or swapped file.
    early = clock_to_output(min_view, port, min)
    late = clock_to_output(view, port, min)
    if early > late + 0.001:
        raise Unreadable(f"{min_view.path}: earliest clock to output of {port} is {early:.1f} ps, "
                         f"later than the {late:.1f} ps of {view.path}")
    return early


def clock_of(views, port, timing_types):
    clocks = {view.related(port, timing_type) for view in views for timing_type in timing_types}
    if len(clocks) != 1:
        raise Unreadable(f"port {port} is timed to {sorted(clocks)} across the views, one clock expected")
    return clocks.pop()


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def tenth(value):
    return f"{value:.1f}"


def table(title, widths, header, rows):
    """A simple table whose header rows are lists of (text, columns spanned)."""
    rows = [[str(cell) for cell in row] for row in rows]
    for row in rows:
        for column, cell in enumerate(row):
            widths[column] = max(widths[column], len(cell))

    def span(start, count):
        return sum(widths[start:start + count]) + 2 * (count - 1)

    def line(cells):
        text, column = [], 0
        for cell, count in cells:
            text.append(cell.ljust(span(column, count)))
            column += count
        return ("   " + "  ".join(text)).rstrip()

    rule = line([("=" * width, 1) for width in widths])
    lines = [f".. table:: {title}", "", rule]
    for number, cells in enumerate(header):
        if number:
            lines.append(line([("-" * span(sum(count for _, count in header[0][:index]), count), count)
                               for index, (_, count) in enumerate(header[0])]))
        lines.append(line(cells))
    lines.append(rule)
    lines += [line([(cell, 1) for cell in row]) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def build(views, min_views, periods, load, run):
    corners = [views[corner] for corner in CORNERS]
    min_corners = [min_views[corner] for corner in CORNERS]
    corner_header = [(corner, 1) for corner in CORNERS]
    tables = []

    rows = []
    for clock in CLOCK_PORTS:
        for figure, timing_type in (("shortest", "min_clock_tree_path"), ("longest", "max_clock_tree_path")):
            rows.append([literal(clock), f"{figure} clock tree path (Liberty)"]
                        + [tenth(view.tree_path(clock, timing_type)) for view in corners])
    tables.append(table(f"Clock insertion by corner (ps, {run})", [12, 38, 6, 6, 6],
                        [[("Clock", 1), ("Figure", 1)] + corner_header], rows))

    # Ring hop, from one engine's ring_out_data straight into the next one's ring_in_data
    if RING_CLOCK not in periods:
        raise Unreadable(f"the constraints create no clock {RING_CLOCK}")
    for port, checked, timing_types in ((RING_INPUT, corners, ("setup_rising", "hold_rising")),
                                        (RING_OUTPUT, corners + min_corners, ("rising_edge",))):
        if clock_of(checked, port, timing_types) != RING_CLOCK:
            raise Unreadable(f"port {port} is not timed to {RING_CLOCK}")
    hop = {"shortest": [], "hold": [], "lag": [], "longest": [], "lead": []}
    for view, min_view in zip(corners, min_corners):
        shortest = earliest(view, min_view, RING_OUTPUT)
        longest = clock_to_output(view, RING_OUTPUT, max) + setup(view, RING_INPUT)
        hop["shortest"].append(tenth(shortest))
        hop["hold"].append(tenth(hold(view, RING_INPUT)))
        hop["lag"].append(tenth(shortest - hold(view, RING_INPUT)))
        hop["longest"].append(tenth(longest))
        hop["lead"].append(f"{periods[RING_CLOCK] - longest:.0f}")
    rows = [
        [f"shortest {literal(RING_OUTPUT)} clock-to-output"] + hop["shortest"],
        [f"largest {literal(RING_INPUT)} hold"] + hop["hold"],
        [f"largest lag of the receiving {literal(RING_CLOCK)}"] + hop["lag"],
        ["longest clock-to-output plus setup"] + hop["longest"],
        [f"largest lead of the receiving {literal(RING_CLOCK)}"] + hop["lead"],
    ]
    tables.append(table(f"Ring hop between engines (ps, {run})", [48, 6, 6, 6],
                        [[("Item", 1)] + corner_header], rows))

    rows = []
    for port in INPUT_PORTS:
        clock = clock_of(corners, port, ("setup_rising", "hold_rising"))
        capacitance = max(view.capacitance(pin) for view in corners for pin in view.bits(port))
        rows.append([literal(port), literal(clock)]
                    + [tenth(setup(view, port)) for view in corners]
                    + [tenth(hold(view, port)) for view in corners]
                    + [f"{capacitance:.2f}"])
    tables.append(table(f"Input requirements at the pin (ps, {run})", [19, 12] + [6] * 6 + [13],
                        [[("Port", 1), ("Clock", 1), ("Setup", 3), ("Hold", 3), ("Capacitance", 1)],
                         [("\\", 1), ("\\", 1)] + corner_header * 2 + [("fF, largest", 1)]], rows))

    rows = []
    for port in OUTPUT_PORTS:
        clock = clock_of(corners + min_corners, port, ("rising_edge",))
        rows.append([literal(port), literal(clock)]
                    + [tenth(earliest(view, min_view, port)) for view, min_view in zip(corners, min_corners)]
                    + [tenth(clock_to_output(view, port, max)) for view in corners])
    tables.append(table(f"Clock to output at {load:g} fF (ps, {run})", [19, 12] + [6] * 6,
                        [[("Port", 1), ("Clock", 1), ("Shortest", 3), ("Longest", 3)],
                         [("\\", 1), ("\\", 1)] + corner_header * 2], rows))
    return "\n\n".join(tables) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Print the Liberty tables of the integration datasheet.")
    parser.add_argument("--model", default=str(ROOT / "views/lu_engine/lu_engine_{corner}.lib"),
                        help="Liberty view of each corner, {corner} standing for SS, TT and FF")
    parser.add_argument("--min-model",
                        help="min view of each corner, by default the --model path with _min before .lib")
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/lu_engine.func.sdc")
    parser.add_argument("--run", required=True, help="run that wrote the views, named in each title")
    parser.add_argument("--transition", type=float, help="input transition in ps for tables that vary with it")
    parser.add_argument("--out", type=pathlib.Path, help="file for the tables instead of standard output")
    options = parser.parse_args()
    min_model = options.min_model
    if min_model is None:
        min_model = re.sub(r"\.lib$", "_min.lib", options.model)
        if min_model == options.model:
            parser.error("--model does not end in .lib, so --min-model must be given")

    try:
        periods, load, transition = read_sdc(options.sdc)
        if options.transition is not None:
            transition = options.transition
        views = {corner: View(pathlib.Path(options.model.format(corner=corner)), load, transition)
                 for corner in CORNERS}
        min_views = {corner: View(pathlib.Path(min_model.format(corner=corner)), load, transition)
                     for corner in CORNERS}
        for corner in CORNERS:
            same_ports(views[corner], min_views[corner])
        text = build(views, min_views, periods, load, options.run)
    except Unreadable as error:
        print(f"{NAME} FAIL {error}", file=sys.stderr)
        return 2
    except (OSError, UnicodeDecodeError) as error:
        print(f"{NAME} FAIL {error}", file=sys.stderr)
        return 2

    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
