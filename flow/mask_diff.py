import collections
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# base, change, cell, allowed and out are set by klayout -rd. two equal files pass with no mask, as a
# rebuilt release should, and require_change=1 fails them where a change is expected.
failures = []
out = globals().get("out") or ""


def finish(message):
    for failure in failures[:30]:
        print("FAIL " + failure)
    if len(failures) > 30:
        print("FAIL and %d more" % (len(failures) - 30))
    if failures:
        more = " (%d faults)" % len(failures) if len(failures) > 1 else ""
        print("MASKS FAIL: " + failures[0] + more)
        if os.path.exists(out):
            os.remove(out)
        sys.exit(1)
    print("MASKS PASS: " + message)
    sys.exit(0)


for name in ("base", "change", "cell", "allowed", "out"):
    if not globals().get(name):
        failures.append("%s is not given (klayout -rd %s=...)" % (name, name))
if failures:
    finish("")
require_change = globals().get("require_change", "0") == "1"
allowed_names = set(allowed.split())

# layer names of the kit
layer_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
kit_names = {}
try:
    for node in ElementTree.parse(layer_file).getroot().iter("properties"):
        name = node.findtext("name") or ""
        source = (node.findtext("source") or "").split("@")[0].strip()
        if "." in name and "/" in source:
            number, datatype = source.split("/")
            if number.isdigit() and datatype.isdigit():
                kit_names[(int(number), int(datatype))] = tuple(name.split(".", 1))
except (OSError, ElementTree.ParseError) as error:
    failures.append("the kit's layer names were not read from %s: %s" % (layer_file, error))
if not kit_names and not failures:
    failures.append("%s names no layer" % layer_file)
unknown = allowed_names - {layer for layer, purpose in kit_names.values()}
if kit_names and unknown:
    failures.append("the kit has no layer %s" % " ".join(sorted(unknown)))
if failures:
    finish("")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        failures.append("%s was not read: %s" % (path, str(error).splitlines()[0]))
        return None, None
    top = layout.cell(cell)
    if top is None:
        failures.append("%s has no cell %s" % (path, cell))
    return layout, top


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


sides = {}
for side, path in (("base", base), ("change", change)):
    layout, top = read(path)
    sides[side] = (layout, top)
if failures:
    finish("")
(base_layout, base_top), (change_layout, change_top) = sides["base"], sides["change"]
if base_layout.dbu != change_layout.dbu:
    failures.append("database units differ: %g um in the base, %g um in the change" % (base_layout.dbu, change_layout.dbu))
    finish("")
dbu = base_layout.dbu
for side, (layout, top) in sides.items():
    print("%s %s: %d cells, %d instances in %s, %d layers" % (
        side, os.path.basename(globals()[side]), layout.cells(), top.child_instances(), cell, len(layout.layer_indexes())))

# layers of both files by number and datatype
layers = {}
for side, (layout, top) in sides.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[side] = index


def layer_index(side, key):
    return layers[key].get(side)


def own_region(side, cell_object, key):
    index = layer_index(side, key)
    return db.Region() if index is None else db.Region(cell_object.shapes(index))


def own_texts(side, cell_object, key):
    index = layer_index(side, key)
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in cell_object.shapes(index).each(db.Shapes.STexts))


cell_names = {side: [layout.cell(index).name for index in range(layout.cells())] for side, (layout, top) in sides.items()}


def instance_key(side, instance):
    name = cell_names[side][instance.cell_index]
    if instance.is_regular_array():
        return (name, instance.cplx_trans, instance.a, instance.b, instance.na, instance.nb)
    return (name, instance.cplx_trans)


def child_instances(side, cell_object):
    return collections.Counter(instance_key(side, instance) for instance in cell_object.each_inst())


