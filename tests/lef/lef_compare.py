import collections
import sys
from decimal import Decimal, InvalidOperation

HEADER = ("# written by tests/lef/lef_compare.py from release 1.4's hand-off LEF "
          "(commit d45af7b, tmcc_top.lef of make handoff)")
LIBRARY_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
POWER_USES = ("POWER", "GROUND")
FIELDS = {"library": 3, "macro": 3, "pin": 4, "port": None, "obs": 2, "count": 3}
PLAN_HEADER = "# written by flow/compact/pin_plan.py: pin centres on the die edge (um)"
PLAN_COLUMNS = "name\tedge\tlayer\tx\ty"
EDGES = ("west", "east", "south", "north")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SIGNAL_TOP = "Metal5"
SUPPLY_LAYER = "TopMetal1"


class LefError(Exception):
    pass


class Lef:
    def __init__(self, text):
        self.words = [(number, word) for number, line in enumerate(text.splitlines(), 1)
                      for word in line.split("#")[0].split()]
        self.position = 0
        self.line = 0
        self.database = None
        self.library = {}
        self.macro = {}
        self.pins = []
        self.obs_layers = set()
        self.antenna = 0
        self.obs_shapes = 0
        self.read()

    def fail(self, message):
        raise LefError(f"line {self.line}: {message}")

    def word(self):
        if self.position == len(self.words):
            raise LefError("the file ends before END LIBRARY")
        self.line, word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.word()) != ";":
            words.append(word)
        return words

    # coordinates in database units, written back in microns
    def units(self, word):
        if self.database is None:
            self.fail(f"{word} comes before UNITS DATABASE MICRONS")
        try:
            value = Decimal(word) * self.database
            on_grid = value.is_finite() and value == value.to_integral_value()
        except InvalidOperation:
            self.fail(f"{word} is not a number")
        if not on_grid:
            self.fail(f"{word} is not on the grid of {self.database} units a micron")
        return int(value)

    def text(self, units):
        return format(Decimal(units) / self.database, "f")

    def microns(self, *words):
        return " ".join(self.text(self.units(word)) for word in words)

    def read(self):
        while (word := self.word()) != "END":
            if word in LIBRARY_KEYS and word not in self.library:
                words = self.statement()
                if len(words) != 1:
                    self.fail(f"{word} takes one value")
                self.library[word] = words[0]
            elif word == "UNITS" and self.database is None:
                self.read_units()
            elif word == "MACRO" and not self.macro:
                self.read_macro(self.word())
            else:
                self.fail(f"{word} is not understood here")
        if self.word() != "LIBRARY":
            self.fail("END without LIBRARY")
        if self.position != len(self.words):
            self.word()
            self.fail("words after END LIBRARY")
        if not self.macro:
            raise LefError("no MACRO")

    def read_units(self):
        while (word := self.word()) != "END":
            words = self.statement()
            if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS" or not words[1].isdigit():
                self.fail(f"{word} {' '.join(words)} is not understood in UNITS")
            self.database = int(words[1])
        if self.word() != "UNITS" or not self.database:
            self.fail("UNITS without DATABASE MICRONS")

    def read_macro(self, name):
        self.macro["name"] = name
        while (word := self.word()) != "END":
            if word in MACRO_KEYS and word not in self.macro:
                self.macro[word] = self.macro_value(word, self.statement())
            elif word == "PIN":
                self.read_pin(self.word())
            elif word == "OBS":
                shapes = self.read_shapes()
                self.obs_shapes += len(shapes)
                self.obs_layers.update(shape.split()[0] for shape in shapes)
            else:
                self.fail(f"{word} is not understood in MACRO {name}")
        if self.word() != name:
            self.fail(f"MACRO {name} ends with another name")

    def macro_value(self, key, words):
        if key == "FOREIGN" and len(words) in (1, 3, 4):
            return " ".join([words[0], self.microns(*words[1:3])] + words[3:]).strip()
        if key == "ORIGIN" and len(words) == 2:
            return self.microns(*words)
        if key == "SIZE" and len(words) == 3 and words[1] == "BY":
            return self.microns(words[0], words[2])
        if key in ("CLASS", "SYMMETRY", "SITE") and words:
            return " ".join(words)
        self.fail(f"{key} {' '.join(words)} is not understood")

    def read_pin(self, name):
        if any(pin["name"] == name for pin in self.pins):
            self.fail(f"PIN {name} given twice")
        pin = {"name": name, "DIRECTION": "-", "USE": "-", "ports": []}
        while (word := self.word()) != "END":
            if word.startswith("ANTENNA"):
                self.statement()
                self.antenna += 1
            elif word in ("DIRECTION", "USE") and pin[word] == "-":
                words = self.statement()
                if not words:
                    self.fail(f"{word} without a value")
                pin[word] = " ".join(words)
            elif word == "PORT":
                shapes = self.read_shapes()
                if not shapes:
                    self.fail(f"a PORT of {name} has no shape")
                pin["ports"].append(tuple(sorted(shapes)))
            else:
                self.fail(f"{word} is not understood in PIN {name}")
        if self.word() != name:
            self.fail(f"PIN {name} ends with another name")
        self.pins.append(pin)

    # the shapes of a PORT or of OBS, up to its END
    def read_shapes(self):
        layer = None
        shapes = []
        while (word := self.word()) != "END":
            words = self.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "RECT" and layer and len(words) == 4:
                x1, y1, x2, y2 = (self.units(value) for value in words)
                corners = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                shapes.append(f"{layer} RECT {' '.join(self.text(value) for value in corners)}")
            elif word == "POLYGON" and layer and len(words) >= 6 and len(words) % 2 == 0:
                shapes.append(f"{layer} POLYGON {self.microns(*words)}")
            else:
                self.fail(f"{word} {' '.join(words)} is not understood in PORT or OBS")
        return shapes

    def rows(self):
        rows = [("library", key, self.library.get(key, "-")) for key in LIBRARY_KEYS]
        rows.append(("library", "DATABASE", str(self.database)))
        rows.append(("macro", "MACRO", self.macro["name"]))
        rows += [("macro", key, self.macro.get(key, "-")) for key in MACRO_KEYS]
        for pin in self.pins:
            rows.append(("pin", pin["name"], pin["DIRECTION"], pin["USE"]))
            rows += sorted(("port", pin["name"]) + port for port in pin["ports"])
        rows += [("obs", layer) for layer in sorted(self.obs_layers)]
        rows.append(("count", "antenna", str(self.antenna)))
        rows.append(("count", "obs_shapes", str(self.obs_shapes)))
        return rows


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise LefError("the file is empty")
    return Lef(text).rows()


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise LefError("line 1: the header is not the one that write gives")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        row = tuple(line.split("\t"))
        size = FIELDS.get(row[0], 0)
        if "" in row or (len(row) < 3 if size is None else len(row) != size):
            raise LefError(f"line {number}: not a row of the table")
        rows.append(row)
    if not any(row[0] == "pin" for row in rows):
        raise LefError("the table has no pin")
    return rows


