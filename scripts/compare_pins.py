import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

EDGE_ORDER = ("west", "north", "east", "south")
SUPPLY_TYPES = ("POWER", "GROUND")
FIXED_EDGES = ("west", "east", "south")


class PinError(Exception):
    pass


def read_block(path):
    if not path.is_file():
        raise PinError(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise PinError(f"{path}: no block in the database")
    return chip.getBlock()


def edges_touched(shape, die):
    _, x_min, y_min, x_max, y_max = shape
    touched = []
    if x_min == die.xMin():
        touched.append("west")
    if y_max == die.yMax():
        touched.append("north")
    if x_max == die.xMax():
        touched.append("east")
    if y_min == die.yMin():
        touched.append("south")
    return touched


def read_revision(path):
    block = read_block(path)
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    raise PinError(f"{path}: pin {name} has a shape without a layer")
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes.sort()

        # a pin lies on an edge only if each of its shapes touches that edge and no other
        touched = {tuple(edges_touched(shape, die)) for shape in shapes}
        sides = sorted({side for group in touched for side in group}, key=EDGE_ORDER.index)
        if not sides:
            edge = "none"
        elif len(sides) == 1 and touched == {tuple(sides)}:
            edge = sides[0]
        else:
            edge = "+".join(sides) + (" in part" if () in touched else "")

        outside = [shape for shape in shapes if shape[1] < die.xMin() or shape[2] < die.yMin()
                   or shape[3] > die.xMax() or shape[4] > die.yMax()]
        pins[name] = {
            "supply": bterm.getSigType() in SUPPLY_TYPES,
            "shapes": shapes,
            "edge": edge,
            "outside": outside,
        }
    units = block.getDbUnitsPerMicron()
    return {"path": path, "die": die, "units": units, "pins": pins}


def centre(shape, units):
    return ((shape[1] + shape[3]) / 2 / units, (shape[2] + shape[4]) / 2 / units)


def size(shape, units):
    return ((shape[3] - shape[1]) / units, (shape[4] - shape[2]) / units)


def position_text(pin, units):
    if pin is None or not pin["shapes"]:
        return "-"
    if len(pin["shapes"]) > 1:
        return f"{len(pin['shapes'])} shapes"
    x, y = centre(pin["shapes"][0], units)
    return f"{x:.3f}, {y:.3f}"


def shape_text(pin, units):
    if pin is None or not pin["shapes"]:
        return "-"
    sizes = sorted({size(shape, units) for shape in pin["shapes"]})
    return ", ".join(f"{width:.3f} x {height:.3f}" for width, height in sizes)


def layer_text(pin):
    if pin is None:
        return "-"
    return ", ".join(sorted({shape[0] for shape in pin["shapes"]})) or "-"


def pair_text(base, narrow):
    return base if base == narrow or narrow == "-" else f"{base} / {narrow}"


def shape_change(name, base_shape, narrow_shape, units):
    changes = []
    if base_shape[0] != narrow_shape[0]:
        changes.append(f"layer {base_shape[0]} to {narrow_shape[0]}")
    base_x, base_y = centre(base_shape, units)
    narrow_x, narrow_y = centre(narrow_shape, units)
    if (base_x, base_y) != (narrow_x, narrow_y):
        changes.append(f"x {narrow_x - base_x:+.3f} um, y {narrow_y - base_y:+.3f} um "
                       f"from {base_x:.3f}, {base_y:.3f} um")
    base_size = size(base_shape, units)
    narrow_size = size(narrow_shape, units)
    if base_size != narrow_size:
        changes.append("shape {:.3f} x {:.3f} to {:.3f} x {:.3f} um".format(*base_size, *narrow_size))
    return f"{name}: " + ", ".join(changes)


def shapes_change(name, base, narrow, units):
    if len(base["shapes"]) == 1 and len(narrow["shapes"]) == 1:
        return shape_change(name, base["shapes"][0], narrow["shapes"][0], units)
    return f"{name}: {len(base['shapes'])} shapes in the base, {len(narrow['shapes'])} narrowed, not the same"


def compare_supply(name, base, narrow, units, failures):
    base_shapes = set(base["shapes"])
    narrow_shapes = set(narrow["shapes"])
    if base_shapes == narrow_shapes:
        return "same"
    extra = sorted(narrow_shapes - base_shapes)
    for shape in extra:
        x, y = centre(shape, units)
        failures.append(f"supply pin {name}: narrowed {shape[0]} shape at {x:.3f}, {y:.3f} um "
                        f"is not in the base")
    if not narrow_shapes:
        failures.append(f"supply pin {name}: no shapes in the narrowed revision")
        return "MOVED"

    # straps may only be dropped above the narrowed revision's highest one
    top = max(shape[4] for shape in narrow_shapes)
    dropped = sorted(base_shapes - narrow_shapes)
    low = [shape for shape in dropped if shape[2] < top]
    for shape in low:
        x, y = centre(shape, units)
        failures.append(f"supply pin {name}: base {shape[0]} shape at {x:.3f}, {y:.3f} um is missing "
                        f"below the narrowed top strap")
    if extra or low:
        return "MOVED"
    return f"{len(dropped)} shapes dropped at north"


def compare_pin(name, base, narrow, rise, narrow_top, units, failures):
    if base is None or narrow is None:
        failures.append(f"pin {name} is only in the {'narrowed revision' if base is None else 'base'}")
        return "only in narrowed" if base is None else "only in base"
    for revision, pin in (("base", base), ("narrowed", narrow)):
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape in the {revision}")
            return "NO SHAPE"
        for shape in pin["outside"]:
            x, y = centre(shape, units)
            failures.append(f"pin {name}: {revision} {shape[0]} shape at {x:.3f}, {y:.3f} um "
                            f"lies outside the die")
        if pin["outside"]:
            return "OUTSIDE DIE"
    if base["supply"] or narrow["supply"]:
        if not (base["supply"] and narrow["supply"]):
            failures.append(f"pin {name} is a supply pin in one revision only")
            return "TYPE CHANGED"
        return compare_supply(name, base, narrow, units, failures)

    edge = base["edge"]
    if edge not in EDGE_ORDER:
        failures.append(f"pin {name} is not on one die edge in the base (touches {edge})")
        return "OFF EDGE"
    if edge == "north" and narrow["edge"] != "north":
        tops = ", ".join(f"{shape[4] / units:.3f}" for shape in narrow["shapes"])
        failures.append(f"north pin {name}: top at y {tops} um, narrowed die top at {narrow_top / units:.3f} um")
        return "OFF EDGE"
    if narrow["edge"] != edge:
        failures.append(f"{edge} pin " + shapes_change(name, base, narrow, units)
                        + f", now on edge {narrow['edge']}")
        return "EDGE CHANGED"

    if base["shapes"] == narrow["shapes"]:
        return "same"
    if edge in FIXED_EDGES:
        failures.append(f"{edge} pin " + shapes_change(name, base, narrow, units))
        return "MOVED"

    lowered = [(shape[0], shape[1], shape[2] + rise, shape[3], shape[4] + rise) for shape in base["shapes"]]
    if lowered == narrow["shapes"]:
        return "moved in y with the edge"
    failures.append("north pin " + shapes_change(name, {"shapes": lowered}, narrow, units)
                    + " (after the edge's move in y)")
    return "MOVED"


def north_order(revision, names):
    pins = revision["pins"]
    return [name for _, name in sorted((pins[name]["shapes"][0][1], name) for name in names)]


def rst_table(rows):
    header = ("Pin", "Edge", "Layer", "Base x, y (um)", "Narrowed x, y (um)",
              "Base shape (um)", "Narrowed shape (um)", "Status")
    lines = [
        ".. written by scripts/compare_pins.py",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def sort_key(name, base, narrow, units):
    pin = base["pins"].get(name) or narrow["pins"][name]
    edge = pin["edge"] if not pin["supply"] else "supply"
    rank = EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER)
    along = 0.0
    if pin["shapes"]:
        x, y = centre(pin["shapes"][0], units)
        along = y if edge in ("west", "east") else x
    return (rank, along, name)


def summary_key(edge, status):
    return (EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER), edge, status)


