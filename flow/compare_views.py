"""Port differences between two releases' abstracts and timing views of one block."""

import argparse
import os
import re
import sys
from collections import Counter, namedtuple

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")
CORNER_SUFFIX = re.compile(r"_(slow|typical|fast)$")
PS_PER_UNIT = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}
FF_PER_UNIT = {"ff": 1.0, "pf": 1e3}

# Capacitance is written to four decimals of the library's unit, so a smaller change is rounding.
CAPACITANCE_TOLERANCE_FF = 0.001

LEF_DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU", "OUTPUT TRISTATE"}
LEF_USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "SCAN", "TIEOFF"}
LEF_HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                         "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                         "USEMINSPACING"}
LEF_HEADER_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE",
                        "SOURCE", "PROPERTY", "FIXEDMASK"}
LEF_PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY", "FOREIGN"}
LEF_MULTILINE = {"POLYGON", "PATH"}


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise ViewError(f"{path}: empty file")
    return text


def number(path, line, text, what):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{path}:{line}: {what} {text!r} is not a number") from None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def corner_of(path, library_name):
    stem = os.path.basename(path)
    if stem.endswith(".lib"):
        stem = stem[:-4]
    for text in (stem, library_name):
        match = CORNER_SUFFIX.search(text)
        if match:
            return match.group(1)
    return library_name


# LEF abstract
LefPin = namedtuple("LefPin", "name direction use shapes")