def show(row):
    return " ".join(row[1:])


def compare(lef, table):
    power = {row[1] for row in lef + table if row[0] == "pin" and row[3] in POWER_USES}
    classes = [
        ("library", lambda row: row[0] == "library"),
        ("macro", lambda row: row[0] == "macro"),
        ("signal pins", lambda row: row[0] == "pin" and row[3] not in POWER_USES),
        ("signal ports", lambda row: row[0] == "port" and row[1] not in power),
        ("power pins", lambda row: row[0] == "pin" and row[3] in POWER_USES),
        ("power ports", lambda row: row[0] == "port" and row[1] in power),
        ("obs layers", lambda row: row[0] == "obs"),
    ]
    failed = [name for name, belongs in classes
              if not same_rows(name, [row for row in table if belongs(row)], [row for row in lef if belongs(row)])]
    print_counts(lef, table)
    return failed


def same_rows(name, expected, found, source="the table"):
    if found == expected:
        listing = f" ({', '.join(show(row) for row in expected)})" if len(expected) <= 8 else ""
        print(f"{name}: {len(expected)} equal{listing}")
        return True
    missing = list((collections.Counter(expected) - collections.Counter(found)).elements())
    extra = list((collections.Counter(found) - collections.Counter(expected)).elements())
    if not missing and not extra:
        first = next(index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1])
        print(f"{name}: FAIL, the same {len(expected)} in another order, first at {show(expected[first])}")
        return False
    parts = [f"{len(missing)} of {len(expected)} only in {source}"]
    if missing:
        parts[0] += f" (first {show(missing[0])})"
    parts.append(f"{len(extra)} only in the LEF")
    if extra:
        parts[1] += f" (first {show(extra[0])})"
    print(f"{name}: FAIL, {', '.join(parts)}")
    return False


# antenna figures follow the routing and OBS shapes may be drawn otherwise, so both are only counted
def print_counts(lef, table):
    counts = {side: {row[1]: row[2] for row in rows if row[0] == "count"} for side, rows in (("lef", lef), ("table", table))}
    for key, label in (("antenna", "antenna statements"), ("obs_shapes", "obs shapes")):
        print(f"{label}: {counts['lef'].get(key, '-')} in the LEF, {counts['table'].get(key, '-')} in the table, not compared")


