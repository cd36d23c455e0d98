# band of rows 34 to 58 around EBR row 46, about half full with the decode core and its builder
ctx.createRectangularRegion("core", 10, 34, 110, 58)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, "core")
