# band of rows 30 to 62 around EBR row 46, about 60% full with the whole engine
ctx.createRectangularRegion("engine", 4, 30, 100, 62)
for name, cell in ctx.cells:
    ctx.constrainCellToRegion(name, "engine")
