#!/usr/bin/env python3
# writes base.def and the three revised DEFs of this case
CELLS = [("u_cell_%d" % index, "BUFx2_ASAP7_75t_R", 1080 + 540 * index, 1080) for index in range(20)]
MACROS = [("u_ram_%d.u_macro" % index, "fakeram_256x64", 20000 + 30000 * index, 1104, "N") for index in range(2)]
GRID = {
    "VDD": ["M7 544 + SHAPE STRIPE ( 4584 0 ) ( 4584 40000 )",
            "M6 0 + SHAPE STRIPE ( 4584 20000 ) via6_7_544_288_4_7_78_78"],
    "VSS": ["M7 544 + SHAPE STRIPE ( 3080 0 ) ( 3080 40000 )",
            "M6 0 + SHAPE STRIPE ( 3080 20000 ) via6_7_544_288_4_7_78_78"],
}


def write(path, cells, macros, grid):
    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN chartres_jde ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        handle.write("COMPONENTS %d ;\n" % (len(cells) + len(macros) + 1))
        handle.write("    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;\n")
        for name, master, x, y, orientation in macros:
            handle.write("    - %s %s + FIXED ( %d %d ) %s + HALO 2000 2000 2000 2000 ;\n"
                         % (name, master, x, y, orientation))
        for name, master, x, y in cells:
            handle.write("    - %s %s + PLACED ( %d %d ) N ;\n" % (name, master, x, y))
        handle.write("END COMPONENTS\n")
        handle.write("SPECIALNETS %d ;\n" % len(grid))
        for net, segments in grid.items():
            use = "POWER" if net == "VDD" else "GROUND"
            handle.write("    - %s ( * %s ) + USE %s\n      + ROUTED %s\n" % (net, net, use, segments[0]))
            for segment in segments[1:]:
                handle.write("      NEW %s\n" % segment)
            handle.write("    ;\n")
        handle.write("END SPECIALNETS\nEND DESIGN\n")


write("base.def", CELLS, MACROS, GRID)
# two of the 20 buffers resized: 10% of the standard cells
write("revised.def", [(name, "BUFx4_ASAP7_75t_R" if index < 2 else master, x, y)
                      for index, (name, master, x, y) in enumerate(CELLS)], MACROS, GRID)
# the second SRAM mirrored, every standard cell as in the base
write("revised_macro.def", CELLS, MACROS[:1] + [MACROS[1][:4] + ("FN",)], GRID)
# one VSS strap moved by one track, the rest as in the base
write("revised_grid.def", CELLS, MACROS,
      dict(GRID, VSS=["M7 544 + SHAPE STRIPE ( 3224 0 ) ( 3224 40000 )"] + GRID["VSS"][1:]))