def main():
    parser = argparse.ArgumentParser(description="pin positions of the narrowed revision against the base")
    parser.add_argument("base", type=Path, help="final database of the base")
    parser.add_argument("narrow", type=Path, help="final database of the narrowed revision")
    parser.add_argument("--rst", type=Path, required=True, help="list-table of every pin")
    arguments = parser.parse_args()

    # a table left from an earlier run must not outlive a failed one
    arguments.rst.unlink(missing_ok=True)

    try:
        base = read_revision(arguments.base)
        narrow = read_revision(arguments.narrow)
    except PinError as error:
        print(f"compare_pins: {error}")
        return 1
    if base["units"] != narrow["units"]:
        print(f"compare_pins: database units differ, {base['units']} and {narrow['units']} per um")
        return 1
    units = base["units"]
    rise = narrow["die"].yMax() - base["die"].yMax()

    # every pin
    failures = []
    names = sorted(set(base["pins"]) | set(narrow["pins"]))
    statuses = {}
    for name in names:
        statuses[name] = compare_pin(name, base["pins"].get(name), narrow["pins"].get(name), rise,
                                     narrow["die"].yMax(), units, failures)

    # north pin order
    north = [name for name in names if name in base["pins"] and name in narrow["pins"]
             and not base["pins"][name]["supply"] and base["pins"][name]["edge"] == "north"
             and narrow["pins"][name]["edge"] == "north"]
    base_order = north_order(base, north)
    narrow_order = north_order(narrow, north)
    for index, (base_name, narrow_name) in enumerate(zip(base_order, narrow_order)):
        if base_name != narrow_name:
            failures.append(f"north pin order changed: place {index + 1} from the west holds {base_name} "
                            f"in the base, {narrow_name} narrowed")
            break

    # table
    rows = []
    for name in sorted(names, key=lambda name: sort_key(name, base, narrow, units)):
        base_pin = base["pins"].get(name)
        narrow_pin = narrow["pins"].get(name)
        either = base_pin or narrow_pin
        narrow_edge = narrow_pin["edge"] if narrow_pin else "-"
        edge = "supply" if either["supply"] else pair_text(either["edge"], narrow_edge)
        rows.append((f"``{name}``", edge, pair_text(layer_text(base_pin), layer_text(narrow_pin)),
                     position_text(base_pin, units), position_text(narrow_pin, units),
                     shape_text(base_pin, units), shape_text(narrow_pin, units), statuses[name]))
    arguments.rst.parent.mkdir(parents=True, exist_ok=True)
    arguments.rst.write_text(rst_table(rows))

    # summary
    for label, revision in (("base", base), ("narrowed", narrow)):
        die = revision["die"]
        print(f"{label}: {revision['path']}, die {die.dx() / units:.3f} x {die.dy() / units:.3f} um, "
              f"{len(revision['pins'])} pins")
    print(f"north edge moved by {rise / units:+.3f} um")
    counts = Counter()
    for name in names:
        either = base["pins"].get(name) or narrow["pins"][name]
        counts[("supply" if either["supply"] else either["edge"], statuses[name])] += 1
    for (edge, status), count in sorted(counts.items(), key=lambda item: summary_key(*item[0])):
        print(f"{edge:8} {count:4}  {status}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failures, table in {arguments.rst}")
    return 1 if failures else 0


sys.exit(main())
