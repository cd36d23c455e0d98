import re

# TABLE EBRS
# root and distance, whose address pins the select drives, fill one block of
# four sites on EBR row 46, and the long-code table takes the two sites left of it
sites = {"root_a": 58, "root_b": 60, "dist_a": 62, "dist_b": 64, "long_a": 55, "long_b": 53}
site_bels = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "DP16KD" and loc.y == 46:
        site_bels[loc.x] = bel

# ADDRESS SELECT
# One cluster of two columns by four rows for each address bit, holding the
# six level-one PLCs of its three tables. Level two sits in the cluster row
# next to the EBRs. Bits 0 to 4 lie above the EBR row, bits 5 to 8 below it.
for bit in range(9):
    if bit < 5:
        x, rows, near = 56 + 2 * bit, (42, 45), 45
    else:
        x, rows, near = 58 + 2 * (bit - 5), (47, 50), 47
    ctx.createRectangularRegion("level_one_%d" % bit, x, rows[0], x + 1, rows[1])
    ctx.createRectangularRegion("level_two_%d" % bit, x, near, x + 1, near)

# REST OF THE LOOP
# window shift, entry register and decisions around the select, but outside it
ctx.createRectangularRegion("loop", 0, 0, 0, 0)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    inside = 40 <= loc.x <= 80 and 34 <= loc.y <= 58
    select = 56 <= loc.x <= 65 and 42 <= loc.y <= 50
    if inside and not select:
        ctx.addBelToRegion("loop", bel)

for name, cell in ctx.cells:
    level_one = re.match(r"select\.g_bit\[(\d)\]\.g_table\[\d\]\.g_half", name)
    level_two = re.match(r"select\.g_bit\[(\d)\]\.", name)
    if cell.type == "DP16KD":
        ctx.bindBel(site_bels[sites[name.split(".")[0]]], cell, STRENGTH_USER)
    elif level_one:
        ctx.constrainCellToRegion(name, "level_one_" + level_one.group(1))
    elif level_two:
        ctx.constrainCellToRegion(name, "level_two_" + level_two.group(1))
    else:
        ctx.constrainCellToRegion(name, "loop")
