#!/usr/bin/env python3
# writes base.def and revised.def of this case
CELLS = [("u_cell_%d" % index, "BUFx2_ASAP7_75t_R", 1080 + 540 * index, 1080) for index in range(20)]


def write(path, cells):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN chartres_jde ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("COMPONENTS %d ;\n" % (len(cells) + 1))
        handle.write("    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;\n")
        for name, master, x, y in cells:
            handle.write("    - %s %s + PLACED ( %d %d ) N ;\n" % (name, master, x, y))
        handle.write("END COMPONENTS\nEND DESIGN\n")


write("base.def", CELLS)
write("revised.def", [(name, "BUFx4_ASAP7_75t_R" if index < 2 else master, x, y)
                      for index, (name, master, x, y) in enumerate(CELLS)])
