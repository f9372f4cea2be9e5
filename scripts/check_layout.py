#!/usr/bin/env python3
# ============================================================================
# check_layout.py  Floorplan and scan targets of a placed level
# ============================================================================
#
# openroad -python -exit scripts/check_layout.py --level slice build/slice/6_dplace.odb
# openroad -python -exit scripts/check_layout.py --level top --lef X.lef design.def

import argparse
import os
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    "slice": {
        "utilization": 52.0,
        "aspect": 1.2,
        "orient": {"north": "R0", "south": "MX"},
        "sides": {"beat_": "W", "req_": "W", "win_": "W", "core_": "N", "bist_": "N", "sb_": "N",
                  "stat_": "N", "scan_": "N", "clk": "S", "rst_n": "S"},
        "top_layer": "M5",
        "supply_top_layer": "M5",
        "channel_um": 15.0,          # pin channels, sized by routing; 12 um is the top's
        "chains": 4,
        "balance_pct": 2.0,
    },
    "top": {
        "orient": {"north": "R0", "south": "MX"},
        "sides": {"core_": "NS", "flash_": "W", "apb_": "E", "jtag_": "E", "scan_": "E",
                  "pclk": "E", "presetn": "E", "tck": "E", "trst_n": "E", "clk": "E", "rst_n": "E"},
        "top_layer": "M7",
        "supply_top_layer": "M9",    # M8 and M9 carry only the supply mesh
        "keepout_um": (40.0, 60.0),
        "keepout_top_layer": "M7",
        "channel_um": 12.0,
        "max_chains": 36,
    },
}

# The placed slice still lacks the clock tree, hold buffers and repair,
# which add up to six points (the design review, B4).
PLACED_ALLOWANCE = 6.0
ROUTED_TOLERANCE = 1.0
SLVT_LIMIT_PCT = 35.0

PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_64x28.lef",
    "lef/fakeram7_256x256.lef",
]


class Report:
    def __init__(self):
        self.failed = False

    def rule(self, name, ok, detail):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

def load(args):
    if not os.path.isfile(args.layout):
        raise RuntimeError(f"{args.layout} does not exist")
    db = odb.dbDatabase.create()
    if args.layout.endswith(".odb"):
        odb.read_db(db, args.layout)
    elif args.layout.endswith(".def"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        for lef in [os.path.join(platform, name) for name in PLATFORM_LEFS] + args.lef:
            if not os.path.isfile(lef):
                raise RuntimeError(f"{lef} does not exist")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.layout)
    else:
        raise RuntimeError(f"{args.layout} is neither .odb nor .def")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getDieArea().dx() == 0 or not block.getInsts():
        raise RuntimeError(f"{args.layout} holds no placed block")
    return block


def layer_number(block, name):
    return block.getTech().findLayer(name).getRoutingLevel()


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_utilization(block, target, routed, report):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER",)) / dbu ** 2
    value = 100.0 * used / core_area
    low = target - (ROUTED_TOLERANCE if routed else PLACED_ALLOWANCE)
    high = target + ROUTED_TOLERANCE if routed else target
    report.rule("utilization", low <= value <= high,
                f"{value:.1f}% of {core_area:.0f} um2, allowed {low:.1f} to {high:.1f}%")


def check_aspect(block, target, report):
    die = block.getDieArea()
    value = die.dy() / die.dx()
    report.rule("aspect", abs(value / target - 1.0) <= 0.005,
                f"height / width {value:.4f}, target {target}")


def check_orientation(block, target, report):
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    wrong = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        row = "north" if inst.getBBox().yMin() >= middle or target["north"] == target["south"] else "south"
        if inst.getOrient() != target[row]:
            wrong.append(f"{inst.getName()} {inst.getOrient()}")
    report.rule("macro_orientation", not wrong, "; ".join(wrong[:5]) or "every block as planned")


