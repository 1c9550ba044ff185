# Three inverter inputs, each on 300 um of Metal2 (ratio about 370 on a
# 0.2418 um2 gate): bare, with a diode joined on Metal2 beside the gate, and
# with a diode that only a Metal3 jump at the far end joins. The strict
# antenna count must fail the first and the third. A fourth, bare on 169 um
# (ratio about 210), is over the limit but under the standing bar.
# klayout -b -r layout.py -rd cells=STDCELL_GDS -rd output=GDS

import pya

layout = pya.Layout()
layout.read(cells)
dbu = layout.dbu
top = layout.create_cell("antenna_case")
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))


def place(name, x, y):
    cell = layout.cell(name)
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(round(x / dbu), round(y / dbu))))


def via_stack(x, y, vias):
    for layer in vias:
        box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def wire(y, length):
    # inverter input A at (0.47, 1.685) of the cell, strip to the right
    place("sg13g2_inv_1", 0.0, y)
    via_stack(0.47, y + 1.685, [via1])
    box(metal2, 0.32, y + 1.535, 0.32 + length, y + 1.835)


length = 300.0

# bare gate
wire(0.0, length)

# diode beside the gate, joined on Metal2
wire(20.0, length)
place("sg13g2_antennanp", 3.0, 20.0)
via_stack(3.0 + 0.505, 20.0 + 1.685, [via1])

# diode at the far end, joined through Metal3 only
wire(40.0, length)
end = 0.32 + length
box(metal3, end - 0.4, 40.0 + 1.535, end + 4.0, 40.0 + 1.835)
via_stack(end - 0.2, 40.0 + 1.685, [via2])
box(metal2, end + 3.5, 40.0 + 1.535, end + 5.6, 40.0 + 1.835)
via_stack(end + 3.8, 40.0 + 1.685, [via2])
place("sg13g2_antennanp", end + 4.5, 40.0)
via_stack(end + 4.5 + 0.505, 40.0 + 1.685, [via1])

# bare gate just over the limit
wire(60.0, 169.0)

layout.write(output)
