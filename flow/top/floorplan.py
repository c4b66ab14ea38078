# nextpnr-ecp5 --pre-place script: constrains the cells of each unit to its region.
# Regions come from flow/top/floorplan.tsv (prefix, x0, y0, x1, y1, inclusive tiles);
# the first prefix that a cell name starts with wins. The run stops if a region
# matches no cell or holds more logic than a set share of its sites.
import os
import sys

LOAD_LIMIT = 0.85
table = os.environ.get("FLOORPLAN", "flow/top/floorplan.tsv")

regions = []
for line in open(table):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 5:
        sys.exit(f"floorplan: bad line in {table}: {line}")
    prefix, x0, y0, x1, y1 = fields[0], *map(int, fields[1:])
    regions.append((prefix, x0, y0, x1, y1))
if not regions:
    sys.exit(f"floorplan: {table} has no regions")

for prefix, x0, y0, x1, y1 in regions:
    ctx.createRectangularRegion(prefix, x0, y0, x1, y1)

# sites per region and kind
kinds = {"TRELLIS_COMB": "TRELLIS_COMB", "TRELLIS_FF": "TRELLIS_FF", "TRELLIS_RAMW": "TRELLIS_RAMW",
         "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}
sites = {prefix: {} for prefix, *_ in regions}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in kinds:
        continue
    loc = ctx.getBelLocation(bel)
    for prefix, x0, y0, x1, y1 in regions:
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            sites[prefix][kind] = sites[prefix].get(kind, 0) + 1

# cells by prefix; placed cells (I/O, PLLs, gearing) keep their bels
used = {prefix: {} for prefix, *_ in regions}
for name, cell in ctx.cells:
    if cell.type not in kinds or cell.bel is not None:
        continue
    for prefix, *_ in regions:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, prefix)
            used[prefix][cell.type] = used[prefix].get(cell.type, 0) + 1
            break

failed = False
for prefix, x0, y0, x1, y1 in regions:
    if not used[prefix]:
        print(f"floorplan: region {prefix} matches no cell")
        failed = True
        continue
    for kind, count in sorted(used[prefix].items()):
        have = sites[prefix].get(kind, 0)
        load = count / have if have else float("inf")
        print(f"floorplan: {prefix:24s} {kind:14s} {count:6d} of {have:6d} ({100 * load:5.1f} %)")
        if load > LOAD_LIMIT:
            print(f"floorplan: region {prefix} is over {100 * LOAD_LIMIT:.0f} % full for {kind}")
            failed = True
if failed:
    sys.exit("floorplan: stopped")
