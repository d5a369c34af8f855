import klayout.db as db

# gds, cell, free_layer and out are set by klayout -rd
layout = db.Layout()
layout.read(gds)
cells = [top.name for top in layout.top_cells()]
lines = [["cells", "gds", " ".join(cells)]]
top = layout.cell(cell)

if top is not None:
    box = top.bbox()
    lines.append(["outline", "gds", str(box.left), str(box.bottom), str(box.right), str(box.top)])

    # pin labels of the top cell, on the text purpose of each metal
    names = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 25:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                names.add(shape.text_string)
    for name in sorted(names):
        lines.append(["label", "gds", name])

    # shapes on the layer left to the chip, in the whole hierarchy
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == int(free_layer):
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
    lines.append(["free_layer_shapes", "gds", str(count)])

with open(out, "w") as handle:
    for line in lines:
        handle.write("\t".join(line) + "\n")
