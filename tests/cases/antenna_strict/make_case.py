# ============================================================================
# make_case.py : small layouts for the strict antenna check
# ============================================================================
#
# $PYTHON_EXE tests/cases/antenna_strict/make_case.py OUT.gds
#
# Four gates, each of 0.13 x 1.00 um (0.13 um2), whose poly is taken up
# through Cont, Metal1 and Via1 to a Metal2 plate:
#   open    a 10 x 4 um plate and nothing else (ratio about 310 on Metal2)
#   small   a 2 x 4 um plate (ratio about 63), within the limit
#   diode   the open plate, with a diffusion joined to it on Metal1
#   high    the open plate, with a diffusion joined to it only through
#           Metal3, so that on Metal2 the gate has no diffusion
# The check must name open and high, on Metal2, and neither small nor diode.

import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Metal2_text": (10, 25),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))


def stack(x, y, upto):
    """Cont or Via squares with their metal pads at x y, from Metal1 up"""
    box("Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box("Via1", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box("Metal2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if upto == "Metal3":
        box("Via2", x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box("Metal3", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate(x, name, plate_width):
    """A gate at x, its poly to a Metal2 plate; returns the plate's corner"""
    box("Activ", x, 0.0, x + 2.0, 1.0)
    box("GatPoly", x + 0.9, -0.5, x + 1.03, 1.9)
    box("GatPoly", x + 0.8, 1.9, x + 1.2, 2.3)
    box("Cont", x + 0.92, 2.02, x + 1.08, 2.18)
    box("Metal1", x + 0.8, 1.9, x + 1.2, 2.3)
    box("Via1", x + 0.905, 2.005, x + 1.095, 2.195)
    box("Metal2", x + 0.8, 1.9, x + 0.8 + plate_width, 5.9)
    top.shapes(index["Metal2_text"]).insert(db.DText(name, db.DTrans(db.DVector(x + 1.0, 3.0))))


def diffusion(x, y):
    """A diffusion of 1 x 1 um with a contact and a Metal1 pad"""
    box("Activ", x, y, x + 1.0, y + 1.0)
    box("Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box("Metal1", x + 0.3, y + 0.3, x + 0.7, y + 0.7)


gate(0.0, "open", 10.0)
gate(20.0, "small", 2.0)

gate(40.0, "diode", 10.0)
diffusion(45.0, -3.0)
box("Metal1", 45.3, -2.7, 45.7, 2.3)
box("Metal1", 45.3, 1.9, 46.0, 2.3)
box("Via1", 45.7, 2.005, 45.89, 2.195)

gate(60.0, "high", 10.0)
diffusion(65.0, -3.0)
box("Metal1", 65.3, -2.7, 65.7, -1.7)
stack(65.5, -1.9, "Metal3")
box("Metal3", 65.3, -2.1, 65.7, 4.0)
box("Via2", 65.405, 3.705, 65.595, 3.895)

layout.write(sys.argv[1])
