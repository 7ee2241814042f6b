# Picture of one rail's static IR drop from the solver's voltage file
# klayout -b -r scripts/signoff/ir_map.py -rd voltages=CSV -rd table=TSV -rd net=VDD -rd title=TEXT
#   -rd image=PNG [-rd scale_mv=N]
import sys

import pya

SUPPLY_V = 1.2
TILES_ACROSS = 320
# Two rows of the kit's 3.78 um site at least, so that rows don't alias into stripes
TILE_MIN_UM = 7.56
RAMP = [(20, 30, 140), (0, 160, 200), (60, 190, 60), (240, 220, 0), (220, 20, 20)]
BINS = 16


# klayout ends with status 0 on SystemExit with a message, so errors leave through sys.exit(1)
def stop(message):
    print("IR MAP ERROR: " + message, flush=True)
    sys.exit(1)


def ramp_colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    share = position - index
    red, green, blue = (round(a + (b - a) * share) for a, b in zip(RAMP[index], RAMP[index + 1]))
    return (red << 16) | (green << 8) | blue


# Die, macros and taps from the session's table, and the VDD source voltage of the solve
die = None
macros = []
taps = []
source_v = SUPPLY_V
with open(table) as lines:
    for line in lines:
        key, _, value = line.rstrip("\n").partition("\t")
        if key == "source_v":
            source_v = float(value)
        elif key == "die":
            die = pya.DBox(*[float(word) for word in value.split()])
        elif key == "macro":
            name, *box = value.split()
            macros.append((name, pya.DBox(*[float(word) for word in box])))
        elif key == "tap" and value.split()[0] == net:
            taps.append(pya.DBox(*[float(word) for word in value.split()[1:]]))
if die is None:
    stop("no die in %s" % table)

# Worst drop in each tile
tile = max(die.width() / TILES_ACROSS, TILE_MIN_UM)
columns = max(1, int(die.width() / tile + 0.5))
rows = max(1, int(die.height() / tile + 0.5))
worst_in_tile = {}
worst = (0.0, None)
with open(voltages) as lines:
    header = lines.readline().strip().lower().replace(" ", "").split(",")
    if not {"xlocation", "ylocation", "voltage"} <= set(header):
        stop("unread header in %s: %s" % (voltages, header))
    column_x = header.index("xlocation")
    column_y = header.index("ylocation")
    column_v = header.index("voltage")
    for number, line in enumerate(lines, 2):
        fields = line.strip().split(",")
        try:
            if len(fields) != len(header):
                raise ValueError
            x, y, volts = float(fields[column_x]), float(fields[column_y]), float(fields[column_v])
        except (IndexError, ValueError):
            stop("unread line %d of %s: %s" % (number, voltages, line.strip()))
        drop = source_v - volts if net == "VDD" else volts
        column = min(columns - 1, max(0, int((x - die.left) / tile)))
        row = min(rows - 1, max(0, int((y - die.bottom) / tile)))
        key = (column, row)
        if drop > worst_in_tile.get(key, -1.0):
            worst_in_tile[key] = drop
        if drop > worst[0]:
            worst = (drop, pya.DPoint(x, y))
if not worst_in_tile:
    stop("no node voltage in %s" % voltages)
scale = float(scale_mv) * 1e-3 if "scale_mv" in globals() and float(scale_mv) > 0 else max(worst[0], 1e-6)
if worst[0] > scale * (1 + 1e-9):
    stop("worst drop %.3f mV is above the scale of %.3f mV" % (worst[0] * 1e3, scale * 1e3))

# Layout of the picture: one layer per colour bin, then outlines, taps and labels
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
styles = []
bin_layers = []
for index in range(BINS):
    layer = layout.layer(index + 1, 0)
    bin_layers.append(layer)
    colour = ramp_colour((index + 0.5) / BINS)
    styles.append((layer, colour, colour, 0, 0))
for (column, row), drop in worst_in_tile.items():
    index = min(BINS - 1, int(drop / scale * BINS))
    box = pya.DBox(die.left + column * tile, die.bottom + row * tile, die.left + (column + 1) * tile,
                   die.bottom + (row + 1) * tile)
    top.shapes(bin_layers[index]).insert(box)

outline = layout.layer(100, 0)
styles.append((outline, 0x000000, 0xffffff, 1, 1))
top.shapes(outline).insert(die)
for name, box in macros:
    top.shapes(outline).insert(box)

# Small supply pins (the top's taps) are drawn as squares, long ones (a partition's straps) as outlines
tap_layer = layout.layer(101, 0)
styles.append((tap_layer, 0xffffff, 0xffffff, 0, 2))
strap_layer = layout.layer(104, 0)
styles.append((strap_layer, 0xffffff, 0xffffff, 1, 1))
for box in taps:
    if max(box.width(), box.height()) < 3 * tile:
        top.shapes(tap_layer).insert(box.enlarged(max(tile, 8.0), max(tile, 8.0)))
    else:
        top.shapes(strap_layer).insert(box)

marker = layout.layer(102, 0)
styles.append((marker, 0xff00ff, 0xff00ff, 0, 3))
if worst[1] is not None:
    size = die.width() * 0.012
    top.shapes(marker).insert(pya.DBox(worst[1].x - size, worst[1].y - size, worst[1].x + size, worst[1].y + size))

# Colour bar with its scale under the die
text_layer = layout.layer(103, 0)
styles.append((text_layer, 0xffffff, 0xffffff, 0, 0))
bar_top = die.bottom - die.height() * 0.06
bar_height = die.height() * 0.04
bar_width = die.width() * 0.6 / BINS
for index in range(BINS):
    left = die.left + index * bar_width
    top.shapes(bin_layers[index]).insert(pya.DBox(left, bar_top - bar_height, left + bar_width, bar_top))
for index in range(0, BINS + 1, 4):
    label = "%.2f mV" % (scale * 1e3 * index / BINS)
    top.shapes(text_layer).insert(pya.DText(label, die.left + index * bar_width, bar_top - bar_height * 2.2))
top.shapes(text_layer).insert(pya.DText(title, die.left, die.top + die.height() * 0.03))
summary = "worst %.2f mV (%.3f%% of %.1f V), magenta square; white: supply pins" % (
    worst[0] * 1e3, 100 * worst[0] / SUPPLY_V, SUPPLY_V)
top.shapes(text_layer).insert(pya.DText(summary, die.left + die.width() * 0.65, bar_top - bar_height * 0.8))
scale_text = "colour scale 0 to %.2f mV" % (scale * 1e3)
top.shapes(text_layer).insert(pya.DText(scale_text, die.left + die.width() * 0.65, bar_top - bar_height * 2.2))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#202020")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "%.3f" % (die.height() * 0.025))
view.set_config("text-font", "0")
view.clear_layers()
for layer, fill, frame, dither, width in styles:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, view.active_cellview_index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = die.enlarged(die.width() * 0.02, die.height() * 0.02)
frame = pya.DBox(frame.left, die.bottom - die.height() * 0.2, frame.right, die.top + die.height() * 0.08)
view.zoom_box(frame)
width = 1600
height = int(width * frame.height() / frame.width())
view.save_image(image, width, height)
print("ir map: %s worst %.3f mV at (%.1f, %.1f), %d tiles, %s" % (
    net, worst[0] * 1e3, worst[1].x, worst[1].y, len(worst_in_tile), image))