# cells below the top whose own shapes or instances differ, or that one file lacks
base_cells = {base_layout.cell(index).name: base_layout.cell(index) for index in range(base_layout.cells())}
change_cells = {change_layout.cell(index).name: change_layout.cell(index) for index in range(change_layout.cells())}
changed_cells = set(base_cells) ^ set(change_cells)
for name in sorted(set(base_cells) & set(change_cells)):
    if name == cell:
        continue
    base_cell, change_cell = base_cells[name], change_cells[name]
    if child_instances("base", base_cell) != child_instances("change", change_cell):
        changed_cells.add(name)
        continue
    for key in layers:
        if (own_texts("base", base_cell, key) != own_texts("change", change_cell, key)
                or not (own_region("base", base_cell, key) ^ own_region("change", change_cell, key)).is_empty()):
            changed_cells.add(name)
            break
changed_cells.discard(cell)


def holds_changed(layout, cell_object):
    if cell_object.name in changed_cells:
        return True
    return any(layout.cell(index).name in changed_cells for index in cell_object.called_cells())


# top instances that differ, and every instance of a changed cell, give the windows in which the
# flattened layers are compared
instances = {side: child_instances(side, top) for side, (layout, top) in sides.items()}
only = {"base": instances["base"] - instances["change"], "change": instances["change"] - instances["base"]}
windows = db.Region()
for side, (layout, top) in sides.items():
    dirty = {index: holds_changed(layout, layout.cell(index)) for index in top.each_child_cell()}
    differing = {key[0] for key in only[side]}
    for instance in top.each_inst():
        if dirty[instance.cell_index] or (cell_names[side][instance.cell_index] in differing
                                          and instance_key(side, instance) in only[side]):
            windows.insert(instance.bbox())
windows.merge()
print("instances of %s: %d only in the base, %d only in the change, %d cells changed below it" % (
    cell, sum(only["base"].values()), sum(only["change"].values()), len(changed_cells)))
for side, verb in (("base", "removed"), ("change", "added")):
    by_cell = collections.Counter()
    for key, count in only[side].items():
        by_cell[key[0]] += count
    for name, count in sorted(by_cell.items()):
        print("  %s %s %d" % (name, verb, count))


def flat_region(side, key, window):
    layout, top = sides[side]
    index = layer_index(side, key)
    if index is None or window.is_empty():
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, True)) & window


def flat_texts(side, key, window):
    layout, top = sides[side]
    index = layer_index(side, key)
    texts = collections.Counter()
    if index is None or window.is_empty():
        return texts
    iterator = db.RecursiveShapeIterator(layout, top, index, window, True)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        texts[(shape.text_string, str(iterator.trans() * shape.text_trans))] += 1
        iterator.next()
    return texts


# each layer: the top's own shapes everywhere, then the whole hierarchy inside the windows
differences = []
for key in sorted(layers):
    own_difference = own_region("base", base_top, key) ^ own_region("change", change_top, key)
    window = windows + own_difference
    window.merge()
    area = 0.0
    if not window.is_empty():
        area = (flat_region("base", key, window) ^ flat_region("change", key, window)).area() * dbu * dbu
    texts = 0
    if own_texts("base", base_top, key) != own_texts("change", change_top, key) \
            or flat_texts("base", key, windows) != flat_texts("change", key, windows):
        texts = 1
    if area > 0 or texts:
        differences.append((key, area, texts))

lines = []
for (number, datatype), area, texts in differences:
    layer, purpose = kit_names.get((number, datatype), ("", ""))
    what = "%.3f um2" % area + (", texts" if texts else "")
    print("mask %d/%d %s %s: %s" % (number, datatype, layer or "(no kit name)", purpose, what))
    if not layer:
        failures.append("layer %d/%d differs and has no name in the kit" % (number, datatype))
    elif layer not in allowed_names:
        failures.append("%s %s (%d/%d) differs (%s), and only %s may" % (
            layer, purpose, number, datatype, what, " ".join(sorted(allowed_names))))
    lines.append("%d/%d %s %s" % (number, datatype, layer, purpose))
if require_change and not differences:
    failures.append("no mask differs between %s and %s" % (base, change))
if failures:
    finish("")

with open(out, "w") as handle:
    handle.write("base %s sha256 %s\n" % (base, digest(base)))
    handle.write("change %s sha256 %s\n" % (change, digest(change)))
    for line in lines:
        handle.write(line + "\n")
finish("masks that differ: %d (%s)" % (len(lines), ", ".join(line.split(" ", 1)[1] for line in lines) or "none"))
