import math
import os
import re
import sys
from pathlib import Path

import odb

STARTING_UTILIZATION = 0.52
ASPECT_RATIO = 2.0

# The outline was fixed at RTL freeze from that netlist's area at 52% utilization. Later netlists keep it, and the
# outline that their own area would give is only reported.
FROZEN_OUTLINE = (253.152, 131.760)

KEEPOUT = 8.0
CONTROLLER_SLOT = (44.0, 24.0)
ROW_GAP = 4.32
HALO = float(os.environ["MACRO_ROWS_HALO_X"])

# x on sites (0.054) and M5 tracks (0.048); y on rows (0.27) and M4 tracks (0.048), so SRAM pins land on tracks
X_GRID = 0.432
Y_GRID = 2.16

# Rows stop short of the die edge, or the rails on it lose their vias; macros may sit in this margin.
CORE_MARGIN = 1.08

# each live SRAM input may collect about five hold buffers, placed at half density in its channel
HOLD_BUFFERS_PER_INPUT = 5
CHANNEL_DENSITY = 0.5
PIN_ESCAPE = 4.32


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def plain(name):
    return name.replace("\\", "")


# read the synthesized netlist
synth_odb, out_dir = sys.argv[1], Path(sys.argv[2])
out_dir.mkdir(parents=True, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, synth_odb)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)


# macros by name
def find_macros(pattern, master, count):
    found = {}
    for inst in macros:
        match = re.fullmatch(pattern, plain(inst.getName()))
        if match:
            if inst.getMaster().getName() != master:
                fail(f"{inst.getName()} is a {inst.getMaster().getName()}, expected {master}")
            found[match.groups()] = inst
    if len(found) != count:
        fail(f"found {len(found)} instances matching {pattern}, expected {count}")
    return found


hist = find_macros(r"u_hist[./]g_lane\[(\d)\][./]u_bank([01])[./]u_macro", "fakeregfile_64x64", 8)
buffer = find_macros(r"u_lookahead[./]g_pair\[(\d)\][./]u_(low|high)[./]u_macro", "fakeram_256x64", 8)
log = find_macros(r"u_log[./]u_ram[./]u_macro", "fakeram_256x64", 1)[()]
coef = find_macros(r"u_coef[./]u_ram[./]u_macro", "fakeram7_64x256", 1)[()]
phy = find_macros(r"u_phy", "fe_phy", 1)[()]
known = set(hist.values()) | set(buffer.values()) | {log, coef, phy}
for inst in macros:
    if inst not in known:
        fail(f"macro {inst.getName()} has no place in the floorplan")


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


