# nextpnr --pre-place script: constrain the cells of each unit to its region of constraints/floorplan.csv
import csv
import os
import re

table = os.environ.get("FLOORPLAN", "constraints/floorplan.csv")
rows = []
with open(table) as handle:
    for fields in csv.reader(line for line in handle if line.strip() and not line.startswith("#")):
        name, x0, y0, x1, y1, pattern = [field.strip() for field in fields]
        rows.append((name, int(x0), int(y0), int(x1), int(y1), re.compile(pattern)))

# the port maps and user lists of this nextpnr have iterators without __iter__, so they are stepped by hand
def each(container):
    step = iter(container)
    while True:
        try:
            yield next(step)
        except StopIteration:
            return


def users(net):
    return each(net.users)

# a cell with a hierarchical name of its own or on an output net is placed by that name, and outside
# every region it stays free (an empty region name); only cells with neither vote by their neighbours
def named(text):
    return not text.lstrip("\\").startswith("$")


# rows of block RAM and multipliers hold no logic cells
BLOCK_RAM_ROWS = (10, 22, 34, 46, 58, 70, 82)

# a region of several rows is the union of their rectangles
capacity = {}
extra = []
for name, x0, y0, x1, y1, _ in rows:
    if name not in capacity:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        capacity[name] = 0
    else:
        extra.append((name, x0, y0, x1, y1))
    rows_of_logic = sum(1 for y in range(y0, y1 + 1) if y not in BLOCK_RAM_ROWS)
    capacity[name] += 8 * (x1 - x0 + 1) * rows_of_logic

if extra:
    for bel in each(ctx.getBels()):
        location = ctx.getBelLocation(bel)
        for name, x0, y0, x1, y1 in extra:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                ctx.addBelToRegion(name, bel)


def region_of(text):
    text = text.lstrip("\\")
    for name, _, _, _, _, pattern in rows:
        if pattern.search(text):
            return name
    return None

# cells that abc renamed lose their hierarchy, so they follow the nets they drive and then their neighbours
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B")
FANOUT_LIMIT = 32

owner = {}
for name, cell in ctx.cells:
    if cell.type not in LOGIC or cell.bel is not None or any(key == "BEL" for key, _ in each(cell.attrs)):
        continue
    texts = [name] + [port.net.name for port_name, port in each(cell.ports)
                      if port.type == PortType.PORT_OUT and port.net is not None]
    region = None
    for text in texts:
        if named(text):
            region = region_of(text) or ""
            break
    owner[name] = region

for _ in range(4):
    changed = 0
    for name, region in list(owner.items()):
        if region is not None:
            continue
        votes = {}
        for port_name, port in each(ctx.cells[name].ports):
            net = port.net
            if net is None or len(net.users) > FANOUT_LIMIT:
                continue
            others = [user.cell.name for user in users(net) if user.cell is not None]
            if net.driver.cell is not None:
                others.append(net.driver.cell.name)
            for other in others:
                vote = owner.get(other)
                if vote is not None:
                    votes[vote] = votes.get(vote, 0) + 1
        if votes:
            owner[name] = max(votes, key=votes.get)
            changed += 1
    if not changed:
        break

# carry chains and LUT RAMs are placed as one cluster, so every cell of one takes the region of most of them
CLUSTER_DRIVERS = {"FCO", "OFX", "WCKO", "WREO", "WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"}

parent = {}

def root(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name

for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.port not in CLUSTER_DRIVERS:
        continue
    for user in users(net):
        if user.cell is not None:
            parent[root(user.cell.name)] = root(driver.cell.name)

members = {}
for name in owner:
    if name in parent:
        members.setdefault(root(name), []).append(name)
for group in members.values():
    votes = {}
    for name in group:
        if owner[name] is not None:
            votes[owner[name]] = votes.get(owner[name], 0) + 1
    chosen = max(votes, key=votes.get) if votes else None
    for name in group:
        owner[name] = chosen

count = {}
for name, region in owner.items():
    if not region:
        continue
    ctx.constrainCellToRegion(name, region)
    if ctx.cells[name].type == "TRELLIS_COMB":
        count[region] = count.get(region, 0) + 1

for name in capacity:
    used = count.get(name, 0)
    print("floorplan %-8s %6d LUT of %6d (%.0f%%)" % (name, used, capacity[name], 100.0 * used / capacity[name]))
print("floorplan free %d cells, %d of them unresolved" % (sum(1 for region in owner.values() if not region),
                                                        sum(1 for region in owner.values() if region is None)))
