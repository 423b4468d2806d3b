# Floorplan regions

# Only block RAMs and multipliers are given regions. The static placer's
# solver does not see regions, and with fabric cells in a region its
# legaliser ran for over 25 minutes without finishing.


def fail(message):
    raise RuntimeError(f"floorplan: {message}")


def constrain(name, box, cells):
    if not cells:
        fail(f"no cells for region {name}")
    x0, y0, x1, y1 = box
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell in cells:
        ctx.constrainCellToRegion(cell, name)
    print(f"floorplan: {name} columns {x0}-{x1}, rows {y0}-{y1}, {len(cells)} cells")


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# Put the field store's FIFO block RAMs in the top EBR row, under the unit.
# The mem side of every FIFO is the faster one, and a read FIFO left in the
# middle row put 3 ns of routing on its write enable.
ebr_rows = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        ebr_rows.add(ctx.getBelLocation(bel).y)
store_rams = [name for name, cell in cells.items()
              if cell.type == "DP16KD" and name.startswith("field_store.")]
constrain("field_store_ram", (20, min(ebr_rows), 104, min(ebr_rows)), store_rams)

# Give each channel the multiplier and block RAM rows beside its ADC pins.
# These cells are legalised before the logic, so the rest of the channel
# follows them. Left to the placer, a channel on the bottom half had its
# resampler multipliers in the top row, and its dec paths crossed the die
# twice.
dsp_rows = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        dsp_rows.add(ctx.getBelLocation(bel).y)
dsp_rows = sorted(dsp_rows)
ebr_rows = sorted(ebr_rows)

for channel, (columns, dsp_row, rams) in enumerate([
        ((1, 62), dsp_rows[1], ebr_rows[0:2]),
        ((1, 62), dsp_rows[2], ebr_rows[2:4]),
        ((63, 125), dsp_rows[1], ebr_rows[0:2]),
        ((63, 125), dsp_rows[2], ebr_rows[2:4])]):
    prefix = f"g_channel[{channel}].channel."
    multipliers = [name for name, cell in cells.items()
                   if cell.type == "MULT18X18D" and name.startswith(prefix)]
    memories = [name for name, cell in cells.items() if cell.type == "DP16KD" and name.startswith(prefix)]
    constrain(f"channel_{channel}_dsp", (columns[0], dsp_row, columns[1], dsp_row), multipliers)
    constrain(f"channel_{channel}_ram", (columns[0], rams[0], columns[1], rams[-1]), memories)

# Pin each reset copy that drives a DCCA into the logic row below the DCCAs.
# The placer leaves a net into a clock buffer out of its wirelength, so the
# copies landed anywhere on the die, and the route to the DCCA, the only timed
# part of those resets, took up to 4.65 ns of the 7.41 ns mem cycle.
pinned = []
for name, cell in cells.items():
    if cell.type != "DCCA":
        continue
    net = cell.ports["CLKI"].net
    source = net.driver.cell if net is not None else None
    if source is None or source.type != "TRELLIS_FF":
        continue
    if cell.bel is None:
        fail(f"DCCA {name} has no site before placement")
    location = ctx.getBelLocation(cell.bel)
    pinned.append((source.name, location.x, location.y, f"its DCCA {name}"))
if len(pinned) != 2:
    fail(f"{len(pinned)} reset copies drive a DCCA, 2 expected")

# Pin the SDRAM pins' fabric stages. The stage next to each I/O register
# (the last output stage, the first capture stage and the pin's reset
# synchronizer output) goes beside its pad, and the stage on the field
# store's side of it (the first output and drive enable stage, the second
# capture stage) halfway between the pad and the field store's block RAM row.
# Each stage exists only to carry its pin's bit across the die, but the
# placer left the stages of pins 60 and 61 next to the field store, with
# 6.9 to 7.6 ns of route to or from the bottom-left corner in a 7.41 ns
# cycle. A flip-flop fed by a LUT on its DI input, such as the last drive
# enable stage behind its inverter, is packed with that LUT and moves with
# it, and binding it alone stopped nextpnr at the start of its annealing, so
# only flip-flops fed on their M input are pinned.
store_x, store_y = 62, min(ebr_rows)


def fed_on_m(cell):
    for port_name, port in cell.ports:
        if port_name == "DI" and port.net is not None:
            return False
    return cell.type == "TRELLIS_FF"


def input_drivers(cell):
    found = []
    for port_name, port in cell.ports:
        if port.net is not None and port.net.driver.cell is not None and port_name not in ("Q", "F", "CLK", "LSR"):
            found.append(port.net.driver.cell)
    return found


def output_users(cell):
    found = []
    for port_name, port in cell.ports:
        if port_name == "Q" and port.net is not None:
            for user in port.net.users:
                found.append(user.cell)
    return found


for name, cell in cells.items():
    if cell.type != "SIOLOGIC" or not name.startswith("io_sdram."):
        continue
    site = None
    for key, value in cell.attrs:
        if key == "BEL":
            site = str(value)
    if site is None:
        fail(f"{name} has no site before placement")
    x, y = (int(part[1:]) for part in site.split("/")[:2])
    middle = ((x + store_x) // 2, (y + store_y) // 2)
    outer, inner = [], []
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        if port_name in ("TXDATA0", "TSDATA0", "LSR") and net.driver.cell is not None \
                and net.driver.cell.type == "TRELLIS_FF":
            last = net.driver.cell
            outer.append(last)
            if port_name != "LSR":
                # the stage before it, through the drive enable's inverter
                for source in input_drivers(last):
                    inner += [source] if source.type == "TRELLIS_FF" else \
                        [s for s in input_drivers(source) if s.type == "TRELLIS_FF"]
        if port_name == "INFF":
            for user in net.users:
                if user.cell.type == "TRELLIS_FF":
                    outer.append(user.cell)
                    inner += [u for u in output_users(user.cell) if u.type == "TRELLIS_FF"]
    if not outer:
        fail(f"no fabric stage found at {name}")
    for stage in outer:
        if fed_on_m(stage):
            pinned.append((stage.name, x, y, f"pad {site}"))
    for stage in inner:
        if fed_on_m(stage):
            pinned.append((stage.name, middle[0], middle[1], f"the middle of pad {site}"))
if len(pinned) < 2 + 64 * 6:
    fail(f"{len(pinned)} cells to pin, fewer than the DCCA copies and six stages of each SDRAM data pin")

# Each pinned flip-flop takes a slice of its own, nearest first, because a
# slice's two flip-flops share clock, enable and set or reset.
free_slices = {}
for bel in ctx.getBels():
    name = str(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF" and name.endswith(".FF0") and ctx.checkBelAvail(bel):
        location = ctx.getBelLocation(bel)
        free_slices[name] = (location.x, location.y)
farthest = 0
if len(set(name for name, _, _, _ in pinned)) != len(pinned):
    fail("a flip-flop was chosen for two sites")
for cell_name, x, y, target in sorted(pinned):
    distance, bel = min((abs(bx - x) + abs(by - y), name) for name, (bx, by) in free_slices.items())
    del free_slices[bel]
    ctx.bindBel(bel, cells[cell_name], STRENGTH_LOCKED)
    farthest = max(farthest, distance)
    if "DCCA" in target:
        print(f"floorplan: {cell_name} at {bel}, {distance} tiles from {target}")
print(f"floorplan: {len(pinned)} flip-flops pinned, each at most {farthest} tiles from its site")