class LefView:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        self.lines = text.split("\n")
        self.tokens = []
        for line_number, line in enumerate(self.lines, 1):
            line = re.sub(r'#(?=(?:[^"]*"[^"]*")*[^"]*$).*', "", line)
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.tokens.append((word, line_number))
        self.position = 0
        self.macro = None
        self.macro_class = "-"
        self.size = "-"
        self.pins = {}
        self.obs_text = []
        self.obs_shapes = []
        self.parse()

    def error(self, line, message):
        raise ViewError(f"{self.path}:{line}: {message}")

    def take(self, inside):
        if self.position >= len(self.tokens):
            raise ViewError(f"{self.path}: file ends inside {inside}, it is cut short")
        token = self.tokens[self.position]
        self.position += 1
        return token

    # The statement's words up to its ';', which must close it on the keyword's line
    # unless it is a polygon or path.
    def statement(self, keyword, line):
        words = []
        while True:
            word, word_line = self.take(f"the {keyword} statement of line {line}")
            if word == ";":
                return words
            if word_line != line and keyword not in LEF_MULTILINE:
                self.error(line, f"{keyword} statement does not end with ';' on its line")
            words.append(word)

    def skip_block(self, keyword, line):
        while True:
            word, _ = self.take(f"the {keyword} block of line {line}")
            if word == "END":
                end, _ = self.take(f"the {keyword} block of line {line}")
                if end == keyword:
                    return

    def parse(self):
        while self.position < len(self.tokens):
            keyword, line = self.take("the library")
            if keyword in LEF_HEADER_STATEMENTS:
                self.statement(keyword, line)
            elif keyword in LEF_HEADER_BLOCKS:
                self.skip_block(keyword, line)
            elif keyword == "MACRO":
                name, _ = self.take("a MACRO statement")
                if self.macro is not None:
                    self.error(line, f"a second MACRO {name}, after {self.macro}")
                self.macro = name
                self.read_macro(name)
            elif keyword == "END":
                end, end_line = self.take("the END LIBRARY statement")
                if end != "LIBRARY":
                    self.error(end_line, f"END {end} outside any MACRO")
                if self.position < len(self.tokens):
                    word, word_line = self.tokens[self.position]
                    self.error(word_line, f"{word!r} after END LIBRARY")
                break
            else:
                self.error(line, f"unexpected {keyword!r} outside a MACRO")
        else:
            raise ViewError(f"{self.path}: no END LIBRARY, the file is cut short")
        if self.macro is None:
            raise ViewError(f"{self.path}: no MACRO")

    def read_macro(self, name):
        while True:
            keyword, line = self.take(f"MACRO {name}")
            if keyword == "END":
                end, end_line = self.take(f"MACRO {name}")
                if end != name:
                    self.error(end_line, f"END {end} closes MACRO {name}")
                return
            if keyword == "PIN":
                pin_name, _ = self.take("a PIN statement")
                if pin_name in self.pins:
                    self.error(line, f"PIN {pin_name} appears a second time")
                self.pins[pin_name] = self.read_pin(pin_name)
            elif keyword == "OBS":
                self.read_obs(line)
            elif keyword in LEF_MACRO_STATEMENTS:
                words = self.statement(keyword, line)
                if keyword == "CLASS":
                    if not 1 <= len(words) <= 2:
                        self.error(line, "CLASS takes a class and at most one subclass")
                    self.macro_class = " ".join(words)
                elif keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        self.error(line, "SIZE is not of the form 'SIZE width BY height'")
                    width = number(self.path, line, words[0], "SIZE width")
                    height = number(self.path, line, words[2], "SIZE height")
                    self.size = f"{coordinate(width)} BY {coordinate(height)}"
            else:
                self.error(line, f"unexpected {keyword!r} in MACRO {name}")

    def read_pin(self, name):
        direction, use, shapes = "-", "-", []
        while True:
            keyword, line = self.take(f"PIN {name}")
            if keyword == "END":
                end, end_line = self.take(f"PIN {name}")
                if end != name:
                    self.error(end_line, f"END {end} closes PIN {name}")
                return LefPin(name, direction, use, Counter(shapes))
            if keyword == "PORT":
                self.read_geometry(f"a PORT of PIN {name}", shapes)
                continue
            if keyword not in LEF_PIN_STATEMENTS and not keyword.startswith("ANTENNA"):
                self.error(line, f"unexpected {keyword!r} in PIN {name}")
            words = self.statement(keyword, line)
            if keyword == "DIRECTION":
                direction = " ".join(words)
                if direction not in LEF_DIRECTIONS:
                    self.error(line, f"unknown DIRECTION {direction!r}")
            elif keyword == "USE":
                use = " ".join(words)
                if use not in LEF_USES:
                    self.error(line, f"unknown USE {use!r}")

    def read_obs(self, obs_line):
        if self.obs_text:
            self.error(obs_line, "a second OBS section")
        end_line = self.read_geometry("OBS", self.obs_shapes)
        self.obs_text = [line.strip() for line in self.lines[obs_line - 1:end_line]]

    def read_geometry(self, inside, shapes):
        layer = None
        while True:
            keyword, line = self.take(inside)
            if keyword == "END":
                return line
            words = self.statement(keyword, line)
            if keyword == "LAYER":
                if not words:
                    self.error(line, "LAYER without a name")
                layer = words[0]
                continue
            if keyword in ("WIDTH", "CLASS"):
                continue
            if keyword == "VIA":
                if words[:1] == ["MASK"]:
                    words = words[2:]
                if len(words) != 3:
                    self.error(line, "VIA is not of the form 'VIA x y via'")
                place = tuple(number(self.path, line, word, "VIA coordinate") for word in words[:2])
                shapes.append((words[2], "VIA", place))
                continue
            if keyword not in ("RECT", "POLYGON", "PATH"):
                self.error(line, f"unexpected {keyword!r} in {inside}")
            if layer is None:
                self.error(line, f"{keyword} before any LAYER in {inside}")
            if words[:1] == ["MASK"]:
                words = words[2:]
            points = tuple(number(self.path, line, word, f"{keyword} coordinate") for word in words)
            if keyword == "RECT" and len(points) != 4:
                self.error(line, f"RECT has {len(points)} coordinates, not 4")
            if len(points) % 2 or len(points) < (6 if keyword == "POLYGON" else 2):
                self.error(line, f"{keyword} has {len(points)} coordinates")
            shapes.append((layer, keyword, tuple(round(point, 5) for point in points)))


