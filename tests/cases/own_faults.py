import re
import sys
from pathlib import Path

import odb

good_odb, fault, faulty_odb = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, good_odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = tech.getDbUnitsPerMicron()
phy = block.findInst("u_phy")
phy_box = phy.getBBox()


def scan_flops():
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")), key=lambda inst: inst.getName())


def chain_flop(chain, position):
    # the flop at a position of a chain, found by walking from scan_in through buffer trees
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flop = None
    for _ in range(position + 1):
        frontier = [net]
        seen = {net.getName()}
        flop = None
        while frontier and flop is None:
            current = frontier.pop(0)
            loads = [iterm for iterm in current.getITerms() if iterm.isInputSignal()]
            scan_pins = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if scan_pins:
                flop = scan_pins[0].getInst()
                break
            for iterm in loads:
                if iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                    output = iterm.getInst().findITerm("Y").getNet()
                    if output is not None and output.getName() not in seen:
                        seen.add(output.getName())
                        frontier.append(output)
        if flop is None:
            raise SystemExit(f"chain {chain} ends before position {position}")
        net = flop.findITerm("QN").getNet()
    return flop


def port_flop(port):
    # the flop that drives an output port, looking back through buffers
    net = block.findBTerm(port).getNet()
    while True:
        driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
        net = inst.findITerm("A").getNet()


def tie_low():
    return next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("TIELO")).findITerm("L").getNet()


def signal_wire(net_name, layer, x0, y0, x1, y1):
    net = odb.dbNet_create(block, net_name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer(layer), "ROUTED")
    encoder.addPoint(x0, y0)
    encoder.addPoint(x1, y1)
    encoder.end()


def special_box(net_name, layer, x0, y0, x1, y1):
    swire = odb.dbSWire_create(block.findNet(net_name), "ROUTED")
    odb.dbSBox_create(swire, tech.findLayer(layer), x0, y0, x1, y1, "STRIPE")


# each fault names the check line that must fail on it
if fault == "scan_enable_cut":
    # a flop in the middle of chain 3 loses its scan enable, so it captures D during the shift
    flop = chain_flop(3, 400)
    flop.findITerm("SE").disconnect()
    flop.findITerm("SE").connect(tie_low())
    expect = "FAIL: chain 3:"
elif fault == "chain_open":
    # one link of chain 5 left open
    chain_flop(5, 200).findITerm("SI").disconnect()
    expect = "FAIL: chain 5 traced"
elif fault == "phy_reset_free":
    # the PHY's reset taken from a scan flop, so the shift pattern reaches it
    flop = chain_flop(0, 10)
    phy.findITerm("rst_n").disconnect()
    phy.findITerm("rst_n").connect(flop.findITerm("QN").getNet())
    expect = "FAIL: PHY rst_n low and cmd_valid low at every falling edge"
elif fault == "out_valid_open":
    # the flop behind out_valid loses its data input, so the port stays unknown
    port_flop("out_valid").findITerm("D").disconnect()
    expect = "FAIL: idle: out_valid known"
elif fault == "slvt_swap":
    # RVT cells swapped for their SLVT twins until SLVT passes 30% of the cells
    cells = [inst for inst in block.getInsts() if re.match(r"^(INV|NAND2|XNOR2|AO21|OA21)\w*_ASAP7_75t_R$", inst.getMaster().getName())]
    wanted = int(0.3 * sum(1 for inst in block.getInsts() if not inst.isBlock()))
    swapped = sum(1 for inst in block.getInsts() if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if swapped >= wanted:
            break
        twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    expect = "FAIL: SLVT on"
elif fault == "keepout_cell":
    # an inverter moved into the keep-out, west of the PHY
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INV"))
    inst.setLocation(phy_box.xMin() - 4 * dbu, phy_box.yMin() + dbu)
    expect = "FAIL: no cell in the PHY keep-out"
elif fault == "keepout_wire":
    # an M3 signal wire in the keep-out, south of the PHY
    x = phy_box.xMin() + 2 * dbu
    signal_wire("fault_keepout", "M3", x, phy_box.yMin() - 6 * dbu, x, phy_box.yMin() - 2 * dbu)
    expect = "FAIL: no M1 to M3 wire"
elif fault == "reserved_track":
    # an M7 signal wire along a reserved track
    m7 = tech.findLayer("M7")
    x = sorted(block.findTrackGrid(m7).getGridX())[300]
    signal_wire("fault_track", "M7", x, 10 * dbu, x, 20 * dbu)
    expect = "FAIL: no signal wire or via within"
elif fault == "vdda_touch":
    # a VDDA shape on M2 over a cell of the south-west corner
    inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("INV"))
    box = inst.getBBox()
    special_box("VDDA", "M2", box.xMin(), box.yMin(), box.xMax(), box.yMin() + 18)
    expect = "FAIL: no VDDA shape below M8 over another instance"
elif fault == "mesh_over_phy":
    # a VDD strap on M9 across the PHY
    special_box("VDD", "M9", phy_box.xMin() + 4 * dbu, phy_box.yMin(), phy_box.xMin() + 4 * dbu + 1600, phy_box.yMax())
    expect = "FAIL: the digital M9 mesh does not cross the PHY"
elif fault == "m8_near_bar":
    # a VSS strap on M8 across the PHY, 0.5 um below its analog bar
    bar = phy.findITerm("VDDA").getBBox()
    special_box("VSS", "M8", phy_box.xMin(), bar.yMin() - 2100, phy_box.xMax(), bar.yMin() - 500)
    expect = "FAIL: digital M8 keeps 1.0 um from VDDA's M8"
elif fault == "pin_side":
    # out_valid moved to the west edge
    die = block.getDieArea()
    for pin in block.findBTerm("out_valid").getBPins():
        for box in pin.getBoxes():
            layer, dx, dy = box.getTechLayer(), box.xMax() - box.xMin(), box.yMax() - box.yMin()
            odb.dbBox_destroy(box)
            odb.dbBox_create(pin, layer, die.xMin(), die.yMax() // 2, die.xMin() + dx, die.yMax() // 2 + dy)
    expect = "FAIL: ports out_* on the east edge"
elif fault == "unclocked_flop":
    # a scan flop's clock pin on a net of its own, with no driver
    flop = scan_flops()[100]
    flop.findITerm("CLK").disconnect()
    flop.findITerm("CLK").connect(odb.dbNet_create(block, "fault_clock"))
    expect = "FAIL: every scan flop clocked by clk"
else:
    print(f"own_faults: unknown fault {fault}", file=sys.stderr)
    sys.exit(2)

odb.write_db(db, faulty_odb)
Path(faulty_odb).with_suffix(".expect").write_text(expect + "\n")
print(f"own_faults: {fault} written to {faulty_odb}")