def plain(value):
    return format(value.normalize(), "f")


def read_plan(path, database):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != PLAN_HEADER:
        raise LefError("line 1: the header is not the one that pin_plan.py gives")
    words = lines[1].split() if len(lines) > 1 else []
    if len(words) != 6 or words[:2] != ["#", "die"] or words[3] != "by" or words[5] != "um":
        raise LefError("line 2: not '# die WIDTH by HEIGHT um'")
    if len(lines) < 3 or lines[2] != PLAN_COLUMNS:
        raise LefError("line 3: not the column names " + PLAN_COLUMNS.replace("\t", ", "))

    def number(word, line):
        try:
            value = Decimal(word)
            on_grid = value.is_finite() and (value * database) == (value * database).to_integral_value()
        except InvalidOperation:
            raise LefError(f"line {line}: {word} is not a number") from None
        if not on_grid:
            raise LefError(f"line {line}: {word} is not on the grid of {database} units a micron")
        return value

    die = (number(words[2], 2), number(words[4], 2))
    if min(die) <= 0:
        raise LefError("line 2: the die has no area")
    plan = {}
    for line, text in enumerate(lines[3:], 4):
        fields = text.split("\t")
        if len(fields) != 5 or "" in fields:
            raise LefError(f"line {line}: not a row of the plan")
        name, edge, layer = fields[:3]
        x, y = number(fields[3], line), number(fields[4], line)
        if name in plan:
            raise LefError(f"line {line}: {name} is planned twice")
        if edge not in EDGES:
            raise LefError(f"line {line}: {edge} is no edge")
        across, along, extent = (x, y, die[1]) if edge in ("west", "east") else (y, x, die[0])
        if across != {"west": 0, "east": die[0], "south": 0, "north": die[1]}[edge] or not 0 < along < extent:
            raise LefError(f"line {line}: {name} at {plain(x)} {plain(y)} is not on the {edge} edge of the die")
        plan[name] = (edge, layer, x, y)
    if not plan:
        raise LefError("the plan has no pin")
    return die, plan


