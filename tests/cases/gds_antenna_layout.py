import sys

import klayout.db as db

LAYERS = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
          "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20)}

# GATE AND ITS LONG WIRE
# A 0.15 um2 gate, contacted up to a 200 um met2 wire with a met3 stub at its far end
GATE = [("diff", 0, 0, 1000, 1000), ("poly", 450, -200, 600, 1200), ("poly", 350, 1200, 700, 1550),
        ("licon", 440, 1300, 610, 1470), ("li1", 400, 1250, 650, 1520), ("mcon", 440, 1300, 610, 1470),
        ("met1", 380, 1240, 670, 1530), ("via", 450, 1310, 600, 1460), ("met2", 400, 1260, 200400, 1400),
        ("via2", 200100, 1265, 200250, 1395), ("met3", 199900, 1200, 200400, 1500)]

# DIODE
# 1 um2 of diffusion, contacted up to met1
DIODE = [("diff", 3000, -3000, 4000, -2000), ("licon", 3400, -2600, 3570, -2430),
         ("li1", 3300, -2700, 3700, -2300), ("mcon", 3400, -2600, 3570, -2430),
         ("met1", 3300, -2700, 3700, -2300)]

# Joined on met1, below the long wire
BELOW = [("met1", 380, -2700, 670, 1530), ("met1", 380, -2700, 3700, -2300)]

# Joined through a met3 bridge, above the long wire
ABOVE = [("via", 3400, -2600, 3550, -2450), ("met2", 3300, -2700, 3700, -2300),
         ("via2", 3400, -2600, 3550, -2450), ("met3", 3300, -2700, 3700, 1450),
         ("via2", 3420, 1265, 3570, 1395)]

CASES = {"bare": GATE, "diode_below": GATE + DIODE + BELOW, "diode_above": GATE + DIODE + ABOVE}


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for name, left, bottom, right, top_edge in shapes:
        top.shapes(layout.layer(*LAYERS[name])).insert(db.Box(left, bottom, right, top_edge))
    layout.write(path)


for case, shapes in CASES.items():
    write(f"{sys.argv[1]}/{case}.gds", shapes)
