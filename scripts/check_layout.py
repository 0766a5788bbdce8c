import argparse
import bisect
import re
import sys
from collections import Counter

import odb

SLVT_SHARE = 28.0
KEEPOUT = 8.0
ASPECT_RATIO = (1.8, 2.2)
STARTING_UTILIZATION = (51.0, 53.0)
KEEPOUT_LAYERS = {"M1", "M2", "M3"}
MESH_LAYERS = {"M8", "M9"}
PIN_SIDES = [
    (r"smp_", "west"),
    (r"out_", "east"),
    (r"msg_", "south"),
    (r"scan_", "south"),
    (r"clk$", "south"),
    (r"rst_n$", "south"),
    (r"fe_ser_", "north"),
]

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--synth", help="the first synthesized database, for the starting utilization")
args = parser.parse_args()
failures = []


def check(condition, message):
    print(("PASS: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def plain(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def via_shapes(via, origin):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            yield layer.getName(), (box.xMin() + origin[0], box.yMin() + origin[1], box.xMax() + origin[0], box.yMax() + origin[1])


def net_shapes(net):
    """Every metal shape of a net: special wires, routed wires and ports, vias split into their metal boxes."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                yield from ((layer, shape, "power via" if net.isSpecial() else "via") for layer, shape in
                            via_shapes(box.getTechVia() or box.getBlockVia(), box.getViaXY()))
            else:
                yield box.getTechLayer().getName(), rect(box), "special wire"
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield from ((layer, box, "via") for layer, box in via_shapes(via, shape.getViaXY()))
                else:
                    yield shape.getTechLayer().getName(), rect(shape), "wire"
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    yield box.getTechLayer().getName(), rect(box), "port"


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def where(box):
    return f"({um(box[0]):.3f}, {um(box[1]):.3f}) to ({um(box[2]):.3f}, {um(box[3]):.3f})"


die = rect(block.getDieArea())
core = rect(block.getCoreArea())
core_area = um(core[2] - core[0]) * um(core[3] - core[1])
phy = block.findInst("u_phy")
if phy is None or not phy.isPlaced():
    check(False, "u_phy is placed")
    sys.exit(1)
phy_box = rect(phy.getBBox())
margin = round(KEEPOUT * dbu)
keepout = (phy_box[0] - margin, phy_box[1] - margin, phy_box[2] + margin, phy_box[3])

# cells and Vt mix
# Counted are the standard cells that signoff counts as placed cells: logic, flops, clock gates,
# buffers and ties, without taps, fill and decap.
standard = [inst for inst in block.getInsts() if not inst.isBlock()]
physical = [inst for inst in standard if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
            or inst.getMaster().isFiller() or re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
physical_names = {inst.getName() for inst in physical}
logic = [inst for inst in standard if inst.getName() not in physical_names]
flavors = Counter(re.sub(r".*_ASAP7_75t_", "", inst.getMaster().getName()) if "_ASAP7_75t_" in inst.getMaster().getName()
                  else "other" for inst in logic)
slvt_share = 100.0 * flavors["SL"] / max(len(logic), 1)
print(f"INFO: {len(logic)} cells counted by Vt {dict(flavors)}, {len(physical)} taps, fill and decap left out")
check(len(logic) > 0 and flavors["other"] == 0, f"every counted cell has an ASAP7 Vt suffix ({flavors['other']} without)")
check(slvt_share <= SLVT_SHARE, f"SLVT on {slvt_share:.1f}% of cells ({flavors['SL']} of {len(logic)}), limit {SLVT_SHARE}%")

# outline and utilization
width, height = um(die[2] - die[0]), um(die[3] - die[1])
check(ASPECT_RATIO[0] <= width / height <= ASPECT_RATIO[1],
      f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.2f}, long side east-west")
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in block.getInsts() if not inst.getMaster().isFiller() and inst.getMaster().getType() != "CORE_SPACER")
print(f"INFO: utilization {100 * cell_area / core_area:.1f}% of the {core_area:.0f} um2 core (cells, taps and macros)")
if args.synth:
    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, args.synth)
    synth_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for inst in synth_db.getChip().getBlock().getInsts())
    starting = 100 * synth_area / core_area
    check(STARTING_UTILIZATION[0] <= starting <= STARTING_UTILIZATION[1],
          f"starting utilization {starting:.1f}% from {synth_area:.0f} um2 synthesized")
else:
    print("INFO: starting utilization not checked, since no synthesized database was given")

# keep-out cells
print(f"INFO: PHY at {where(phy_box)}, keep-out {where(keepout)}")
intruders = [plain(inst.getName()) for inst in block.getInsts() if inst != phy and inst.isPlaced()
             and overlaps(rect(inst.getBBox()), keepout)]
check(not intruders, f"no cell in the PHY keep-out, fill and taps included ({len(intruders)} found {intruders[:3]})")

# shapes by layer
m7 = tech.findLayer("M7")
m7_tracks = sorted(block.findTrackGrid(m7).getGridX())
reserved = m7_tracks[0::3]
clearance = m7.getWidth() // 2 + m7.getSpacing()
keepout_shapes = []
track_shapes = []
mesh_shapes = []
vdda_shapes = []
for net in block.getNets():
    name = plain(net.getName())
    for layer, box, kind in net_shapes(net):
        if name == "VDDA":
            vdda_shapes.append((layer, box, kind))
        if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
            keepout_shapes.append((name, layer, box, kind))
        elif layer == "M7":
            first = bisect.bisect_left(reserved, box[0] - clearance + 1)
            if first < len(reserved) and reserved[first] < box[2] + clearance:
                track_shapes.append((name, box, kind, reserved[first]))
        elif layer in MESH_LAYERS and name in ("VDD", "VSS"):
            mesh_shapes.append((name, layer, box, kind))

# keep-out routing
check(not keepout_shapes, f"no M1 to M3 wire, via or port of any net in the PHY keep-out ({len(keepout_shapes)} found"
      + "".join(f"; {kind} of {name} on {layer} at {where(box)}" for name, layer, box, kind in keepout_shapes[:3]) + ")")

# reserved M7 tracks
# A shape must keep the layer's spacing from a wire of minimum width on the reserved track.
obstructed = {(obstruction.getBBox().xMin() + obstruction.getBBox().xMax()) // 2 for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() == m7}
print(f"INFO: {len(reserved)} of {len(m7_tracks)} M7 tracks reserved (every third from x = {um(m7_tracks[0]):.3f} um), "
      f"{len(obstructed & set(reserved))} of them under an M7 obstruction")
signal_on_tracks = [item for item in track_shapes if item[0] not in ("VDD", "VSS", "VDDA")]
power_on_tracks = [item for item in track_shapes if item[0] in ("VDD", "VSS", "VDDA")]
check(not signal_on_tracks, f"no signal wire or via within {um(clearance):.3f} um of a reserved M7 track ({len(signal_on_tracks)} found"
      + "".join(f"; {kind} of {name} at {where(box)} by the track at x = {um(track):.3f}" for name, box, kind, track in signal_on_tracks[:3]) + ")")
check(not power_on_tracks, f"no power strap or via within {um(clearance):.3f} um of a reserved M7 track ({len(power_on_tracks)} found"
      + "".join(f"; {kind} of {name} at {where(box)} by the track at x = {um(track):.3f}" for name, box, kind, track in power_on_tracks[:3]) + ")")

# analog supply
vdda = block.findNet("VDDA")
check(vdda is not None and vdda.getSigType() == "POWER", "net VDDA is a power net")
if vdda is not None:
    pins = [(plain(iterm.getInst().getName()), iterm.getMTerm().getName()) for iterm in vdda.getITerms()]
    check(pins == [("u_phy", "VDDA")], f"VDDA connects u_phy/VDDA and no other instance pin ({pins[:4]})")
    phy_pin = phy.findITerm("VDDA")
    check(phy_pin is not None and phy_pin.getNet() == vdda, "u_phy/VDDA is on net VDDA")
    outside = [(layer, box, kind) for layer, box, kind in vdda_shapes
               if not (phy_box[0] <= box[0] and box[2] <= phy_box[2] and phy_box[1] <= box[1] and box[3] <= die[3])]
    print(f"INFO: VDDA has {len(vdda_shapes)} shapes on {dict(Counter(layer for layer, _, _ in vdda_shapes))}")
    check(vdda_shapes and not outside, f"every VDDA shape inside the PHY's column above it ({len(outside)} outside"
          + "".join(f"; {kind} on {layer} at {where(box)}" for layer, box, kind in outside[:3]) + ")")
    pin_boxes = []
    if phy_pin is not None:
        pin_layers = {geometry.getTechLayer().getName() for mpin in phy_pin.getMTerm().getMPins() for geometry in mpin.getGeometry()}
        pin_boxes = [(layer, rect(phy_pin.getBBox())) for layer in pin_layers]
    landed = [box for layer, box, kind in vdda_shapes if kind == "power via"
              and any(layer == pin_layer and touches(box, pin_box) for pin_layer, pin_box in pin_boxes)]
    check(landed, f"VDDA vias land on the PHY's VDDA pin ({len(landed)} via shapes on {[layer for layer, _ in pin_boxes]})")

    # digital supplies against the analog one
    digital = {}
    for name in ("VDD", "VSS"):
        for layer, box, kind in net_shapes(block.findNet(name)):
            if any(layer == vdda_layer for vdda_layer, _, _ in vdda_shapes):
                digital.setdefault(layer, []).append((name, box, kind))
    shorts = [(name, layer, box) for layer, vdda_box, _ in vdda_shapes for name, box, kind in digital.get(layer, [])
              if touches(box, vdda_box)]
    check(not shorts, f"no VDD or VSS shape touches a VDDA shape on its layer ({len(shorts)} found"
          + "".join(f"; {name} on {layer} at {where(box)}" for name, layer, box in shorts[:3]) + ")")
    cells = [(plain(inst.getName()), layer) for layer, box, _ in vdda_shapes if layer not in MESH_LAYERS
             for inst in block.getInsts() if inst != phy and overlaps(rect(inst.getBBox()), box)]
    check(not cells, f"no VDDA shape below M8 over another instance ({len(cells)} found {cells[:3]})")
# M9 above the PHY is VDDA's. Digital M8 may cross the PHY, clear of its analog bar by the wide-metal spacing.
over_phy = [(name, layer, box) for name, layer, box, kind in mesh_shapes if layer == "M9" and overlaps(box, phy_box)]
check(not over_phy, f"the digital M9 mesh does not cross the PHY ({len(over_phy)} shapes"
      + "".join(f"; {name} on {layer} at {where(box)}" for name, layer, box in over_phy[:3]) + ")")
bar_clearance = dbu
analog_m8 = [box for layer, box, _ in vdda_shapes if layer == "M8"]
analog_m8 += [box for layer, box in (pin_boxes if vdda is not None else []) if layer == "M8"]
near_bar = [(name, box) for name, layer, box, kind in mesh_shapes if layer == "M8"
            for vdda_box in analog_m8
            if overlaps(box, (vdda_box[0] - bar_clearance, vdda_box[1] - bar_clearance,
                               vdda_box[2] + bar_clearance, vdda_box[3] + bar_clearance))]
check(not near_bar, f"digital M8 keeps {um(bar_clearance):.1f} um from VDDA's M8 ({len(near_bar)} shapes closer"
      + "".join(f"; {name} at {where(box)}" for name, box in near_bar[:3]) + ")")

# pins by edge
sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = plain(bterm.getName())
    boxes = [rect(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    sides[name] = {
        "west" if box[0] <= die[0] else "east" if box[2] >= die[2] else "south" if box[1] <= die[1]
        else "north" if box[3] >= die[3] else "inside"
        for box in boxes
    }
unmatched = [name for name in sides if not any(re.match(pattern, name) for pattern, _ in PIN_SIDES)]
check(not unmatched, f"every signal port has a wanted edge ({unmatched[:3]} have none)")
for pattern, edge in PIN_SIDES:
    group = [name for name in sides if re.match(pattern, name)]
    wrong = [f"{name} {'/'.join(sorted(sides[name])) or 'unplaced'}" for name in group if sides[name] != {edge}]
    check(group and not wrong, f"ports {pattern.rstrip('$')}* on the {edge} edge ({len(group)} ports, {len(wrong)} not {wrong[:3]})")

if failures:
    print(f"check_layout: {len(failures)} failures")
    sys.exit(1)
print("check_layout: all checks pass")