# layer, kind and bounding box of a shape row
def shape(text):
    words = text.split()
    values = [Decimal(word) for word in words[2:]]
    return words[0], words[1], (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


def shapes(rows, names):
    found = {name: [] for name in names}
    for row in rows:
        if row[0] == "port" and row[1] in found:
            found[row[1]] += [shape(text) for text in row[2:]]
    return found


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 < 0 or y1 < 0 or x2 > die[0] or y2 > die[1]:
        return "outside the die"
    touched = [edge for edge, touches in zip(EDGES, (x1 == 0, x2 == die[0], y1 == 0, y2 == die[1])) if touches]
    if len(touched) != 1:
        return "off the die edge" if not touched else "in a corner of the die"
    return touched[0]


# centre along the edge, length along it and depth into the die
def measure(box, edge):
    x1, y1, x2, y2 = box
    if edge in ("west", "east"):
        return (y1 + y2) / 2, y2 - y1, x2 - x1
    return (x1 + x2) / 2, x2 - x1, y2 - y1


def placement(pin_shapes, die):
    if len(pin_shapes) != 1:
        return None, f"with {len(pin_shapes)} shapes"
    layer, kind, box = pin_shapes[0]
    if kind != "RECT":
        return None, f"with a {kind} on {layer}"
    edge = edge_of(box, die)
    if edge not in EDGES:
        return None, f"{edge} on {layer}"
    return (edge, layer) + measure(box, edge), None


def on_edge(edge):
    return f"on the {edge} edge" if edge in EDGES else edge


def axis(edge):
    return "y" if edge in ("west", "east") else "x"


def plan_problem(found, problem, planned, size):
    edge, layer, x, y = planned
    if not found:
        return f"{problem}, planned on {layer} {on_edge(edge)}"
    centre = y if edge in ("west", "east") else x
    if found[1] != layer:
        return f"on {found[1]}, planned on {layer}"
    if found[0] != edge:
        return f"{on_edge(found[0])}, planned {on_edge(edge)}"
    if found[2] != centre:
        return f"centre at {axis(edge)} {plain(found[2])}, planned {plain(centre)}"
    if found[3:] != size:
        return f"{plain(found[3])} by {plain(found[4])} um, the table's pins {plain(size[0])} by {plain(size[1])} um"
    return None


def report(name, problems, passed):
    if not problems:
        print(f"{name}: {passed}")
        return True
    print(f"{name}: FAIL, {'; '.join(problems)}")
    return False


def by_edge(placements):
    counts = collections.Counter(found[0] for found in placements if found)
    return ", ".join(f"{edge} {counts[edge]}" for edge in EDGES if counts[edge])


def compare_plan(lef, plan_die, plan, table):
    failed = []

    def check(name, passed):
        if not passed:
            failed.append(name)

    check("library", same_rows("library", [row for row in table if row[0] == "library"],
                               [row for row in lef if row[0] == "library"]))
    size = ("macro", "SIZE", f"{plain(plan_die[0])} {plain(plan_die[1])}")
    check("macro", same_rows("macro", [size if row[1] == "SIZE" else row for row in table if row[0] == "macro"],
                             [row for row in lef if row[0] == "macro"], "the table with the plan's SIZE"))

    # signal pins by name, direction and use
    lef_signals = sorted(row for row in lef if row[0] == "pin" and row[3] not in POWER_USES)
    table_signals = sorted(row for row in table if row[0] == "pin" and row[3] not in POWER_USES)
    check("signal pins", same_rows("signal pins", table_signals, lef_signals))

    table_die = tuple(Decimal(value) for value in next(row[2] for row in table if row[1] == "SIZE").split())
    table_places = {name: placement(found, table_die)
                    for name, found in shapes(table, [row[1] for row in table_signals]).items()}
    sizes = {found[3:] for found, problem in table_places.values() if found}
    if len(sizes) != 1 or any(problem for found, problem in table_places.values()):
        raise LefError("the table's signal pins are not all one rectangle of one size on a die edge")
    pin_size = sizes.pop()

    # the LEF's shapes are judged on the plan's die, so a wrong SIZE fails the macro section alone
    lef_shapes = shapes(lef, [row[1] for row in lef_signals])
    lef_places = {name: placement(found, plan_die) for name, found in lef_shapes.items()}

    # signal ports at the plan's places
    problems = []
    missing = [name for name in plan if name not in lef_places]
    extra = [name for name in lef_places if name not in plan]
    moved = [f"{name} {problem}" for name in plan if name in lef_places
             if (problem := plan_problem(*lef_places[name], plan[name], pin_size))]
    if moved:
        problems.append(f"{len(moved)} of {len(plan)} not as planned (first {moved[0]})")
    if missing:
        problems.append(f"{len(missing)} planned but not in the LEF (first {missing[0]})")
    if extra:
        problems.append(f"{len(extra)} in the LEF but not planned (first {extra[0]})")
    check("signal ports", report("signal ports", problems,
                                 f"{len(plan)} as planned ({by_edge(found for found, _ in lef_places.values())})"))

    # edge and layer of each pin as in the table, positions aside
    common = [name for name in table_places if name in lef_places]
    differ = []
    for name in common:
        found, problem = lef_places[name]
        expected = table_places[name][0]
        if not found or found[:2] != expected[:2]:
            where = f"on {found[1]} {on_edge(found[0])}" if found else problem
            differ.append(f"{name} {where}, the table on {expected[1]} {on_edge(expected[0])}")
    problems = []
    if differ:
        problems.append(f"{len(differ)} of {len(common)} not on the table's edge and layer (first {differ[0]})")
    check("signal edges", report("signal edges", problems,
                                 f"{len(common)} on the table's edge and layer"))

    # order along each edge: west and east from the south end, south and north from the west end
    problems = []
    orders = []
    for edge in EDGES:
        names = [name for name in common if table_places[name][0][0] == edge
                 and lef_places[name][0] and lef_places[name][0][0] == edge]
        if not names:
            continue
        expected = sorted(names, key=lambda name: table_places[name][0][2])
        found = sorted(names, key=lambda name: lef_places[name][0][2])
        orders.append(f"{edge} {len(names)}")
        if found != expected:
            index = next(index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1])
            start = "south" if edge in ("west", "east") else "west"
            problems.append(f"{edge} edge has {found[index]} where the table has {expected[index]}, "
                            f"{index + 1} of {len(names)} from the {start} end")
    check("signal order", report("signal order", problems,
                                 f"{', '.join(orders)} in the table's order"))

    # signal shapes up to Metal5
    signal_shapes = [(name, found) for name, pin_shapes in lef_shapes.items() for found in pin_shapes]
    layers = sorted({found[0] for _, found in signal_shapes},
                    key=lambda layer: METALS.index(layer) if layer in METALS else len(METALS))
    high = [f"{name} on {found[0]}" for name, found in signal_shapes
            if found[0] not in METALS or METALS.index(found[0]) > METALS.index(SIGNAL_TOP)]
    problems = [f"{len(high)} of {len(signal_shapes)} shapes above {SIGNAL_TOP} (first {high[0]})"] if high else []
    check("signal layers", report("signal layers", problems,
                                  f"{len(signal_shapes)} shapes on {', '.join(layers)}, none above {SIGNAL_TOP}"))

    # supply pins only as TopMetal1 shapes on the north and south edges
    table_supplies = sorted(row for row in table if row[0] == "pin" and row[3] in POWER_USES)
    lef_supplies = sorted(row for row in lef if row[0] == "pin" and row[3] in POWER_USES)
    check("power pins", same_rows("power pins", table_supplies, lef_supplies))
    problems = []
    summary = []
    stray = []
    total = 0
    for name, pin_shapes in shapes(lef, [row[1] for row in lef_supplies]).items():
        edges = collections.Counter()
        for layer, kind, box in pin_shapes:
            edge = edge_of(box, plan_die)
            edges[edge] += 1
            if layer != SUPPLY_LAYER or edge not in ("north", "south"):
                stray.append(f"{name} on {layer} {on_edge(edge)}")
        total += len(pin_shapes)
        summary.append(f"{name} {edges['north']} north and {edges['south']} south")
        problems += [f"{name} has no shape on the {edge} edge" for edge in ("north", "south") if not edges[edge]]
    if stray:
        problems.insert(0, f"{len(stray)} of {total} shapes not on {SUPPLY_LAYER} at the north or south edge "
                           f"(first {stray[0]})")
    check("power ports", report("power ports", problems,
                                f"{total} shapes on {SUPPLY_LAYER} ({', '.join(summary)})"))

    check("obs layers", same_rows("obs layers", [row for row in table if row[0] == "obs"],
                                  [row for row in lef if row[0] == "obs"]))
    print_counts(lef, table)
    return failed


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "plan":
        main_plan(*sys.argv[2:])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        print("usage: lef_compare.py write|check LEF TABLE, or lef_compare.py plan LEF PLAN TABLE")
        sys.exit(2)
    mode, lef_path, table_path = sys.argv[1:]

    try:
        lef = read_lef(lef_path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF COMPARE FAIL: {lef_path}: {error}")
        sys.exit(1)

    if mode == "write":
        with open(table_path, "w") as handle:
            handle.write("\n".join([HEADER] + ["\t".join(row) for row in lef]) + "\n")
        print(f"wrote {table_path}: {len(lef)} rows from {lef_path}")
        return

    try:
        table = read_table(table_path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF COMPARE FAIL: {table_path}: {error}")
        sys.exit(1)
    failed = compare(lef, table)
    if failed:
        print(f"LEF COMPARE FAIL: {lef_path} differs from {table_path} in {', '.join(failed)}")
        sys.exit(1)
    pins = sum(row[0] == "pin" for row in table)
    shapes = sum(len(row) - 2 for row in table if row[0] == "port")
    layers = sum(row[0] == "obs" for row in table)
    print(f"LEF COMPARE PASS: {lef_path} matches {table_path} in {pins} pins, {shapes} port shapes, "
          f"{layers} OBS layers and the outline")



def main_plan(lef_path, plan_path, table_path):
    try:
        lef = read_lef(lef_path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF COMPARE FAIL: {lef_path}: {error}")
        sys.exit(1)
    try:
        table = read_table(table_path)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF COMPARE FAIL: {table_path}: {error}")
        sys.exit(1)
    database = int(next(row[2] for row in lef if row[1] == "DATABASE"))
    try:
        die, plan = read_plan(plan_path, database)
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"LEF COMPARE FAIL: {plan_path}: {error}")
        sys.exit(1)

    try:
        failed = compare_plan(lef, die, plan, table)
    except LefError as error:
        print(f"LEF COMPARE FAIL: {table_path}: {error}")
        sys.exit(1)
    if failed:
        print(f"LEF COMPARE FAIL: {lef_path} differs from {plan_path} and {table_path} in {', '.join(failed)}")
        sys.exit(1)
    supplies = sum(row[0] == "pin" and row[3] in POWER_USES for row in table)
    layers = sum(row[0] == "obs" for row in table)
    print(f"LEF COMPARE PASS: {lef_path} matches {plan_path} in the outline and {len(plan)} signal pin places, "
          f"and {table_path} in the signal pins' names, edges, layers and order, {supplies} supply pins "
          f"and {layers} OBS layers")


if __name__ == "__main__":
    main()
