"""Notch fill of release 1.3's spliced wiring.

Where a new branch meets its net's old wire, the router sees two nets, and the merged shape of the one net may
keep a notch narrower than the layer's least space (a via pad a few nanometres wider than the wire beside a
jog). This stage reads the spliced DEF, finds every notch of Metal2 to Metal4 on shapes that the new wiring
touches, fills each with a patch of the same layer, widened outward onto the manufacturing grid, and adds the
patch to the net's wiring. A patch that would join a second shape or come nearer another net's shape than the
least space stops the stage.

Run: $PYTHON_EXE eco/metal/notches.py --def-in SPLICED.def --routed 3_route.def --nets 3_route_nets.tsv
     --kit KIT --def-out OUT.def --report OUT.txt
"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wires  # noqa: E402

# Layers of the new wiring, their GDS numbers and least space or notch (the kit's M2.b, M3.b and M4.b), in DEF units
LAYERS = {"Metal2": (10, 0, 210), "Metal3": (30, 0, 210), "Metal4": (50, 0, 210)}
# Reach round each new element within which notches are looked for, in DEF units
WINDOW = 1000
# Rounds of filling: a patch may leave a smaller notch beside it
ROUNDS = 4
# The kit's manufacturing grid, in DEF units: a patch is widened outward onto it
GRID = 5


def fail(message):
    print(f"notches.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(def_path, kit):
    tech_dir = os.path.join(os.path.dirname(kit), "libs.tech", "klayout", "tech")
    technology = db.Technology()
    technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    ]
    options.lefdef_config.map_file = os.path.join(tech_dir, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"expected one top cell in {def_path}, found {len(tops)}")
    return layout, tops[0]


def session_nets(path):
    """The routing session's nets, and the nets of the DEF that take their wiring"""
    sessions = set()
    spliced = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            kind, name, session = line.rstrip("\n").split("\t")
            sessions.add(session)
            spliced.add(name)
    return sessions, spliced


def net_entries(def_path):
    lines = open(def_path).read().split("\n")
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    return wires.split_nets([line + "\n" for line in lines[start + 1:end]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    vias = wires.read_vias(args.lef, args.def_in)
    widths, spacing = wires.read_widths(args.lef)

    # Windows round the new wiring, from the routing session's own nets
    sessions, spliced = session_nets(args.nets)
    windows = {layer: db.Region() for layer in LAYERS}
    for name, header, routing in net_entries(args.routed):
        if name not in sessions:
            continue
        for line in routing:
            layer, points, via, rect = wires.parse_element(line)
            for shape_layer, box in wires.element_boxes(layer, points, via, rect, vias, widths, 190):
                if shape_layer in windows:
                    windows[shape_layer].insert(db.Box(box[0] - WINDOW, box[1] - WINDOW, box[2] + WINDOW, box[3] + WINDOW))
    if not any(not region.is_empty() for region in windows.values()):
        fail(f"no new wiring found in {args.routed}")

    layout, top = read_layout(args.def_in, args.kit)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"database unit {layout.dbu} um, expected 0.001")

    fills = []
    for layer, (number, datatype, space) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no {layer} ({number}/{datatype}) in the layout")
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        touched = shapes.interacting(windows[layer])
        added = db.Region()
        for round_number in range(ROUNDS):
            current = (touched + added).merged()
            notches = current.notch_check(space)
            notches = db.EdgePairs([pair for pair in notches.each()
                                    if windows[layer].interacting(db.Region(pair.bbox())).count()])
            if notches.is_empty():
                break
            for pair in notches.each():
                box = pair.bbox()
                added.insert(db.Box(box.left // GRID * GRID, box.bottom // GRID * GRID,
                                    -(-box.right // GRID) * GRID, -(-box.top // GRID) * GRID))
        else:
            fail(f"{layer}: notches left after {ROUNDS} rounds")
        if added.is_empty():
            continue
        # A patch joins one shape, and comes no nearer another net's shape than the least space
        for polygon in added.merged().each():
            joined = shapes.interacting(db.Region(polygon)).count()
            if joined != 1:
                fail(f"{layer}: a patch at {polygon.bbox()} joins {joined} shapes")
        others = shapes - shapes.interacting(added)
        near = added.separation_check(others, space)
        if not near.is_empty():
            fail(f"{layer}: a patch comes within {space / 1000} um of another net at "
                 + ", ".join(str(pair.bbox()) for pair in near.each()))
        for polygon in added.merged().each():
            box = polygon.bbox()
            fills.append((layer, (box.left, box.bottom, box.right, box.top)))

    # Each patch joins the net whose wiring it touches, which must be one net
    owners = {}
    index = wires.ShapeIndex(args.def_in, vias, widths)
    for layer, box in fills:
        names = index.near(layer, box, 10)
        if len(names) > 1:
            # The index gives vias a square pad larger than their own: a spliced net is the one that was changed
            names &= spliced
        if len(names) != 1:
            fail(f"{layer} patch {box}: touches {len(names)} nets ({' '.join(sorted(names)) or 'none'})")
        owners.setdefault(names.pop(), []).append((layer, box))

    def edit(name, header, routing):
        if name not in owners:
            return header, routing
        elements = wires.element_lines(routing)
        for layer, (x1, y1, x2, y2) in owners[name]:
            elements.append(f"{layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )")
        return header, wires.routing_block(elements)

    wires.rewrite(args.def_in, args.def_out, edit)
    with open(args.report, "w") as stream:
        stream.write("# Generated by eco/metal/notches.py: net, layer and box in um of each patch that fills a notch\n")
        for name in sorted(owners):
            for layer, (x1, y1, x2, y2) in owners[name]:
                stream.write(f"{name}\t{layer}\t{x1 / 1000:.3f}\t{y1 / 1000:.3f}\t{x2 / 1000:.3f}\t{y2 / 1000:.3f}\n")
    print(f"notches.py: {len(fills)} notches filled on {len(owners)} nets")


if __name__ == "__main__":
    main()
