"""Hold a block's LEF abstract to the routed DEF and the GDS that it was written from.

usage: python abstract.py LEF DEF GDS
"""

import sys
from collections import Counter

ITEMS = 7
misses = 0
items = 0


def verdict(name, ok, text):
    global misses, items
    items += 1
    print(f"{'PASS' if ok else 'FAIL':<5} {name:<24} {text}")
    if not ok:
        misses += 1


def finish():
    if items < ITEMS:
        print(f"abstract: only {items} of {ITEMS} items were judged")
        sys.exit(1)
    if misses:
        print(f"abstract: FAIL, {misses} of {items} items missed")
        sys.exit(1)
    print("abstract: PASS, every item met")
    sys.exit(0)


class Unread(Exception):
    pass


# DEF
# only the header and the PINS section are read; anything in them that is
# not understood stops the check

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def place_rect(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    turn = ORIENTATIONS[orientation]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    ox, oy = origin
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def read_def(path):
    design = None
    units = None
    die = None
    pins = {}
    declared = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    raise Unread(f"{path}:{number}: the die is not a rectangle: {line.strip()}")
                die = tuple(points)
            elif words[0] == "PINS":
                declared = int(words[1])
                body = []
                for number, line in enumerate(source, number + 1):
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    body.append(line)
                else:
                    raise Unread(f"{path}: PINS has no END PINS")
                pins = read_def_pins(path, " ".join(body))
                break
    if design is None or units is None or die is None or declared is None:
        raise Unread(f"{path}: no DESIGN, UNITS, DIEAREA or PINS before the end of its PINS section")
    if len(pins) != declared:
        raise Unread(f"{path}: PINS declares {declared} pins, and {len(pins)} were read")
    return design, units, die, pins


def read_point(words, at, path, name):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unread(f"{path}: pin {name}: a point is expected at '{' '.join(words[at:at + 4])}'")
    return (int(words[at + 1]), int(words[at + 2])), at + 4


def read_def_pins(path, text):
    pins = {}
    for statement in text.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unread(f"{path}: unread pin statement '{statement.strip()[:80]}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        port = None
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unread(f"{path}: pin {name}: unread word '{words[at]}'")
            key = words[at + 1]
            at += 2
            if key == "NET":
                at += 1
            elif key == "SPECIAL":
                pass
            elif key == "DIRECTION":
                pin["direction"] = words[at]
                at += 1
            elif key == "USE":
                pin["use"] = words[at]
                at += 1
            elif key == "PORT":
                port = {"rects": [], "place": None}
                ports.append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"rects": [], "place": None}
                    ports.append(port)
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                low, at = read_point(words, at, path, name)
                high, at = read_point(words, at, path, name)
                port["rects"].append((layer, (*low, *high)))
            elif key in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise Unread(f"{path}: pin {name}: placed before any shape")
                origin, at = read_point(words, at, path, name)
                orientation = words[at]
                if orientation not in ORIENTATIONS:
                    raise Unread(f"{path}: pin {name}: orientation {orientation}")
                at += 1
                port["place"] = (origin, orientation)
            else:
                # polygons, vias and ground-sensitivity keys would change the shapes
                # or their meaning, so they are refused rather than passed over
                raise Unread(f"{path}: pin {name}: key '+ {key}' is not read by this check")
        for port in ports:
            if port["place"] is None:
                raise Unread(f"{path}: pin {name}: a port without a place")
            origin, orientation = port["place"]
            for layer, rect in port["rects"]:
                pin["shapes"].append((layer, place_rect(rect, origin, orientation)))
        if name in pins:
            raise Unread(f"{path}: pin {name} is given twice")
        pins[name] = pin
    return pins


# LEF
# one statement a line, as the layout tool writes it

def to_units(value, units, path, number):
    scaled = float(value) * units
    if abs(scaled - round(scaled)) > 1e-6:
        raise Unread(f"{path}:{number}: {value} is not on the {1 / units} um grid")
    return round(scaled)


def read_lef(path, macro_name, units):
    state = "top"
    other_name = None
    pin = None
    pin_name = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.rstrip(";").split()
            closed = text.endswith(";")

            if state == "top":
                if words[0] == "MACRO" and len(words) == 2 and not closed:
                    if words[1] == macro_name:
                        macro = {"class": None, "size": None, "origin": (0, 0), "foreign": (0, 0), "pins": {}}
                        state = "macro"
                    else:
                        other_name = words[1]
                        state = "other"
                elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "DATABASE") and closed:
                    pass
                elif words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"]):
                    pass
                else:
                    raise Unread(f"{path}:{number}: unread line: {text}")
                continue
            if state == "other":
                if words == ["END", other_name]:
                    state = "top"
                continue

            if state == "macro":
                if words[0] == "CLASS" and closed:
                    macro["class"] = words[1]
                elif words[0] == "FOREIGN" and closed:
                    if len(words) >= 4:
                        macro["foreign"] = (to_units(words[2], units, path, number), to_units(words[3], units, path, number))
                elif words[0] == "ORIGIN" and closed:
                    macro["origin"] = (to_units(words[1], units, path, number), to_units(words[2], units, path, number))
                elif words[0] == "SIZE" and closed and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (to_units(words[1], units, path, number), to_units(words[3], units, path, number))
                elif words[0] in ("SYMMETRY", "SITE", "PROPERTY") and closed:
                    pass
                elif words[0] == "PIN" and len(words) == 2 and not closed:
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    if words[1] in macro["pins"]:
                        raise Unread(f"{path}:{number}: pin {words[1]} is given twice")
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obs"
                elif words == ["END", macro_name]:
                    return macro
                else:
                    raise Unread(f"{path}:{number}: unread line in MACRO {macro_name}: {text}")
                continue

            if state == "pin":
                if words[0] == "DIRECTION" and closed:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and closed:
                    pin["use"] = words[1]
                elif (words[0] == "SHAPE" or words[0].startswith("ANTENNA")) and closed:
                    pass
                elif words == ["PORT"]:
                    state = "port"
                    layer = None
                elif words == ["END", pin_name]:
                    state = "macro"
                else:
                    raise Unread(f"{path}:{number}: unread line in PIN {pin_name}: {text}")
                continue

            if state in ("port", "obs"):
                if words[0] == "LAYER" and closed:
                    layer = words[1]
                elif words[0] == "RECT" and closed:
                    values = words[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise Unread(f"{path}:{number}: unread RECT: {text}")
                    rect = tuple(to_units(value, units, path, number) for value in values)
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                elif state == "port" and words[0] == "CLASS" and closed:
                    pass
                else:
                    # polygons and vias in a pin would change its shapes
                    raise Unread(f"{path}:{number}: unread line in {'a PORT' if state == 'port' else 'OBS'}: {text}")
                continue
    raise Unread(f"{path}: no MACRO {macro_name}, or it does not end")


# GDS

def gds_box(path, cell_name, units):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Unread(f"{path}: no cell {cell_name}")
    box = cell.dbbox()
    return tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))


