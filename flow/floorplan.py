# nextpnr-ecp5 pre-place script: regions for the CSC stations next to their SRAM banks
#
# Grid of the LFE5U-85F as nextpnr numbers it: x 0 to 126 (left to right), y 0 to 95 (top to
# bottom). Block RAM rows lie at y 22, 46, 70 and 82. Each station holds 16 local-table block
# RAMs, so every region spans enough block RAM sites for them with room to spare.

# name, cell name prefix, x0, y0, x1, y1
REGIONS = [
    # ME1 SRAM on the left edge, y 11 to 53 (banks 7 and 6)
    ("station_me1", "core.front.station[0].", 1, 6, 36, 58),
    # ME2 SRAM on the top edge, x 4 to 78 (banks 0 and 1)
    ("station_me2", "core.front.station[1].", 4, 1, 78, 30),
    # ME3 SRAM on the right edge, y 50 to 89 (bank 3), far from its lanes on the left
    ("station_me3", "core.front.station[2].", 88, 48, 125, 94),
]

for name, prefix, x0, y0, x1, y1 in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError(f"floorplan: no cell starts with {prefix}")
    print(f"floorplan: {count} cells of {prefix} in {name} x {x0}..{x1} y {y0}..{y1}")
