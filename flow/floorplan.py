# Region constraints for uad_fpga_top, run by nextpnr-ecp5 --pre-place
import re

# Cells with a fixed site (pads, their I/O logic, PLLs, clock buffers) are left alone
FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA"}

# Name, tile box (x0, y0, x1, y1, inclusive) and cell name pattern of each region. The patterns
# skip the instances above the unit, so that a wrapper around the trace path does not lose them.
# The trace record FIFO's block RAM and read side go with the SDRAM side, so that the RAM's
# unregistered read data stays next to the writer, and its write side stays with the output queue
# that fills it. The RAM's write port and the pointers then cross the device.
# The trace core side's control (commands, snapshot, output queue) gets its own strip, while the
# probe unit, which reads every unit of the core, is left to the placer.
# The pair-bound shadow RAMs and the resolver's active store sit on the block RAM rows below the
# resolver. The region was made when a 512-bit copy bus and a 512-bit byte select joined them, and
# the active store, placed freely, took the RAM sites in the left half of the centre region. Both
# stores now have 64-bit words, and the region stays until a routed run shows it is not needed.
REGIONS = [
    ("link_a", (1, 10, 22, 46), r"(^|\.)u_link_a\."),
    ("link_b", (1, 47, 22, 84), r"(^|\.)u_link_b\."),
    ("raw", (23, 10, 32, 84), r"(^|\.)u_trace\.g_raw\["),
    ("sdram", (111, 8, 125, 90), r"(^|\.)(u_sdram_trace\.|u_trace\.u_records\.(rd_|u_rd_|g_block))"),
    ("trace", (33, 1, 45, 56), r"(^|\.)u_trace_path\.u_trace\.(?!u_probe\.)"),
    ("bounds", (75, 57, 110, 85), r"(^|\.)u_(resolver\.u_bounds\.|regfile\.g_bound\[)"),
    ("centre", (46, 1, 110, 56), r"(^|\.)u_(corr|comb|resolver)\."),
    ("usb", (64, 1, 104, 10), r"(^|\.)u_usb\."),
]


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Sites per region and bel type
sites = {name: {} for name, _, _ in REGIONS}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    bel_type = str(ctx.getBelType(bel))
    for name, box, _ in REGIONS:
        if inside(box, loc.x, loc.y):
            sites[name][bel_type] = sites[name].get(bel_type, 0) + 1

for name, box, _ in REGIONS:
    ctx.createRectangularRegion(name, *box)

# Region of every movable cell by its name
assigned = {}
for cell_name, cell in ctx.cells:
    if str(cell.type) in FIXED_TYPES:
        continue
    assigned[cell_name] = None
    for name, _, pattern in REGIONS:
        if re.search(pattern, cell_name):
            assigned[cell_name] = name
            break

# Synthesis names a LUT after one of the nets near it, so a LUT of one unit can carry the name of
# another and be pulled into that unit's region. A LUT whose outputs reach no cell of its region is
# therefore left to the placer, repeated until none is left. Carry chains and LUT RAM are kept as
# they are, since their cells must stay together.
CLUSTER_PORTS = {"FCI", "FCO", "WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"}


def connected(cell, port):
    try:
        return cell.ports[port].net is not None
    except (KeyError, IndexError):
        return False


def output_users(cell):
    users = []
    for _, info in cell.ports:
        net = info.net
        if net is None or net.driver.cell is None or net.driver.cell.name != cell.name:
            continue
        # The user list's iterator has no __iter__ of its own, so a for loop cannot take it
        walk = net.users.__iter__()
        while True:
            try:
                user = walk.__next__()
            except StopIteration:
                break
            if user.cell is not None:
                users.append(str(user.cell.name))
    return users


freed = 0
changed = True
while changed:
    changed = False
    for cell_name, cell in ctx.cells:
        region = assigned.get(cell_name)
        if region is None or str(cell.type) != "TRELLIS_COMB":
            continue
        if any(connected(cell, port) for port in CLUSTER_PORTS):
            continue
        users = output_users(cell)
        if users and all(assigned.get(user) != region for user in users):
            assigned[cell_name] = None
            freed += 1
            changed = True

# A flop goes where the LUT that drives it goes. The packer may tie the two into one slice, and a
# pair constrained to two regions cannot be legalised (the static placer then never returns).
moved = 0
for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF":
        continue
    for port in ("DI", "M"):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
            continue
        driver_region = assigned.get(str(net.driver.cell.name))
        if assigned[cell_name] != driver_region:
            assigned[cell_name] = driver_region
            moved += 1
        break

cells = {name: {} for name, _, _ in REGIONS}
for cell_name, cell in ctx.cells:
    name = assigned.get(cell_name)
    if name is None:
        continue
    ctx.constrainCellToRegion(cell_name, name)
    cell_type = str(cell.type)
    cells[name][cell_type] = cells[name].get(cell_type, 0) + 1

# Report and check
print(f"floorplan: {freed} LUTs reach no cell of the region of their name and are left to the placer")
print(f"floorplan: {moved} flops take the region of the LUT that drives them")
errors = []
for name, box, pattern in REGIONS:
    used = cells[name]
    total = sum(used.values())
    summary = ", ".join(f"{t} {n}/{sites[name].get(t, 0)}" for t, n in sorted(used.items()))
    print(f"floorplan: region {name} {box}: {total} cells ({summary})")
    if total == 0:
        errors.append(f"region {name} got no cell for {pattern}")
    for cell_type, count in used.items():
        if count > sites[name].get(cell_type, 0):
            errors.append(f"region {name} has {sites[name].get(cell_type, 0)} {cell_type} sites "
                          f"for {count} cells")
if errors:
    for error in errors:
        print(f"floorplan: error: {error}")
    raise SystemExit("floorplan: region constraints not applied")
