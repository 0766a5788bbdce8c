import argparse
import re
import sys

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER"}
SUPPLY_LAYER = "M9"
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3

parser = argparse.ArgumentParser()
parser.add_argument("abstract")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--tracks", required=True)
arguments = parser.parse_args()

failures = []


def check(condition, message):
    print(("PASS: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    print("FAIL: " + message)
    print("check_abstract: cannot check")
    sys.exit(1)


# M7 rules from the technology LEF
tech = open(arguments.tech_lef).read()
section = re.search(rf"^LAYER {RESERVED_LAYER}\n(.*?)^END {RESERVED_LAYER}\n", tech, re.M | re.S)
if not section:
    stop(f"no {RESERVED_LAYER} in {arguments.tech_lef}")
layer = section.group(1)
width_match = re.search(r"^\s*WIDTH ([\d.]+) ;", layer, re.M)
spacing_match = re.search(r"^\s*SPACING ([\d.]+) ;", layer, re.M)
table_match = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [\d.]+\s+((?:WIDTH [\d.]+ [\d.]+\s*)+);", layer)
if not (width_match and spacing_match):
    stop(f"no WIDTH or SPACING for {RESERVED_LAYER}")
wire_width = float(width_match.group(1))
spacing_table = [(0.0, float(spacing_match.group(1)))]
if table_match:
    spacing_table += [(float(w), float(s)) for w, s in re.findall(r"WIDTH ([\d.]+) ([\d.]+)", table_match.group(1))]


def spacing(width):
    return max(value for threshold, value in spacing_table if width >= threshold)


# reserved tracks from the platform's track grid
tracks = re.search(rf"^make_tracks {RESERVED_LAYER} -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(arguments.tracks).read(), re.M)
if not tracks:
    stop(f"no {RESERVED_LAYER} tracks in {arguments.tracks}")
offset, pitch = float(tracks.group(1)), float(tracks.group(2))

# abstract
pins = {}
uses = {}
obstructions = []
size = None
section = None
pin = None
design_rule_width = None
layer = None
for number, line in enumerate(open(arguments.abstract), 1):
    words = line.split()
    if not words or words[0].startswith("#") or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                                 "DIRECTION", "PORT"):
        continue
    keyword = words[0]
    if keyword == "MACRO":
        section = "macro"
    elif keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif keyword == "PIN":
        section, pin = "pin", words[1]
        pins.setdefault(pin, [])
    elif keyword == "USE" and section == "pin":
        uses[pin] = words[1]
    elif keyword == "OBS":
        section = "obs"
    elif keyword == "LAYER":
        layer = words[1]
        design_rule_width = float(words[3]) if len(words) > 3 and words[2] == "DESIGNRULEWIDTH" else None
        if len(words) > 3 and design_rule_width is None:
            stop(f"line {number}: unparsed: {line.strip()}")
    elif keyword == "RECT" and section in ("pin", "obs"):
        rect = tuple(float(value) for value in words[1:5])
        if section == "pin":
            pins[pin].append((layer, rect))
        else:
            obstructions.append((layer, rect, design_rule_width))
    elif keyword == "END":
        if len(words) == 2 and section == "pin" and words[1] == pin:
            section = "macro"
        elif len(words) == 1 and section == "obs":
            section = "macro"
        elif len(words) == 1 and section == "pin":
            continue
        elif len(words) == 2 and words[1] in ("UNITS", "LIBRARY") or section == "macro":
            continue
        else:
            stop(f"line {number}: unparsed: {line.strip()}")
    else:
        stop(f"line {number}: unparsed: {line.strip()}")
if size is None:
    stop("no SIZE in the abstract")

# supply pins on M9
for name, use in SUPPLY_PINS.items():
    straps = [rect for shape_layer, rect in pins.get(name, []) if shape_layer == SUPPLY_LAYER]
    check(uses.get(name) == use and len(straps) > 0, f"{name} is a {use} pin with {len(straps)} {SUPPLY_LAYER} straps")

# A shape blocks a reserved track when a top-level wire on it would sit closer than the spacing that the wider
# of the two asks.
reserved = []
x = offset
while x < size[0]:
    reserved.append(x)
    x += RESERVED_EVERY * pitch
shapes = [(f"pin {name}", rect, None) for name, boxes in pins.items() for shape_layer, rect in boxes
          if shape_layer == RESERVED_LAYER]
shapes += [("obstruction", rect, rule_width) for shape_layer, rect, rule_width in obstructions
           if shape_layer == RESERVED_LAYER]
blocked = []
for kind, rect, rule_width in shapes:
    width = rule_width if rule_width is not None else min(rect[2] - rect[0], rect[3] - rect[1])
    clearance = wire_width / 2 + spacing(max(width, wire_width))
    for track in reserved:
        if rect[0] < track + clearance - 1e-6 and track - clearance + 1e-6 < rect[2]:
            blocked.append((track, kind, rect))
tracks_blocked = sorted({track for track, kind, rect in blocked})
for track, kind, rect in blocked[:5]:
    print(f"  {RESERVED_LAYER} track at x = {track:.3f} um under {kind} {' '.join(f'{v:g}' for v in rect)}")
check(not blocked, f"{len(tracks_blocked)} of {len(reserved)} reserved {RESERVED_LAYER} tracks blocked by "
      f"{len(shapes)} {RESERVED_LAYER} shapes")

if failures:
    print(f"check_abstract: {len(failures)} failures")
    sys.exit(1)
print("check_abstract: all checks pass")
