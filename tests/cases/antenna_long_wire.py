# Test input generator for tests/antenna_strict: a small GDS in which an sg13g2_inv_1's input climbs from Metal1
# to Metal4 and runs 300 um there, a cumulative ratio of about 250 on its gate, with no diode (diode=0), or with an
# sg13g2_antennanp beside the inverter joined to the wire through Metal1 to Metal4 (diode=1), or joined to it only
# through Metal5 (diode=2), which the kit's deck counts as protected and the stricter deck does not. The kit's cells
# are read from the kit at run time, not copied here.
#
# Usage: klayout -zz -r tests/cases/antenna_long_wire.py -rd out=FILE.gds -rd diode=0|1|2

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = pya.Layout()
layout.read(kit)
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50),
           ("Via4", 66), ("Metal5", 67))}


def um(value):
    return int(round(value * 1000))


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(pya.Box(um(x1), um(y1), um(x2), um(y2)))


def stack(x, y):
    # Via1 to Via3 at (x, y), with pads on Metal2 and Metal3 and the end of the Metal4 wire
    for cut in ("Via1", "Via2", "Via3"):
        box(cut, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box("Metal2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box("Metal3", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


inverter = layout.cell("sg13g2_inv_1")
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))
# Input A of sg13g2_inv_1 lies on Metal1 at (0.31, 1.52) to (0.625, 1.85)
pin_x, pin_y = 0.4675, 1.685
stack(pin_x, pin_y)
box("Metal4", pin_x - 0.1, pin_y - 0.1, pin_x + 300.0, pin_y + 0.1)

if int(diode):
    # Input A of sg13g2_antennanp lies on Metal1 at (0.38, 1.13) to (0.63, 2.68) and (0.38, 2.08) to (0.98, 2.68);
    # its cell stands 20 um further
    antenna = layout.cell("sg13g2_antennanp")
    top.insert(pya.CellInstArray(antenna.cell_index(), pya.Trans(um(20.16), 0)))
    x = 20.16 + 0.505
    if int(diode) == 1:
        stack(x, pin_y)
    else:
        # Its own stack ends on a Metal4 pad 0.5 um above the wire, and a Metal5 bridge joins the two
        stack(x, 2.5)
        box("Metal4", x - 0.2, 2.3, x + 0.2, 2.7)
        box("Via4", x - 0.095, 2.5 - 0.095, x + 0.095, 2.5 + 0.095)
        box("Via4", x - 0.095, pin_y - 0.095, x + 0.095, pin_y + 0.095)
        box("Metal5", x - 0.2, pin_y - 0.2, x + 0.2, 2.7)

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
print(f"antenna_long_wire: wrote {out} (diode={diode})")
