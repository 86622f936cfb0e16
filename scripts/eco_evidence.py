# ECO placement pictures and excerpt

import math
import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

folder = pathlib.Path(os.environ["EVIDENCE_DIR"])
placement_png = os.environ["EVIDENCE_PLACEMENT_PNG"]
density_png = os.environ["EVIDENCE_DENSITY_PNG"]
excerpt_path = pathlib.Path(os.environ["EVIDENCE_EXCERPT"])
run = os.environ.get("EVIDENCE_RUN") or "not named (set EVIDENCE_RUN)"
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

GREY = 0xc8c8c8
RED = 0xd62728
BLUE = 0x1f3fbf
ORANGE = 0xe07b00
BLACK = 0x000000
# Ten steps from dark blue through green to yellow
RAMP = [0x440154, 0x482878, 0x3e4989, 0x31688e, 0x26828e, 0x1f9e89, 0x35b779, 0x6ece58, 0xb5de2b, 0xfde725]


def fail(message):
    sys.exit(f"evidence: FAIL, {message}")


def read_rows(name):
    path = folder / name
    if not path.is_file():
        fail(f"no {path}")
    rows = [line.split() for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not rows:
        fail(f"{path} holds no rows")
    return rows


class Picture:
    """Shapes in picture units, one layer per colour, drawn in the order the colours are first used"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.01
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.generator = db.TextGenerator.default_generator()

    def shapes(self, colour, hollow=False):
        key = (colour, hollow)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def box(self, colour, x0, y0, x1, y1, hollow=False):
        self.shapes(colour, hollow).insert(db.DBox(x0, y0, x1, y1))

    def line(self, colour, points, line_width):
        self.shapes(colour).insert(db.DPath([db.DPoint(x, y) for x, y in points], line_width))

    def arrow(self, colour, start, end, line_width, head):
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        if length < head:
            return
        along = ((end[0] - start[0]) / length, (end[1] - start[1]) / length)
        base = (end[0] - along[0] * head, end[1] - along[1] * head)
        side = (-along[1] * head / 2, along[0] * head / 2)
        self.line(colour, [start, base], line_width)
        corners = [end, (base[0] + side[0], base[1] + side[1]), (base[0] - side[0], base[1] - side[1])]
        self.shapes(colour).insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]))

    def text(self, colour, x, y, string, height):
        region = self.generator.text(string, self.layout.dbu, height / self.generator.dheight())
        self.shapes(colour).insert(region.moved(round(x / self.layout.dbu), round(y / self.layout.dbu)))
        return region.bbox().width() * self.layout.dbu

    def save(self, png, pixels):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        for (colour, hollow), layer in self.layers.items():
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = f"{info.layer}/{info.datatype}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = self.top.dbbox().enlarged(10, 10)
        height = max(1, round(pixels * box.height() / box.width()))
        view.save_image_with_options(png, pixels, height, 0, 2, 0, box, False)
        if not os.path.isfile(png):
            fail(f"no image written to {png}")
        print(f"evidence: wrote {png}, {pixels} x {height} pixels, {os.path.getsize(png) // 1024} KB", flush=True)


# Read the spine, the cells, the worst path and the free-site centres
spine_x0, spine_y0, spine_x1, spine_y1, row_height = (float(value) for value in read_rows("spine.txt")[0])
spine_width = spine_x1 - spine_x0
spine_height = spine_y1 - spine_y0
cells = [(row[0], *(float(value) for value in row[1:5])) for row in read_rows("cells.txt")]
new_cells = read_rows("new_cells.txt")
path = [(row[0], float(row[4]), float(row[5])) for row in read_rows("path.txt")]
slack = (folder / "path.txt").read_text().splitlines()[0].split()[2]
centres = {row[1]: (float(row[2]), float(row[3]), int(row[4])) for row in read_rows("free_area.txt") if row[0] == "centre"}
if "logic" not in centres:
    fail("no logic centre in free_area.txt")
moved = [(float(row[5]), float(row[6]), float(row[3]), float(row[4])) for row in new_cells
         if row[7] != "-" and float(row[7]) > 100]
print(f"evidence: {len(cells)} cells, {len(new_cells)} new, {len(moved)} new cells over 100 um from their pull", flush=True)

# Frame the full spine above and a window around the worst path below, magnified to the same width
window_width = min(spine_width, float(os.environ.get("EVIDENCE_WINDOW", "800")))
path_x = [x for _, x, _ in path]
window_x0 = min(max(spine_x0, (min(path_x) + max(path_x) - window_width) / 2), spine_x1 - window_width)
zoom = spine_width / window_width
below_height = spine_height * zoom
panels = [
    {"x0": spine_x0, "x1": spine_x1, "scale": 1.0, "y": below_height + 90, "marker": 4.0},
    {"x0": window_x0, "x1": window_x0 + window_width, "scale": zoom, "y": 0.0, "marker": 0.0},
]


def place(panel, x, y):
    return ((x - panel["x0"]) * panel["scale"], (y - spine_y0) * panel["scale"] + panel["y"])


def inside(panel, x0, x1):
    return x1 > panel["x0"] and x0 < panel["x1"]


def draw_box(picture, panel, colour, x0, y0, x1, y1):
    x0, x1 = max(x0, panel["x0"]), min(x1, panel["x1"])
    left, bottom = place(panel, x0, y0)
    right, top = place(panel, x1, y1)
    grow = max(0.0, panel["marker"] - (right - left)) / 2
    lift = max(0.0, panel["marker"] - (top - bottom)) / 2
    picture.box(colour, left - grow, bottom - lift, right + grow, top + lift)


# Draw the released cells, then the new cells over them
picture = Picture()
for kind, colour in (("released", GREY), ("new", RED)):
    for panel in panels:
        for cell_kind, x0, y0, x1, y1 in cells:
            if cell_kind == kind and inside(panel, x0, x1):
                draw_box(picture, panel, colour, x0, y0, x1, y1)
print("evidence: cells drawn", flush=True)

# Draw an arrow from the pull to the placed centre of each new cell over 100 um away
for panel in panels:
    for pull_x, pull_y, x, y in moved:
        if panel["scale"] > 1 and not (inside(panel, pull_x, pull_x) and inside(panel, x, x)):
            continue
        picture.arrow(ORANGE, place(panel, pull_x, pull_y), place(panel, x, y), 1.6, 9)

# Draw the worst path through its cells
for panel in panels:
    points = [place(panel, x, y) for _, x, y in path]
    picture.line(BLUE, points, 3.0 if panel["scale"] > 1 else 1.6)
    for x, y in points:
        picture.box(BLUE, x - 4, y - 4, x + 4, y + 4)

# Outline both panels, the window and the free sites that would hold the new cells around the lane registers
for panel in panels:
    left, bottom = place(panel, panel["x0"], spine_y0)
    right, top = place(panel, panel["x1"], spine_y1)
    picture.box(BLACK, left, bottom, right, top, hollow=True)
left, bottom = place(panels[0], window_x0, spine_y0)
right, top = place(panels[0], window_x0 + window_width, spine_y1)
picture.box(BLACK, left, bottom, right, top, hollow=True)
centre_x, centre_y, radius = centres["logic"]
diamond = db.DPolygon([db.DPoint(*place(panels[1], centre_x + dx, centre_y + dy))
                       for dx, dy in ((radius, 0), (0, radius), (-radius, 0), (0, -radius))])
spine_box = db.DBox(*place(panels[1], window_x0, spine_y0), *place(panels[1], window_x0 + window_width, spine_y1))
clipped = db.Region(diamond.to_itype(picture.layout.dbu)) & db.Region(spine_box.to_itype(picture.layout.dbu))
picture.shapes(BLACK, hollow=True).insert(clipped)

# Label the path's ends, the panels and the colours
start_name, start_x, start_y = path[0]
end_name, end_x, end_y = path[-1]
for label, x, y in (("start", start_x, start_y), ("end", end_x, end_y)):
    label_x, label_y = place(panels[1], x, y)
    picture.text(BLUE, label_x + 8, label_y + 6, label, 22)
top_y = panels[0]["y"] + spine_height
picture.text(BLACK, 0, below_height + 12,
             f"Window of {window_width:.0f} um around the worst path, from x = {window_x0:.0f} um, "
             f"magnified {zoom:.1f} times", 24)
legend = [
    [(GREY, False, "released cell"), (RED, False, "new cell"),
     (BLUE, False, f"worst path, {start_name} to {end_name}")],
    [(ORANGE, False, "new cell from the pull of its nets, over 100 um"),
     (BLACK, True, f"free sites within {radius} um of the lane registers hold the new cells")],
]
for number, items in enumerate(legend):
    legend_x = 0.0
    legend_y = top_y + 12 + (len(legend) - 1 - number) * 32
    for colour, hollow, label in items:
        picture.box(colour, legend_x, legend_y, legend_x + 20, legend_y + 20, hollow)
        legend_x += 60 + picture.text(BLACK, legend_x + 28, legend_y, label, 20)
picture.text(BLACK, 0, top_y + 12 + len(legend) * 32 + 8,
             f"Spine after the functional ECO, worst path slack {slack} ns (make eco-evidence, run {run})", 24)
picture.save(placement_png, width)


def colour_of(value, low, high):
    step = int((value - low) / (high - low) * len(RAMP))
    return RAMP[min(len(RAMP) - 1, max(0, step))]


def colour_bar(picture, x, y, height, low, high, unit):
    step = height / len(RAMP)
    for index, colour in enumerate(RAMP):
        picture.box(colour, x, y + index * step, x + 40, y + (index + 1) * step)
    for index in range(0, len(RAMP) + 1, 2):
        value = low + (high - low) * index / len(RAMP)
        picture.text(BLACK, x + 50, y + index * step - 8, f"{value:.0f}{unit}", 18)


# Stack the released density and the routing usage of both databases
density = [[float(value) for value in row] for row in read_rows("density.txt")]
congestion = {name: [[float(value) for value in row] for row in read_rows(f"congestion_{name}.txt")]
              for name in ("released", "eco")}
maps = [
    (f"Released cells, share of each {density[0][2] - density[0][0]:.0f} um bin's sites (make eco-evidence, run {run})",
     "density", density, 0, 100),
    ("Global routing of release 1.1 (9_grt.odb), tracks used, blocked or reserved per gcell, worse direction, "
     "50% and less darkest",
     "routing", congestion["released"], 50, 100),
    ("Global routing after the ECO, same measure, gcells with a layer over capacity outlined", "routing",
     congestion["eco"], 50, 100),
]
picture = Picture()
gap = 70
for number, (title, kind, rows, low, high) in enumerate(maps):
    y = (len(maps) - 1 - number) * (spine_height + gap)
    for row in rows:
        if kind == "density":
            x0, y0, x1, y1, sites, released, _ = row
            value = 100 * released / sites if sites > 0 else None
        else:
            x0, y0, x1, y1, usage_h, capacity_h, usage_v, capacity_v, _ = row
            ratios = [usage / capacity for usage, capacity in ((usage_h, capacity_h), (usage_v, capacity_v))
                      if capacity > 0]
            value = 100 * max(ratios) if ratios else None
        if value is None:
            continue
        y0, y1 = max(y0, spine_y0), min(y1, spine_y1)
        picture.box(colour_of(value, low, high), x0 - spine_x0, y0 - spine_y0 + y, x1 - spine_x0, y1 - spine_y0 + y)
    colour_bar(picture, spine_width + 30, y, spine_height, low, high, "%")
    picture.text(BLACK, 0, y + spine_height + 12, title, 24)
for number, (_, kind, rows, _, _) in enumerate(maps):
    y = (len(maps) - 1 - number) * (spine_height + gap)
    picture.box(BLACK, 0, y, spine_width, y + spine_height, hollow=True)
    if kind == "routing":
        for row in rows:
            if row[8] > 0:
                picture.box(BLACK, row[0] - spine_x0, max(row[1], spine_y0) - spine_y0 + y, row[2] - spine_x0,
                            min(row[3], spine_y1) - spine_y0 + y, hollow=True)
picture.save(density_png, width)

# Gather the report's sections
sections = {}
heading = ""
for line in (folder / "placement.rpt").read_text().splitlines():
    if line.startswith("== "):
        heading = line[3:]
        sections[heading] = []
    elif heading and line:
        sections[heading].append(line)
    elif line.startswith(("ECO database", "Released global route", "Fallback", "Spine")):
        sections.setdefault("", []).append(line)


def section(prefix):
    for name, lines in sections.items():
        if name.startswith(prefix):
            return [name] + lines
    fail(f"no section {prefix} in {folder / 'placement.rpt'}")


def build_name(line):
    label, _, path_name = line.partition(": ")
    return f"{label}: {path_name[path_name.find('build/'):] if 'build/' in path_name else path_name}"


# Write the excerpt
path_section = section("Worst setup path")
lines = [
    "Functional ECO of release 1.2 in the released spine: placement, free sites and routing usage",
    f"Generated by make eco-evidence (scripts/eco_evidence.tcl, scripts/eco_evidence.py), run {run}",
    *[build_name(line) for line in sections.get("", [])],
    "",
    *section("Cells"),
    "",
    *section("Distance of each new cell"),
    "",
    path_section[0],
    *[line for line in path_section if line.startswith(("Path length", "Path registers", "Pilot angle flops"))],
    "",
    *section("Free sites"),
    "",
    *section("Placement density")[:3],
    "",
    *section("Global-routing usage"),
]
if len(lines) > 80:
    fail(f"the excerpt runs to {len(lines)} lines")
excerpt_path.write_text("\n".join(lines) + "\n")
print(f"evidence: wrote {excerpt_path}, {len(lines)} lines", flush=True)
