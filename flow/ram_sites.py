# Block RAM sites of a unit placed out of context, run by nextpnr-ecp5 --pre-place
#
# The static placer can bring two block RAMs onto one spot during spreading and never part them,
# because both then feel the same density force, and it legalises nothing while 15 % or more of
# the RAM area overlaps. So every DP16KD is fixed here first, in name order along the sites nearest
# the device centre, which keeps the RAMs of one memory side by side.

rams = []
for name, cell in ctx.cells:
    if str(cell.type) == "DP16KD":
        rams.append(name)
rams.sort()

sites = []
width = height = 0
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    width = max(width, loc.x + 1)
    height = max(height, loc.y + 1)
    if str(ctx.getBelType(bel)) == "DP16KD":
        sites.append((loc.y, loc.x, bel))
if len(rams) > len(sites):
    raise SystemExit(f"ram_sites: {len(rams)} DP16KD cells for {len(sites)} sites")

nearest = sorted(sites, key=lambda site: (abs(site[0] - height / 2), abs(site[1] - width / 2)))
chosen = sorted(nearest[:len(rams)])
for name, (_, _, bel) in zip(rams, chosen):
    ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)

rows = sorted({y for y, _, _ in chosen})
columns = [x for _, x, _ in chosen]
print(f"ram_sites: {len(rams)} DP16KD fixed on rows {rows}, X {min(columns, default=0)} to {max(columns, default=0)}")
