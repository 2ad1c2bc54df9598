# Writes a GDS from a case file of boxes, for the tests of the whole-die design rule check.
# Run in KLayout: klayout -b -r boxes_gds.py -rd boxes=CASE.boxes -rd out=CASE.gds
# Each line of the case is a layer number and a box in nm (x0 y0 x1 y1), or 'cell NAME': the boxes
# after it go into a cell NAME placed once, untransformed, in the top cell CASE ('cell CASE' goes
# back to the top). '#' starts a comment.
import pya

layout = pya.Layout()
layout.dbu = 0.00025
top = layout.create_cell("CASE")
cell = top
with open(boxes) as case:
    for line in case:
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "cell" and len(line) == 2:
            found = layout.cell(line[1])
            if found is None:
                found = layout.create_cell(line[1])
                top.insert(pya.CellInstArray(found.cell_index(), pya.Trans()))
            cell = found
            continue
        if len(line) != 5:
            raise ValueError(f"{boxes}: a line needs a layer and four coordinates: {line}")
        layer, x0, y0, x1, y1 = (int(value) for value in line)
        cell.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000))
layout.write(out)