def coordinate(value):
    return re.sub(r"(\.\d{3}\d*?)0+$", r"\1", f"{value:.5f}")


def shape_text(shape):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(coordinate(point) for point in points)


def shapes_text(shapes):
    shapes = list(shapes.elements())
    if not shapes:
        return "-"
    if len(shapes) == 1:
        return shape_text(shapes[0])
    layers = ", ".join(sorted({shape[0] for shape in shapes}, key=natural))
    return f"{len(shapes)} shapes on {layers}"


# Liberty tokens and groups
Token = namedtuple("Token", "kind text line")
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+|\\[ \t]*\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\\r?\n|\\.)*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)
  | (?P<bad>/\*|"|.)
""", re.VERBOSE | re.DOTALL)


def liberty_tokens(path, text):
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "bad":
            what = {"/*": "comment that is never closed", '"': "string that is never closed"}
            raise ViewError(f"{path}:{line}: {what.get(value, f'unexpected character {value!r}')}")
        if kind == "string":
            yield Token("string", re.sub(r"\\\r?\n", "", value[1:-1]), line)
        elif kind == "punctuation":
            yield Token(value, value, line)
        elif kind == "word":
            yield Token("word", value, line)
        line += value.count("\n")


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def value(self, key, default=None):
        return self.simple[key][0] if key in self.simple else default


class LibertyParser:
    def __init__(self, path, text):
        self.path = path
        self.tokens = list(liberty_tokens(path, text))
        self.position = 0

    def error(self, line, message):
        raise ViewError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, inside):
        token = self.peek()
        if token is None:
            raise ViewError(f"{self.path}: file ends inside {inside}, it is cut short")
        self.position += 1
        return token

    def parse(self):
        root = Group("file", [], 0)
        self.read_statements(root)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or len(root.groups) != 1 or root.simple or root.complex:
            raise ViewError(f"{self.path}: not one library group at the top of the file")
        return libraries[0]

    def read_statements(self, parent):
        inside = f"{parent.kind} group of line {parent.line}"
        while True:
            token = self.peek()
            if token is None:
                if parent.kind == "file":
                    return
                self.error(parent.line,
                           f"{parent.kind} group is never closed, the file is cut short")
            self.position += 1
            if token.kind == "}":
                if parent.kind == "file":
                    self.error(token.line,
                               "'}' without a group to close: a group above is closed early")
                return
            if token.kind != "word":
                self.error(token.line, f"unexpected {token.text!r}")
            after = self.take(inside)
            if after.kind == ":":
                parent.simple[token.text] = (self.read_value(token, after.line), token.line)
            elif after.kind == "(":
                names = self.read_arguments(token, inside)
                closing, following = self.tokens[self.position - 1], self.peek()
                if following is not None and following.kind == "{":
                    self.position += 1
                    group = Group(token.text, names, token.line)
                    self.read_statements(group)
                    parent.groups.append(group)
                    continue
                if following is not None and following.kind == ";":
                    self.position += 1
                elif following is not None and following.line == closing.line:
                    self.error(following.line,
                               f"unexpected {following.text!r} after {token.text}(...)")
                parent.complex[token.text] = (names, token.line)
            else:
                self.error(token.line,
                           f"expected ':' or '(' after {token.text!r}, not {after.text!r}")

    # A simple attribute ends at its ';' or, as OpenSTA writes the cell's area, at the end of
    # its line.
    def read_value(self, key, line):
        words = []
        while True:
            token = self.peek()
            if token is None or token.line != line:
                break
            self.position += 1
            if token.kind == ";":
                break
            if token.kind not in ("word", "string"):
                self.error(token.line, f"unexpected {token.text!r} in the value of {key.text}")
            words.append(token.text)
        if not words:
            self.error(key.line, f"{key.text} has no value")
        return " ".join(words)

    def read_arguments(self, key, inside):
        arguments = []
        while True:
            token = self.take(inside)
            if token.kind == ")":
                return arguments
            if token.kind in ("word", "string"):
                arguments.append(token.text)
            elif token.kind != ",":
                self.error(token.line, f"unexpected {token.text!r} in {key.text}(...)")


# Liberty timing view
class LibertyPin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.arcs = {}


class LibertyView:
    def __init__(self, path):
        self.path = path
        library = LibertyParser(path, read_text(path)).parse()
        self.library = library.names[0] if library.names else "-"
        self.corner = corner_of(path, self.library)

        # Units
        self.time_unit = library.value("time_unit", "1ns")
        match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([a-zA-Z]+)\s*", self.time_unit)
        if not match or match.group(2).lower() not in PS_PER_UNIT:
            self.error(library.simple["time_unit"][1],
                       f"time_unit {self.time_unit!r} is not understood")
        self.ps_per_unit = float(match.group(1)) * PS_PER_UNIT[match.group(2).lower()]
        self.ff_per_unit = None
        if "capacitive_load_unit" in library.complex:
            arguments, line = library.complex["capacitive_load_unit"]
            if len(arguments) != 2 or arguments[1].lower() not in FF_PER_UNIT:
                self.error(line, f"capacitive_load_unit({', '.join(arguments)}) is not understood")
            self.ff_per_unit = number(path, line, arguments[0], "capacitive_load_unit") \
                * FF_PER_UNIT[arguments[1].lower()]

        cells = [group for group in library.groups if group.kind == "cell"]
        if not cells:
            raise ViewError(f"{path}: no cell in library {self.library}")
        if len(cells) > 1:
            raise ViewError(f"{path}: {len(cells)} cells in library {self.library}, not one")
        cell = cells[0]
        if not cell.names:
            self.error(cell.line, "cell group without a name")
        self.cell = cell.names[0]

        # Pins and buses
        bus_types = {}
        for group in library.groups + cell.groups:
            if group.kind == "type" and group.names:
                bus_types[group.names[0]] = group
        self.pins = {}
        for group in cell.groups:
            if group.kind in ("pin", "pg_pin"):
                self.add_pin(group, {})
            elif group.kind == "bus":
                self.add_bus(group, bus_types)

    def error(self, line, message):
        raise ViewError(f"{self.path}:{line}: {message}")

    def add_bus(self, group, bus_types):
        bus = self.add_pin(group, {})[0]
        type_name = group.value("bus_type")
        if type_name is not None:
            if type_name not in bus_types:
                self.error(group.simple["bus_type"][1], f"bus type {type_name} is not defined")
            bus_type = bus_types[type_name]
            bus.attributes["bits"] = ("text", f"[{bus_type.value('bit_from', '?')}:"
                                              f"{bus_type.value('bit_to', '?')}]")
        inherited = {key: value for key, value in bus.attributes.items() if key != "bits"}
        for member in group.groups:
            if member.kind == "pin":
                self.add_pin(member, inherited)

    def add_pin(self, group, inherited):
        if not group.names:
            self.error(group.line, f"{group.kind} group without a name")
        pins = []
        for name in group.names:
            if name in self.pins:
                self.error(group.line, f"pin {name} appears a second time")
            pin = self.pins[name] = LibertyPin(name)
            pin.attributes.update(inherited)
            self.read_attributes(group, pin)
            self.read_arcs(group, pin)
            pins.append(pin)
        return pins

    def read_attributes(self, group, pin):
        for key in ("direction", "clock", "pg_type"):
            if key in group.simple:
                pin.attributes[key] = ("text", group.value(key))
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance"):
            if key in group.simple:
                value, line = group.simple[key]
                if self.ff_per_unit is None:
                    self.error(line, f"{key} without a capacitive_load_unit in the library")
                pin.attributes[key] = ("fF", number(self.path, line, value, key) * self.ff_per_unit)
        if "max_transition" in group.simple:
            value, line = group.simple["max_transition"]
            pin.attributes["max_transition"] = \
                ("ps", number(self.path, line, value, "max_transition") * self.ps_per_unit)

    def read_arcs(self, group, pin):
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            key = (timing.value("related_pin", "-"), timing.value("timing_type", "-"),
                   timing.value("timing_sense", "-"))
            occurrence = 1
            while key + (occurrence,) in pin.arcs:
                occurrence += 1
            tables = pin.arcs[key + (occurrence,)] = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                if table.kind in tables:
                    self.error(table.line, f"a second {table.kind} in one timing group")
                if "values" not in table.complex:
                    self.error(table.line, f"{table.kind} without values")
                rows, line = table.complex["values"]
                values = [number(self.path, line, text, "table value") * self.ps_per_unit
                          for row in rows for text in re.split(r"[,\s]+", row.strip()) if text]
                if not values:
                    self.error(line, f"{table.kind} has an empty values()")
                tables[table.kind] = (min(values), max(values))


# Comparison
def columns(rows, align, indent="    "):
    widths = [max(len(row[index]) for row in rows) for index in range(len(align))]
    lines = []
    for row in rows:
        cells = [cell.rjust(width) if side == "r" else cell.ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def section(report, title, rows, align):
    report.append(f"  {title} ({len(rows) - 1})")
    report.extend(columns(rows, align))


def compare_lef(old, new):
    report = []
    macro_rows = [("field", "old", "new")]
    for field, old_value, new_value in (("CLASS", old.macro_class, new.macro_class),
                                        ("SIZE", old.size, new.size)):
        if old_value != new_value:
            macro_rows.append((field, old_value, new_value))
    obs_differs = old.obs_text != new.obs_text
    if obs_differs:
        macro_rows.append(("OBS", f"{len(old.obs_shapes)} shapes in {len(old.obs_text)} lines",
                           f"{len(new.obs_shapes)} shapes in {len(new.obs_text)} lines, "
                           "text differs"))
    if len(macro_rows) > 1:
        section(report, "macro", macro_rows, "lll")

    # Pins only in one view
    removed = sorted(set(old.pins) - set(new.pins), key=natural)
    added = sorted(set(new.pins) - set(old.pins), key=natural)
    for title, names, view in (("pins only in old", removed, old),
                               ("pins only in new", added, new)):
        if names:
            rows = [("pin", "direction", "use", "layers")]
            for name in names:
                pin = view.pins[name]
                layers = ", ".join(sorted({shape[0] for shape in pin.shapes}, key=natural)) or "-"
                rows.append((name, pin.direction, pin.use, layers))
            section(report, title, rows, "llll")

    changed_rows = [("pin", "field", "old", "new")]
    changed = 0
    for name in sorted(set(old.pins) & set(new.pins), key=natural):
        old_pin, new_pin = old.pins[name], new.pins[name]
        rows = [(name, field, old_value, new_value) for field, old_value, new_value in
                (("DIRECTION", old_pin.direction, new_pin.direction),
                 ("USE", old_pin.use, new_pin.use)) if old_value != new_value]
        if old_pin.shapes != new_pin.shapes:
            rows.append((name, "PORT", shapes_text(old_pin.shapes - new_pin.shapes),
                         shapes_text(new_pin.shapes - old_pin.shapes)))
        changed += bool(rows)
        changed_rows.extend(rows)
    if changed:
        report.append(f"  pins changed ({changed})")
        report.extend(columns(changed_rows, "llll"))

    notes = [note for note, differs in (("CLASS changed", old.macro_class != new.macro_class),
                                        ("SIZE changed", old.size != new.size),
                                        ("OBS differs", obs_differs)) if differs]
    summary = f"{len(added)} pins added, {len(removed)} removed, {changed} changed"
    return report, ", ".join([summary] + notes) + " in LEF"


def attribute_text(attribute, sign=""):
    if attribute is None:
        return "-"
    unit, value = attribute
    if unit == "ps":
        return f"{value:{sign}.2f} ps"
    if unit == "fF":
        return f"{value:{sign}.4f} fF"
    return value


def attribute_differs(old, new, tolerance_ps):
    if old is None or new is None or old[0] != new[0]:
        return old != new
    unit = old[0]
    if unit == "text":
        return old[1] != new[1]
    tolerance = tolerance_ps if unit == "ps" else CAPACITANCE_TOLERANCE_FF
    return abs(new[1] - old[1]) > tolerance


def arc_cells(key):
    related_pin, timing_type, sense, occurrence = key
    if occurrence > 1:
        timing_type = f"{timing_type} ({occurrence})"
    return [related_pin, timing_type, sense]


def compare_liberty(old, new, tolerance_ps):
    report = []
    if (old.time_unit, old.ff_per_unit) != (new.time_unit, new.ff_per_unit):
        report.append(f"  units: old time {old.time_unit}, capacitance {old.ff_per_unit} fF; "
                      f"new time {new.time_unit}, capacitance {new.ff_per_unit} fF")

    removed = sorted(set(old.pins) - set(new.pins), key=natural)
    added = sorted(set(new.pins) - set(old.pins), key=natural)
    for title, names, view in (("pins only in old", removed, old),
                               ("pins only in new", added, new)):
        if names:
            rows = [("pin", "direction", "arcs")]
            for name in names:
                pin = view.pins[name]
                direction = attribute_text(pin.attributes.get("direction"))
                rows.append((name, direction, str(len(pin.arcs))))
            section(report, title, rows, "llr")

    common = sorted(set(old.pins) & set(new.pins), key=natural)
    attribute_rows = [("pin", "attribute", "old", "new", "difference")]
    changed_pins = set()
    arcs_removed = [("pin", "related_pin", "timing_type", "timing_sense")]
    arcs_added = [("pin", "related_pin", "timing_type", "timing_sense")]
    arc_rows = [("pin", "related_pin", "timing_type", "timing_sense", "table",
                 "old_ps", "new_ps", "difference_ps", "old_min_ps", "new_min_ps")]
    arcs_changed = 0
    for name in common:
        old_pin, new_pin = old.pins[name], new.pins[name]
        for key in sorted(set(old_pin.attributes) | set(new_pin.attributes)):
            old_value, new_value = old_pin.attributes.get(key), new_pin.attributes.get(key)
            if attribute_differs(old_value, new_value, tolerance_ps):
                difference = "-"
                if old_value and new_value and old_value[0] == new_value[0] != "text":
                    difference = attribute_text((old_value[0], new_value[1] - old_value[1]), "+")
                attribute_rows.append((name, key, attribute_text(old_value),
                                       attribute_text(new_value), difference))
                changed_pins.add(name)

        for key in sorted(set(old_pin.arcs) - set(new_pin.arcs)):
            arcs_removed.append(tuple([name] + arc_cells(key)))
        for key in sorted(set(new_pin.arcs) - set(old_pin.arcs)):
            arcs_added.append(tuple([name] + arc_cells(key)))
        for key in sorted(set(old_pin.arcs) & set(new_pin.arcs)):
            old_tables, new_tables = old_pin.arcs[key], new_pin.arcs[key]
            rows = []
            for table in TABLES:
                old_range, new_range = old_tables.get(table), new_tables.get(table)
                if old_range is None and new_range is None:
                    continue
                if old_range is None or new_range is None:
                    present = old_range or new_range
                    cells = ["-", f"{present[1]:.2f}", "-", "-", f"{present[0]:.2f}"]
                    if old_range:
                        cells = [f"{present[1]:.2f}", "-", "-", f"{present[0]:.2f}", "-"]
                    rows.append([name] + arc_cells(key) + [table] + cells)
                elif abs(new_range[1] - old_range[1]) > tolerance_ps:
                    rows.append([name] + arc_cells(key) + [
                        table, f"{old_range[1]:.2f}", f"{new_range[1]:.2f}",
                        f"{new_range[1] - old_range[1]:+.2f}", f"{old_range[0]:.2f}",
                        f"{new_range[0]:.2f}"])
            arcs_changed += bool(rows)
            arc_rows.extend(tuple(row) for row in rows)

    if len(attribute_rows) > 1:
        section(report, "pin attributes changed", attribute_rows, "llrrr")
    if len(arcs_removed) > 1:
        section(report, "arcs only in old", arcs_removed, "llll")
    if len(arcs_added) > 1:
        section(report, "arcs only in new", arcs_added, "llll")
    if arcs_changed:
        report.append(f"  arcs changed ({arcs_changed})")
        report.extend(columns(arc_rows, "lllllrrrrr"))

    summary = (f"{len(added)} pins added, {len(removed)} removed, {len(changed_pins)} changed, "
               f"{len(arcs_added) - 1} arcs added, {len(arcs_removed) - 1} removed, "
               f"{arcs_changed} changed")
    return report, summary


def compare(options):
    if len(options.old_lib) != len(options.new_lib):
        raise ViewError(f"{len(options.old_lib)} --old-lib files "
                        f"but {len(options.new_lib)} --new-lib files")
    if options.tolerance_ps < 0:
        raise ViewError("--tolerance-ps is negative")

    old_lef, new_lef = LefView(options.old_lef), LefView(options.new_lef)
    pairs = [(LibertyView(old_path), LibertyView(new_path))
             for old_path, new_path in zip(options.old_lib, options.new_lib)]

    # One cell in every view
    cells = [(old_lef.path, "MACRO", old_lef.macro), (new_lef.path, "MACRO", new_lef.macro)]
    for old, new in pairs:
        cells += [(old.path, "cell", old.cell), (new.path, "cell", new.cell)]
    if len({cell for _, _, cell in cells}) > 1:
        listing = "; ".join(f"{path} has {kind} {cell}" for path, kind, cell in cells)
        raise ViewError(f"the views are of different cells: {listing}")
    cell = old_lef.macro

    report = [f"ports of {cell}: {old_lef.path} against {new_lef.path}"]
    for old, new in pairs:
        report.append(f"  {old.path} against {new.path}")
    report.append(f"tolerance {options.tolerance_ps:g} ps on the largest value of each timing "
                  f"table and on max_transition, {CAPACITANCE_TOLERANCE_FF:g} fF on capacitance")

    # Sections
    report += ["", "LEF"]
    lef_report, lef_summary = compare_lef(old_lef, new_lef)
    report += lef_report or ["  no differences"]

    summaries = [lef_summary]
    for old, new in pairs:
        corner = old.corner if old.corner == new.corner else f"{old.corner} against {new.corner}"
        report += ["", f"Liberty {corner}"]
        liberty_report, liberty_summary = compare_liberty(old, new, options.tolerance_ps)
        report += liberty_report or ["  no differences"]
        summaries.append(f"{liberty_summary} at {corner}")

    summary = "ports: " + "; ".join(summaries)
    report += ["", summary]
    return report, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lib", action="append", default=[])
    parser.add_argument("--new-lib", action="append", default=[])
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # A failed comparison removes the report, so that an earlier one is not read as its result.
    try:
        report, summary = compare(options)
        temporary = options.output + ".partial"
        with open(temporary, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
        os.replace(temporary, options.output)
    except (ViewError, OSError) as error:
        for path in (options.output, options.output + ".partial"):
            if os.path.isfile(path):
                os.remove(path)
        print(f"compare_views: {error}", file=sys.stderr)
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
