#!/usr/bin/env python3
"""Holds the placed quadrant and its flow settings to the floorplan and scan targets."""
import json
import pathlib
import re
import sys

# targets
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
PLACED_UTILIZATION_MAX_PCT = 65.0
BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BANKS = 4
PIN_KEEPOUT_UM = 12.0
SIDE_KEEPOUT_UM = 8.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_LAYER = "TopMetal1"
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = 8
SCAN_MASTERS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
TOLERANCE_UM = 0.01

# Misses that may stand while signoff/pending lists them under these keys
PENDING = pathlib.Path(__file__).resolve().parents[1] / "signoff" / "pending"
LISTABLE = ("starting_utilization",)

# The SRAM's pins lie on its lower edge, so R0 faces them south and MX north.
PIN_EDGE = {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}


def microns(value, dbu):
    return value / dbu


def box_of(rect, dbu):
    return [microns(rect.xMin(), dbu), microns(rect.yMin(), dbu), microns(rect.xMax(), dbu), microns(rect.yMax(), dbu)]


def shift_loads(net):
    """Scan inputs and output ports that a net reaches directly or through buffers."""
    scan_inputs = []
    ports = []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master in SCAN_MASTERS and iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(inst)
            elif PASS_THROUGH.match(master) and iterm.isInputSignal():
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return scan_inputs, ports


def trace_chain(block, port):
    """Follows scan_in[k] through SCD and Q of each scan flop to an output port."""
    net = block.findBTerm(port).getNet()
    flops = []
    seen = set()
    while True:
        scan_inputs, ports = shift_loads(net)
        if len(scan_inputs) != 1:
            ends = ports[0] if ports and not scan_inputs else None
            return {"scan_in": port, "scan_out": ends, "flops": flops}
        inst = scan_inputs[0]
        if inst.getName() in seen:
            return {"scan_in": port, "scan_out": None, "flops": flops}
        seen.add(inst.getName())
        flops.append(inst.getName())
        net = inst.findITerm("Q").getNet()


