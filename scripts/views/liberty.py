# Liberty reader for the view checks

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse(path):
    """Read a Liberty file into nested groups; attributes keep their text, complex attributes their words."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[name] = unquote(value)
            return
        if tokens[position] != "(":
            raise ValueError(f"{path}: unexpected {tokens[position]!r} after {name}")
        position += 1
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(args)

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ValueError(f"{path}: no single library group")
    return root.groups[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    """A lookup table with the axes of its template, interpolated and extrapolated linearly."""

    def __init__(self, library, group):
        templates = {template.args[0]: template for template in library.find("lu_table_template")}
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.axes = []
        for index in (1, 2):
            key = f"index_{index}"
            values = group.complex.get(key) or (template.complex.get(key) if template else None)
            variable = template.attributes.get(f"variable_{index}") if template else None
            if values and variable:
                self.axes.append(numbers(values[0]))
                self.variables.append(variable)
        rows = [numbers([row]) for row in group.complex["values"][0]]
        if len(self.axes) == 0:
            self.values = rows[0][0]
        elif len(self.axes) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows
        if len(self.axes) == 2 and (len(rows) != len(self.axes[0]) or len(rows[0]) != len(self.axes[1])):
            raise ValueError(f"table {group.kind} does not fit its axes")

    @staticmethod
    def weights(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    def lookup(self, **values):
        """Give the table's value at the named variables, such as related_pin_transition=12.0."""
        if not self.axes:
            return self.values
        points = []
        for variable in self.variables:
            if variable not in values:
                raise KeyError(f"table needs {variable}")
            points.append(values[variable])
        if len(self.axes) == 1:
            low, high, part = self.weights(self.axes[0], points[0])
            return self.values[low] + part * (self.values[high] - self.values[low])
        low1, high1, part1 = self.weights(self.axes[0], points[0])
        low2, high2, part2 = self.weights(self.axes[1], points[1])
        row_low = self.values[low1][low2] + part2 * (self.values[low1][high2] - self.values[low1][low2])
        row_high = self.values[high1][low2] + part2 * (self.values[high1][high2] - self.values[high1][low2])
        return row_low + part1 * (row_high - row_low)


def cell_pins(library, cell_name):
    """Give the pins of a cell by name, bus members included."""
    cells = library.find("cell", cell_name)
    if len(cells) != 1:
        raise ValueError(f"library {library.args} has no single cell {cell_name}")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    pins[name] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    return cells[0], pins
