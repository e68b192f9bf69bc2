#!/usr/bin/env python3
import argparse

import klayout.db as db

# Layers of the kit's layer map
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


# Two gates, each on a 40 by 40 um Metal1 plate (ratio about 10,700) and each with a driver's
# diffusion on its net. The early driver joins the plate on Metal1; the late one has its own Metal1
# pad and joins through Metal2, so only the strict deck flags the late gate, and only up to Metal1.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))

    for x, late in ((0, False), (100, True)):
        # GATE ON THE PLATE
        box(ACTIV, x, 0, x + 1, 1)
        box(GATPOLY, x + 0.4, -0.5, x + 0.55, 3)
        box(CONT, x + 0.39, 2.5, x + 0.55, 2.66)
        box(METAL1, x, 2.3, x + 40, 42.3)

        # DRIVER
        # The diffusion either side of its gate is 0.9 um2, above the deck's 0.16 um2 for a diode.
        box(ACTIV, x + 50, 0, x + 52, 1)
        box(GATPOLY, x + 50.925, -0.5, x + 51.075, 1.5)
        box(CONT, x + 50.3, 0.4, x + 50.46, 0.56)
        if late:
            box(METAL1, x + 50, 0.2, x + 51, 1.2)
            box(VIA1, x + 50.3, 0.5, x + 50.49, 0.69)
            box(VIA1, x + 39.5, 2.5, x + 39.69, 2.69)
            box(METAL2, x + 39.3, 0.3, x + 50.6, 2.9)
        else:
            box(METAL1, x + 39, 0.2, x + 51, 2.5)
    layout.write(args.gds)

    die = top.dbbox().enlarged(10, 10)
    with open(args.def_path, "w") as channel:
        channel.write("VERSION 5.8 ;\nDESIGN antenna_case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                      f"DIEAREA ( {round(die.left * 1000)} {round(die.bottom * 1000)} ) "
                      f"( {round(die.right * 1000)} {round(die.top * 1000)} ) ;\n"
                      "COMPONENTS 0 ;\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    print(f"antenna_case: {args.gds}, late driver's gate at {100 + 0.475:.3f} 0.500")


if __name__ == "__main__":
    main()