def extract(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    facts = {
        "design": block.getName(),
        "die": box_of(block.getDieArea(), dbu),
        "core": box_of(block.getCoreArea(), dbu),
        "macros": [],
        "keepouts": [box_of(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()],
        "pins": [],
        "supply_pins": [],
        "supply_layers": [],
        "routing_layers": [],
        "chains": [],
    }
    for level in (block.getMinRoutingLayer(), block.getMaxRoutingLayer()):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        facts["routing_layers"].append(layer.getName() if layer else None)

    logic_area = 0.0
    placed_area = 0.0
    macro_area = 0.0
    scan_flops = 0
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.isBlock():
            macro_area += area
            facts["macros"].append({
                "name": inst.getName(),
                "master": name,
                "box": box_of(inst.getBBox(), dbu),
                "orient": inst.getOrient(),
                "fixed": inst.isFixed(),
            })
            continue
        if master.isFiller():
            continue
        placed_area += area
        if not re.match(r"^sg13g2_(buf|dlygate|tie)", name):
            logic_area += area
        if name in SCAN_MASTERS:
            scan_flops += 1
        elif PLAIN_FLOP.match(name):
            plain_flops.append(inst.getName())
    facts["logic_area"] = logic_area
    facts["placed_area"] = placed_area
    facts["macro_area"] = macro_area
    facts["scan_flops"] = scan_flops
    facts["plain_flops"] = plain_flops[:20]
    facts["plain_flop_count"] = len(plain_flops)

    keepouts = facts["keepouts"]
    in_keepouts = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box_of(inst.getBBox(), dbu)
        if any(x1 < k[2] - TOLERANCE_UM and k[0] + TOLERANCE_UM < x2 and y1 < k[3] - TOLERANCE_UM
               and k[1] + TOLERANCE_UM < y2 for k in keepouts):
            in_keepouts += 1
    facts["cells_in_keepouts"] = in_keepouts

    for bterm in block.getBTerms():
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            facts["supply_pins"].append({
                "name": bterm.getName(),
                "layers": sorted({box.getTechLayer().getName() for box in boxes}),
            })
            continue
        facts["pins"].append({
            "name": bterm.getName(),
            "layers": sorted({box.getTechLayer().getName() for box in boxes}),
            "boxes": [box_of(box, dbu) for box in boxes],
        })

    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layers.add(box.getTechLayer().getName())
    facts["supply_layers"] = sorted(layers)

    for k in range(CHAINS):
        if block.findBTerm(f"scan_in[{k}]") is not None:
            facts["chains"].append(trace_chain(block, f"scan_in[{k}]"))
    return facts


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check(facts, settings, pending=frozenset()):
    failures = []
    listed = []
    notes = []

    def expect(condition, message, key=None):
        if key is not None and key in pending:
            if condition:
                failures.append(f"signoff/pending lists {key}, but {message.split(' is ')[0]} meets its target")
            else:
                listed.append(f"{message} (listed in signoff/pending as {key})")
        elif not condition:
            failures.append(message)

    # outline
    cx1, cy1, cx2, cy2 = facts["core"]
    dx1, dy1, dx2, dy2 = facts["die"]
    width = cx2 - cx1
    height = cy2 - cy1
    core_area = width * height
    expect(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
           f"core {width:.2f} x {height:.2f} um is not {ASPECT:.0f}:1")
    expect(dx1 <= cx1 and dy1 <= cy1 and cx2 <= dx2 and cy2 <= dy2, "core lies outside the die")

    # utilization
    starting = 100.0 * (facts["logic_area"] + facts["macro_area"]) / core_area
    placed = 100.0 * (facts["placed_area"] + facts["macro_area"]) / core_area
    notes.append(f"utilization {starting:.1f}% of logic and macros, {placed:.1f}% with buffers and ties")
    expect(abs(starting - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"utilization {starting:.1f}% is not {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} points",
           "starting_utilization")
    expect(placed <= PLACED_UTILIZATION_MAX_PCT,
           f"placed utilization {placed:.1f}% is over {PLACED_UTILIZATION_MAX_PCT:.0f}%")

    # banks
    banks = [macro for macro in facts["macros"] if macro["master"] == BANK_MASTER]
    expect(len(banks) == BANKS and len(facts["macros"]) == BANKS,
           f"{len(facts['macros'])} macros, {len(banks)} of them banks, where {BANKS} banks are planned")
    middle_x = (cx1 + cx2) / 2
    middle_y = (cy1 + cy2) / 2
    corners = set()
    for bank in banks:
        x1, y1, x2, y2 = bank["box"]
        side = "north" if (y1 + y2) / 2 > middle_y else "south"
        edge = "west" if (x1 + x2) / 2 < middle_x else "east"
        corners.add((side, edge))
        name = bank["name"]
        expect(bank["fixed"], f"{name} is not fixed")
        facing = PIN_EDGE.get(bank["orient"])
        wanted = "south" if side == "north" else "north"
        expect(facing == wanted, f"{name} on the {side} edge has its pins facing {facing}, not {wanted}")
        flush = abs(y2 - cy2) if side == "north" else abs(y1 - cy1)
        expect(flush <= TOLERANCE_UM, f"{name} is {flush:.2f} um off the {side} core edge")
        flush = abs(x1 - cx1) if edge == "west" else abs(x2 - cx2)
        expect(flush <= TOLERANCE_UM, f"{name} is {flush:.2f} um off the {edge} core edge")

        # keep-outs on the pin edge and the inner side
        want = [x1 - SIDE_KEEPOUT_UM if edge == "east" else x1, y1 - PIN_KEEPOUT_UM if side == "north" else y1,
                x2 + SIDE_KEEPOUT_UM if edge == "west" else x2, y2 + PIN_KEEPOUT_UM if side == "south" else y2]
        want = [max(want[0], cx1), max(want[1], cy1), min(want[2], cx2), min(want[3], cy2)]
        covered = any(k[0] <= want[0] + TOLERANCE_UM and k[1] <= want[1] + TOLERANCE_UM and
                      k[2] >= want[2] - TOLERANCE_UM and k[3] >= want[3] - TOLERANCE_UM for k in facts["keepouts"])
        expect(covered, f"{name} lacks a keep-out of {PIN_KEEPOUT_UM:.0f} um on its pin edge "
                        f"and {SIDE_KEEPOUT_UM:.0f} um on its inner side")
    expect(len(corners) == len(banks), "two banks share a corner of the core")
    for i, first in enumerate(banks):
        for second in banks[i + 1:]:
            a, b = first["box"], second["box"]
            expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]),
                   f"{first['name']} overlaps {second['name']}")
    expect(facts.get("cells_in_keepouts", 0) == 0, f"{facts.get('cells_in_keepouts')} cells lie in bank keep-outs")

    # pins in the north gap
    north = sorted((bank for bank in banks if (bank["box"][1] + bank["box"][3]) / 2 > middle_y),
                   key=lambda bank: bank["box"][0])
    if len(north) == 2:
        gap = (north[0]["box"][2], north[1]["box"][0])
        outside = [pin["name"] for pin in facts["pins"]
                   if not pin["boxes"] or any(box[3] < dy2 - TOLERANCE_UM or box[0] < gap[0] or box[2] > gap[1]
                                              for box in pin["boxes"])]
        expect(not outside, f"{len(outside)} pins lie outside the north gap, first {outside[:3]}")
    else:
        failures.append("no pair of north banks to define the pin gap")

    # layers
    for pin in facts["pins"]:
        bad = [layer for layer in pin["layers"] if layer not in SIGNAL_LAYERS]
        expect(not bad, f"pin {pin['name']} on {bad}")
    for pin in facts["supply_pins"]:
        expect(pin["layers"] == [SUPPLY_PIN_LAYER], f"supply pin {pin['name']} on {pin['layers']}, not {SUPPLY_PIN_LAYER}")
    expect({pin["name"] for pin in facts["supply_pins"]} >= {"VDD", "VSS"}, "VDD and VSS need block pins")
    above = [layer for layer in facts["supply_layers"] if layer not in SIGNAL_LAYERS]
    expect(not above, f"supply wires on {above}, above {TOP_LAYER}")
    expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"flow routes on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
           f"not Metal2 to {TOP_LAYER}")
    if facts["routing_layers"][1] is not None:
        expect(facts["routing_layers"][1] == TOP_LAYER,
               f"database routes up to {facts['routing_layers'][1]}, not {TOP_LAYER}")

    # scan
    expect(facts["plain_flop_count"] == 0,
           f"{facts['plain_flop_count']} flops without scan, first {facts['plain_flops'][:3]}")
    chains = facts["chains"]
    stitched = [chain for chain in chains if chain["flops"]]
    if not stitched:
        notes.append("scan chains not stitched yet")
    else:
        expect(len(chains) == CHAINS, f"{len(chains)} scan inputs, where {CHAINS} chains are planned")
        lengths = []
        for chain in chains:
            wanted = chain["scan_in"].replace("scan_in", "scan_out")
            expect(chain["scan_out"] == wanted,
                   f"chain from {chain['scan_in']} ends at {chain['scan_out']} after {len(chain['flops'])} flops")
            expect(not chain["flops"] or "first_stage" not in chain["flops"][-1],
                   f"chain {chain['scan_in']} ends on a synchronizer's first stage")
            lengths.append(len(chain["flops"]))
        expect(sum(lengths) == facts["scan_flops"],
               f"chains hold {sum(lengths)} of {facts['scan_flops']} scan flops")
        expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        notes.append(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    return failures, listed, notes


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    options = dict(argument[2:].split("=", 1) for argument in sys.argv[1:] if argument.startswith("--"))
    if len(arguments) != 2:
        raise SystemExit("usage: check_floorplan.py DESIGN.odb|FACTS.json CONFIG.mk [--facts=OUT.json] [--pending=FILE]")
    design, config = arguments
    if design.endswith(".json"):
        with open(design) as handle:
            facts = json.load(handle)
    else:
        facts = extract(design)
    if "facts" in options:
        with open(options["facts"], "w") as handle:
            json.dump(facts, handle, indent=1)
    pending = pending_keys(options.get("pending", PENDING)) & set(LISTABLE)
    failures, listed, notes = check(facts, read_settings(config), pending)
    for note in notes:
        print(f"note: {note}")
    for miss in listed:
        print(f"LISTED: {miss}")
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else f"OPEN ({len(listed)} listed)" if listed else "PASS"
    print(f"floorplan {facts['design']}: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