def shape_text(shape, units):
    layer, rect = shape
    return f"{layer} ({', '.join(f'{value / units:g}' for value in rect)})"


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, def_path, gds_path = sys.argv[1:]

    try:
        design, units, die, def_pins = read_def(def_path)
        macro = read_lef(lef_path, design, units)
        gds = gds_box(gds_path, design, units)
    except (ImportError, OSError, ValueError, IndexError, Unread) as error:
        verdict("inputs", False, f"can't be read: {error}")
        print("abstract: FAIL, the inputs can't be read")
        sys.exit(1)

    width = die[2] - die[0]
    height = die[3] - die[1]
    outline = (0, 0, width, height)

    verdict("macro", macro["class"] == "BLOCK" and macro["origin"] == (0, 0) and macro["foreign"] == (0, 0),
            f"MACRO {design}, CLASS {macro['class']}, origin {macro['origin']}, foreign offset {macro['foreign']}")

    size = macro["size"]
    verdict("size", size == (width, height) and die[:2] == (0, 0),
            f"LEF {size[0] / units:g} x {size[1] / units:g} um against the DEF's die "
            f"({', '.join(f'{value / units:g}' for value in die)})" if size else "LEF gives no SIZE")

    verdict("gds outline", gds == outline,
            f"cell {design} spans ({', '.join(f'{value / units:g}' for value in gds)}) um, "
            f"the die ({', '.join(f'{value / units:g}' for value in outline)}) um")

    lef_names = set(macro["pins"])
    def_names = set(def_pins)
    verdict("pin names", lef_names == def_names,
            f"{len(lef_names)} in the LEF, {len(def_names)} in the DEF"
            + (f"; only in the LEF: {listed(lef_names - def_names)}" if lef_names - def_names else "")
            + (f"; only in the DEF: {listed(def_names - lef_names)}" if def_names - lef_names else ""))

    common = sorted(lef_names & def_names)
    kinds = [name for name in common
             if (macro["pins"][name]["direction"], macro["pins"][name]["use"])
             != (def_pins[name]["direction"], def_pins[name]["use"])]
    verdict("pin directions", not kinds,
            f"{len(common) - len(kinds)} of {len(common)} pins agree in direction and use"
            + (f"; differ: {listed(kinds)}" if kinds else ""))

    layers = [name for name in common
              if {layer for layer, _ in macro["pins"][name]["shapes"]} != {layer for layer, _ in def_pins[name]["shapes"]}]
    verdict("pin layers", not layers,
            f"{len(common) - len(layers)} of {len(common)} pins on the same layers"
            + (f"; differ: {listed(layers)}" if layers else ""))

    moved = []
    shapes = 0
    for name in common:
        lef_shapes = Counter(macro["pins"][name]["shapes"])
        def_shapes = Counter(def_pins[name]["shapes"])
        shapes += sum(def_shapes.values())
        if lef_shapes != def_shapes:
            only_lef = list((lef_shapes - def_shapes).elements())
            only_def = list((def_shapes - lef_shapes).elements())
            moved.append(f"{name} (LEF {', '.join(shape_text(s, units) for s in only_lef[:2]) or 'none'}; "
                         f"DEF {', '.join(shape_text(s, units) for s in only_def[:2]) or 'none'})")
    verdict("pin shapes", not moved,
            f"{shapes} shapes of {len(common)} pins compared"
            + (f"; differ in {len(moved)}: {'; '.join(moved[:3])}" if moved else ""))

    finish()


main()
