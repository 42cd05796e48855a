# Block RAM and multiplier sites of a unit placed out of context, run by nextpnr-ecp5 --pre-place
#
# The static placer can bring two block RAMs, or two multipliers, onto one spot during spreading
# and never part them, because both then feel the same density force, and it legalises nothing
# while 15 % or more of the group's area overlaps. So every DP16KD and MULT18X18D is fixed here
# first, in name order along the sites nearest the device centre, which keeps the blocks of one
# memory or product side by side.

width = height = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)

for kind in ("DP16KD", "MULT18X18D"):
    blocks = []
    for name, cell in ctx.cells:
        if str(cell.type) == kind:
            blocks.append(name)
    blocks.sort()
    if not blocks:
        continue

    sites = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == kind:
            loc = ctx.getBelLocation(bel)
            sites.append((loc.y, loc.x, loc.z, bel))
    if len(blocks) > len(sites):
        raise SystemExit(f"block_sites: {len(blocks)} {kind} cells for {len(sites)} sites")

    nearest = sorted(sites, key=lambda site: (abs(site[0] - height / 2), abs(site[1] - width / 2), site[2]))
    chosen = sorted(nearest[:len(blocks)], key=lambda site: site[:3])
    for name, (_, _, _, bel) in zip(blocks, chosen):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)

    rows = sorted({y for y, _, _, _ in chosen})
    columns = [x for _, x, _, _ in chosen]
    print(f"block_sites: {len(blocks)} {kind} fixed on rows {rows}, X {min(columns)} to {max(columns)}")