def check_slvt(block, limit_pct, report):
    physical = ("FILLER", "DECAP", "TAPCELL")
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical)]
    if not cells:
        report.rule("slvt_share", False, "no standard cells to count")
        return
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    value = 100.0 * slvt / len(cells)
    report.rule("slvt_share", value <= limit_pct,
                f"{slvt} of {len(cells)} cells SLVT ({value:.1f}%), at most {limit_pct:.0f}%")


def pin_side(block, bterm):
    die = block.getDieArea()
    near = 0.5 * block.getDefUnits()
    sides = ""
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.yMax() >= die.yMax() - near:
            sides += "N"
        if box.yMin() <= die.yMin() + near:
            sides += "S"
        if box.xMin() <= die.xMin() + near:
            sides += "W"
        if box.xMax() >= die.xMax() - near:
            sides += "E"
    return sides


def check_pin_sides(block, sides, keepout, report):
    wrong = []
    matched = 0
    dbu = block.getDefUnits()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((allowed for prefix, allowed in sides.items()
                     if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if rule is None:
            wrong.append(f"{name} has no side rule")
            continue
        matched += 1
        side = pin_side(block, bterm)
        if len(side) != 1 or side not in rule:
            wrong.append(f"{name} on '{side or 'none'}', wants {rule}")
        elif keepout and side == "E":
            for pin in bterm.getBPins():
                if pin.getBBox().yMin() < keepout[1] * dbu:
                    wrong.append(f"{name} beside the keep-out")
    report.rule("pin_sides", not wrong and matched > 0,
                "; ".join(wrong[:5]) or f"{matched} pins on their edges")


def check_layers(block, top_layer, supply_top_layer, report):
    limit = layer_number(block, top_layer)
    supply_limit = layer_number(block, supply_top_layer)
    wrong = []
    setting = block.getMaxRoutingLayer()
    if setting > limit:
        wrong.append(f"max routing layer setting {setting}")
    for bterm in block.getBTerms():
        pin_limit = supply_limit if bterm.getSigType() in ("POWER", "GROUND") else limit
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > pin_limit:
                    wrong.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        net_limit = supply_limit if special else limit
        shapes = []
        for swire in net.getSWires():
            shapes += [box.getTechLayer() for box in swire.getWires() if box.getTechLayer()]
        if net.getWire():
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    shapes.append(decoder.getLayer())
        for guide in net.getGuides():
            shapes.append(guide.getLayer())
        for layer in shapes:
            if layer.getRoutingLevel() > net_limit:
                wrong.append(f"{'supply' if special else 'net'} {net.getName()} on {layer.getName()}")
                break
    report.rule("routing_layers", not wrong,
                "; ".join(wrong[:5]) or f"no signal above {top_layer}, no supply above {supply_top_layer}")


def crosses(box, zone):
    return (box.xMax() > zone.xMin() and box.xMin() < zone.xMax()
            and box.yMax() > zone.yMin() and box.yMin() < zone.yMax())


def check_keepout(block, size, top_layer, report):
    dbu = block.getDefUnits()
    die = block.getDieArea()
    zone = odb.Rect(die.xMax() - int(size[0] * dbu), die.yMin(), die.xMax(), die.yMin() + int(size[1] * dbu))
    limit = layer_number(block, top_layer)
    wrong = [f"cell {inst.getName()}" for inst in block.getInsts() if crosses(inst.getBBox(), zone)]
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer and layer.getRoutingLevel() < limit and crosses(box, zone):
                    wrong.append(f"supply {net.getName()} on {layer.getName()}")
                    break
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() < limit and crosses(guide.getBox(), zone):
                wrong.append(f"net {net.getName()} on {guide.getLayer().getName()}")
                break
    report.rule("keepout", not wrong, "; ".join(wrong[:5]) or f"{size[0]:.0f} x {size[1]:.0f} um clear below {top_layer}")


def check_channels(block, limit, report):
    dbu = block.getDefUnits()
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    groups = {}
    for inst in blocks:
        groups.setdefault(inst.getMaster().getName(), []).append(inst.getBBox())
    wide = []
    count = 0
    for name, boxes in groups.items():
        if len(boxes) < 2:
            continue
        for box in boxes:
            east = [other.xMin() - box.xMax() for other in boxes
                    if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
            north = [other.yMin() - box.yMax() for other in boxes
                     if other.yMin() >= box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin()]
            for gap in [min(east)] if east else []:
                count += 1
                if gap > limit * dbu + 1:
                    wide.append(f"{name} columns {gap / dbu:.2f} um apart")
            for gap in [min(north)] if north else []:
                count += 1
                if gap > limit * dbu + 1:
                    wide.append(f"{name} rows {gap / dbu:.2f} um apart")
    report.rule("channels", not wide and count > 0, "; ".join(wide[:5]) or f"{count} channels, none over {limit} um")


def next_scan_stage(net):
    # Repair can put buffers between two chain cells, and a flop output
    # that also feeds logic may reach the next scan input through any
    # branch of that buffer tree, so the tree is searched breadth first.
    queue, seen = [net], set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        port = next((b for b in net.getBTerms() if b.getName().startswith("scan_out")), None)
        if port is not None:
            return port.getName(), None, 0
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                return None, inst.findITerm("QN").getNet(), 1
            if master.getName().startswith("DLL") and pin == "D":
                return None, inst.findITerm("Q").getNet(), 0
            if master.isBlock() and pin.startswith("scan_in"):
                return None, inst.findITerm(pin.replace("scan_in", "scan_out")).getNet(), 0
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")) and iterm.getMTerm().getName() == "A":
                queue.append(iterm.getInst().findITerm("Y").getNet())
    return None, None, 0


def trace_chains(block):
    chains = {}
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        length, end, net, steps = 0, None, bterm.getNet(), 0
        while net is not None and end is None and steps < 100000:
            end, net, flops = next_scan_stage(net)
            length += flops
            steps += 1
        chains[bterm.getName()] = (length, end)
    return chains


def check_chains(block, target, report):
    chains = trace_chains(block)
    broken = [f"{name} ends nowhere" for name, (length, end) in chains.items() if end is None]
    lengths = [length for length, end in chains.values() if end is not None]
    if "chains" in target:
        report.rule("chain_count", len(lengths) == target["chains"] and not broken,
                    "; ".join(broken[:4]) or f"{len(lengths)} chains, {target['chains']} wanted")
        if lengths:
            mean = sum(lengths) / len(lengths)
            spread = max(abs(length - mean) / mean * 100.0 for length in lengths) if mean else 100.0
            report.rule("chain_balance", spread <= target["balance_pct"],
                        f"lengths {sorted(lengths)}, {spread:.2f}% from the mean, {target['balance_pct']}% allowed")
        else:
            report.rule("chain_balance", False, "no chain to measure")
    else:
        ports = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_out"))
        report.rule("chain_count", 0 < ports <= target["max_chains"] and not broken,
                    "; ".join(broken[:4]) or f"{ports} chains, at most {target['max_chains']}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("layout")
    args = parser.parse_args([word for word in sys.argv[1:] if word != "--"])
    target = TARGETS[args.level]
    report = Report()
    try:
        block = load(args)
        if "utilization" in target:
            check_utilization(block, target["utilization"], args.routed, report)
        if "aspect" in target:
            check_aspect(block, target["aspect"], report)
        check_orientation(block, target["orient"], report)
        check_pin_sides(block, target["sides"], target.get("keepout_um"), report)
        check_layers(block, target["top_layer"], target["supply_top_layer"], report)
        if "keepout_um" in target:
            check_keepout(block, target["keepout_um"], target["keepout_top_layer"], report)
        check_channels(block, target["channel_um"], report)
        check_chains(block, target, report)
        if args.routed:
            check_slvt(block, SLVT_LIMIT_PCT, report)
    except Exception as error:
        report.rule("input", False, f"{type(error).__name__}: {error}")
    print("LAYOUT FAIL" if report.failed else "LAYOUT PASS")
    sys.exit(1 if report.failed else 0)


main()