# live SRAM inputs, unit logic and channel widths
def is_tie(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("TIE"):
            return True
    return False


def live_inputs(inst):
    count = 0
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or "clk" in iterm.getMTerm().getName():
            continue
        if not is_tie(net):
            count += 1
    return count


# Combinational cells lose their hierarchy in flat synthesis, so a unit's logic is taken as its
# registers' area and as much again.
registers = [inst for inst in cells if inst.getMaster().getName().startswith("DFF")]
if not registers:
    fail("the netlist has no registers")


def unit_area(prefix):
    return 2 * sum(area(inst) for inst in registers if plain(inst.getName()).startswith(prefix + "."))


hold_buffer = db.findMaster("BUFx2_ASAP7_75t_R")
hold_buffer_area = um(hold_buffer.getWidth()) * um(hold_buffer.getHeight())


def channel_width(sram_list, logic_area, height):
    inputs = sum(live_inputs(inst) for inst in sram_list)
    cells_area = inputs * HOLD_BUFFERS_PER_INPUT * hold_buffer_area + logic_area
    width = 2 * HALO + max(PIN_ESCAPE, cells_area / (height * CHANNEL_DENSITY))
    return snap_up(width, X_GRID), inputs


hist_width, hist_height = size(hist[("0", "0")])
hist_channel, hist_inputs = channel_width(
    [hist[("0", "0")], hist[("0", "1")]], unit_area("u_hist") / 4, hist_height
)
buffer_width, buffer_height = size(buffer[("0", "low")])
buffer_channel, buffer_inputs = channel_width(
    [buffer[(p, half)] for p in ("0", "2") for half in ("low", "high")],
    unit_area("u_lookahead") / 2,
    2 * buffer_height,
)

# outline
core_area = (cell_area + macro_area) / STARTING_UTILIZATION
sized_height = snap_up(math.sqrt(core_area / ASPECT_RATIO) + 2 * CORE_MARGIN, Y_GRID)
sized_width = snap_up(core_area / (sized_height - 2 * CORE_MARGIN) + 2 * CORE_MARGIN, X_GRID)
width, height = FROZEN_OUTLINE
core_width, core_height = width - 2 * CORE_MARGIN, height - 2 * CORE_MARGIN

# histogram pairs, north-west, two columns of two
hist_pair = 2 * hist_width + hist_channel
west_width = 2 * hist_pair
placements = []
for lane in range(4):
    column, row = lane % 2, lane // 2
    x = column * hist_pair
    y = snap_down(height - (row + 1) * hist_height - row * ROW_GAP, Y_GRID)
    placements.append((hist[(str(lane), "0")], x, y, "MY"))
    placements.append((hist[(str(lane), "1")], x + hist_width + hist_channel, y, "R0"))
hist_bottom = snap_down(height - 2 * hist_height - ROW_GAP, Y_GRID)

# range log, south edge at the east side of the west column, pins west to the message port
log_width, log_height = size(log)
log_x = snap_down(west_width - log_width, X_GRID)
placements.append((log, log_x, 0.0, "R0"))
if hist_bottom - log_height < 2 * ROW_GAP:
    fail(f"the range log reaches {log_height:.2f} um, too close to the histogram pairs at {hist_bottom:.2f} um")

# look-ahead buffer field, two rows of two pairs around two channels
# The channels widen when the controller slot and the PHY with its keep-out need more than the
# field's width along its north side.
field_x = snap_up(west_width + ROW_GAP, X_GRID)
phy_width, phy_height = size(phy)
north_side = west_width + CONTROLLER_SLOT[0] + 2 * KEEPOUT + phy_width - field_x
buffer_channel = max(buffer_channel, snap_up((north_side - 4 * buffer_width) / 2, X_GRID))
buffer_pair = 2 * buffer_width + buffer_channel
field_width = 2 * buffer_pair
keepout_bottom = height - phy_height - KEEPOUT
field_height = 2 * buffer_height + ROW_GAP
field_y = snap_down((keepout_bottom - HALO - field_height) / 2, Y_GRID)
for pair in range(4):
    column, row = pair % 2, pair // 2
    x = field_x + column * buffer_pair
    y = field_y + (1 - row) * (buffer_height + ROW_GAP)
    placements.append((buffer[(str(pair), "low")], x, y, "MY"))
    placements.append((buffer[(str(pair), "high")], x + buffer_width + buffer_channel, y, "R0"))
field_top = field_y + field_height
if field_top + HALO > keepout_bottom:
    fail(f"the buffer field reaches {field_top:.2f} um, above the PHY keep-out at {keepout_bottom:.2f} um")

# PHY flush with the north edge, its east keep-out edge on the field's east edge
field_east = field_x + field_width
phy_x = snap_down(field_east - KEEPOUT - phy_width, X_GRID)
phy_y = height - phy_height
placements.append((phy, phy_x, phy_y, "R0"))
keepout = (phy_x - KEEPOUT, keepout_bottom, phy_x + phy_width + KEEPOUT, height)
slot_west = keepout[0] - CONTROLLER_SLOT[0]
if slot_west < west_width:
    fail(f"the controller slot starts at {slot_west:.2f} um, inside the histogram column")

# coefficient SRAM, north-east corner, pins west to the coefficient registers and multipliers
coef_width, coef_height = size(coef)
coef_x = snap_down(width - coef_width, X_GRID)
coef_y = snap_down(height - coef_height, Y_GRID)
placements.append((coef, coef_x, coef_y, "R0"))
if coef_x < field_east + ROW_GAP:
    fail(f"the coefficient SRAM at {coef_x:.2f} um overlaps the buffer field, which ends at {field_east:.2f} um")


# pins
def ports(prefix):
    names = sorted(plain(bterm.getName()) for bterm in block.getBTerms() if plain(bterm.getName()).startswith(prefix))
    if not names:
        fail(f"no port starts with {prefix}")
    return names


middle = snap_down(width / 2, X_GRID)
pin_regions = [
    (ports("smp_"), f"left:{2 * HALO:.3f}-{hist_bottom - 2 * HALO:.3f}"),
    (ports("out_"), f"right:{2 * HALO:.3f}-{coef_y - 2 * HALO:.3f}"),
    (ports("msg_in_"), f"bottom:{2 * HALO:.3f}-{log_x - 2 * HALO:.3f}"),
    (ports("msg_out_"), f"bottom:{log_x + log_width + 2 * HALO:.3f}-{middle - 4:.3f}"),
    (ports("clk") + ports("rst_n"), f"bottom:{middle - 2:.3f}-{middle + 2:.3f}"),
    (ports("scan_"), f"bottom:{middle + 4:.3f}-{middle + 40:.3f}"),
]


# serial ports right above the PHY's serial pins
def phy_pin_x(bterm):
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst() == phy:
            boxes = [box for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()]
            return phy_x + um(sum(box.xMin() + box.xMax() for box in boxes)) / (2 * len(boxes))
    fail(f"{bterm.getName()} does not reach the PHY")


serial_pins = [(name, snap_down(phy_pin_x(block.findBTerm(name)), 0.048) + 0.012) for name in ports("fe_ser_")]

# outline for initialize_floorplan
with open(out_dir / "outline.tcl", "w") as tcl:
    tcl.write(f"set ::env(DIE_AREA) {{0 0 {width:.3f} {height:.3f}}}\n")
    tcl.write(f"set ::env(CORE_AREA) {{{CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}}}\n")

# macros, keep-out and pins
with open(out_dir / "objects.tcl", "w") as tcl:
    tcl.write("# macros\n")
    for inst, x, y, orient in placements:
        tcl.write(f"place_inst -name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -status FIRM\n")

    tcl.write("\n# PHY keep-out, no cells and no M1 to M3\n")
    tcl.write(f"create_blockage -region {{{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}}}\n")
    box = " ".join(str(round(value * dbu)) for value in keepout)
    tcl.write("foreach layer {M1 M2 M3} {\n")
    tcl.write(f"  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] {box}\n")
    tcl.write("}\n")

    tcl.write("\n# pins by edge\n")
    for names, region in pin_regions:
        tcl.write(f"set_io_pin_constraint -region {region} -pin_names {{{' '.join(names)}}}\n")
    for name, x in serial_pins:
        tcl.write(f"place_pin -pin_name {name} -layer M5 -location {{{x:.3f} {height:.3f}}} -pin_size {{0.024 0.480}} -force_to_die_boundary\n")

# summary for the run records
with open(out_dir / "floorplan.rpt", "w") as report:
    lines = [
        f"synthesized cell area     {cell_area:10.1f} um2 in {len(cells)} cells, {len(registers)} registers",
        f"macro area                {macro_area:10.1f} um2 in {len(macros)} macros",
        f"outline                   {width:.3f} x {height:.3f} um, core utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%",
        f"outline at 52% of this    {sized_width:.3f} x {sized_height:.3f} um, not used",
        f"histogram channel         {hist_channel:.3f} um for {hist_inputs} live SRAM inputs",
        f"buffer channel            {buffer_channel:.3f} um for {buffer_inputs} live SRAM inputs",
        f"buffer field              {field_x:.3f} {field_y:.3f} to {field_east:.3f} {field_top:.3f} um",
        f"PHY keep-out              {keepout[0]:.3f} {keepout[1]:.3f} to {keepout[2]:.3f} {keepout[3]:.3f} um",
        f"controller slot           {slot_west:.3f} to {keepout[0]:.3f} um, above {keepout_bottom:.3f} um",
    ]
    report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
