# Floorplan and scan target check

import glob
import os
import re
import subprocess
import sys

import odb

# Check the flow settings of this checkout, or of the tree that TARGETS_FLOW_ROOT names
ROOT = os.environ.get("TARGETS_FLOW_ROOT") or os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = ["u_lane_xi0", "u_lane_xi1", "u_lane_xq0", "u_lane_xq1",
         "u_lane_yi0", "u_lane_yi1", "u_lane_yq0", "u_lane_yq1"]
LANE_CHAINS = 4

TARGETS = {
    "txeq_lane": {
        "utilization_pct": 58.0,
        "utilization_tolerance_pct": 1.0,
        "height_um": 40.5,
        "clock_offset_um": 2.0,
        "edge_layers": {"west": "M4", "east": "M4", "south": "M5"},
        "signal_top_layer": "M5",
        "supply_top_layer": "M5",
        "supply_pin_layers": ["M5"],
        "supply_straps": True,
        "chains": list(range(4)),
        "scan_ports": 4,
        "max_length": 700,
        "sync_first_stage": None,
    },
    "txeq": {
        "channel_max_um": 12.0,
        "capture_ram": "fakeram_256x128",
        "tap_ram": "fakeram7_64x256",
        "lane_master": "txeq_lane",
        "signal_top_layer": "M7",
        "supply_top_layer": "M9",
        "supply_pin_layers": ["M8", "M9"],
        "supply_straps": False,
        "chains": list(range(32, 40)),
        "scan_ports": 40,
        "max_length": 700,
        # First flop of each reset synchronizer, and of each both-edge stage behind it
        "sync_first_stage": r"u_reset_control.*stage_q.*\[0\]",
    },
}

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

results = []


class Unchecked(Exception):
    pass


def report(rule, measured, limit, violations):
    status = "FAIL" if violations else "PASS"
    results.append(status)
    print(f"{rule:<22} {measured:<42} {limit:<28} {status}", flush=True)
    for violation in violations:
        print(f"  FAIL {rule}: {violation}", flush=True)


# Run one rule, so that a crash or a missing input fails that rule alone
def run(rule, check, *args):
    try:
        measured, limit, violations = check(*args)
    except Unchecked as error:
        report(rule, "not measured", "-", [f"cannot check, {error}"])
        return
    except Exception as error:  # noqa: BLE001
        report(rule, "not measured", "-", [f"cannot check, {type(error).__name__}: {error}"])
        return
    report(rule, measured, limit, violations)


def load(path):
    if not os.path.isfile(path):
        raise Unchecked(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unchecked(f"database {path} holds no block")
    return db


def um(value, dbu):
    return value / dbu


def layer_level(tech, name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise Unchecked(f"{name} is not a routing layer of the technology")
    return layer.getRoutingLevel()


# Routing level of a shape, a cut counting as the layer above it
def shape_level(layer):
    if layer.getType() == "ROUTING":
        return layer.getRoutingLevel()
    upper = layer.getUpperLayer()
    return upper.getRoutingLevel() if upper is not None else 0


def is_stdcell(inst):
    return not inst.getMaster().isBlock()


def is_filler(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def outputs_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def inputs_of(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def plain(name):
    return name.replace("\\", "")


# List the cell inputs and output ports behind buffers and inverters, with polarity
def sinks(net):
    found = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append((bterm, inverted))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            outputs = outputs_of(inst)
            if (BUFFER.match(name) or INVERTER.match(name)) and len(outputs) == 1:
                stack.append((outputs[0].getNet(), inverted != bool(INVERTER.match(name))))
            else:
                found.append((iterm, inverted))
    return found


# Find the first driver upstream that is not a buffer or an inverter
def driver_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return f"port {ports[0]}" if ports else None
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        inputs = inputs_of(inst)
        if (BUFFER.match(name) or INVERTER.match(name)) and len(inputs) == 1:
            net = inputs[0].getNet()
            continue
        return inst.getName()
    return None


## Rules of both levels

def check_design(block, level):
    name = block.getName()
    return name, level, [] if name == level else [f"the database holds {name}, not {level}"]


def check_pins(block, rule_sides, edge_layers):
    die = block.getDieArea()
    violations = []
    judged = 0
    for bterm in signal_bterms(block):
        side = rule_sides(bterm)
        if side is None:
            continue
        judged += 1
        bpins = bterm.getBPins()
        boxes = [box for bpin in bpins for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() == "NONE" for bpin in bpins):
            violations.append(f"{bterm.getName()} is not placed")
            continue
        for box in boxes:
            edges = {
                "west": box.xMin() <= die.xMin(),
                "east": box.xMax() >= die.xMax(),
                "south": box.yMin() <= die.yMin(),
                "north": box.yMax() >= die.yMax(),
            }
            touched = [edge for edge, hit in edges.items() if hit]
            if not edges[side]:
                where = touched[0] if touched else "no"
                violations.append(f"{bterm.getName()} is on the {where} edge, expected {side}")
                break
            layer = box.getTechLayer().getName()
            wanted = edge_layers.get(side) if edge_layers else None
            if wanted and layer != wanted:
                violations.append(f"{bterm.getName()} is on {layer}, expected {wanted} on the {side} edge")
                break
    if not judged:
        raise Unchecked("no port falls under this rule")
    return f"{len(violations)} of {judged} ports off", "0", violations


# Collect the routing-layer settings that a stage of the level sees
# The stage environment comes from make, so target-specific exports of the level's flow apply.
def flow_settings(level):
    command = ["make", "-s", "--no-print-directory", "-C", ROOT, f"build/{level}/routing-settings"]
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)
    if result.returncode:
        raise Unchecked(f"{' '.join(command[3:])} stopped: {result.stderr.strip()[-300:]}")
    environment = {}
    for line in result.stdout.splitlines():
        name, equals, value = line.partition("=")
        if not equals:
            raise Unchecked(f"unparsed setting line: {line}")
        environment[name.strip()] = value.strip()

    settings = []
    for name, value in sorted(environment.items()):
        match = re.fullmatch(r"(\w+_)?(MIN|MAX)(_CLK)?_ROUTING_LAYER", name)
        if match:
            settings.append((f"{name} in the stage environment", match.group(2) == "MIN", value))

    scripts = sorted(glob.glob(f"{ROOT}/flow/scripts/*.tcl") + glob.glob(f"{ROOT}/flow/{level}/*.tcl")
                     + glob.glob(f"{ROOT}/flow/scripts/*.py"))

    def resolve(text, where, variables={}):
        match = re.fullmatch(r"\$(\w+)", text)
        if match and match.group(1) in variables:
            text = variables[match.group(1)]
        match = re.fullmatch(r"\$(?:::)?env\((\w+)\)", text)
        if match:
            if match.group(1) not in environment:
                raise Unchecked(f"{where} reads {match.group(1)}, which no stage of {level} sets")
            return environment[match.group(1)]
        if "$" in text or "[" in text:
            raise Unchecked(f"unparsed setting in {where}: {text}")
        return text

    for path in scripts:
        relative = os.path.relpath(path, ROOT)
        # Follow Tcl variables that a script sets from the stage environment
        variables = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#")[0] if path.endswith(".tcl") else line
                where = f"{relative}:{number}"
                for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\$(?:::)?env\(\w+\))\s*$", code):
                    variables[name] = value
                # Follow Python names set from the environment, and write an f-string's fields as Tcl reads
                if path.endswith(".py"):
                    for name, value in re.findall(r"^\s*(\w+)\s*=\s*env\[[\"'](\w+)[\"']\]\s*$", code):
                        variables[name] = f"$::env({value})"
                    code = re.sub(r"\{env\[[\"'](\w+)[\"']\]\}", r"$::env(\1)", code)
                    code = re.sub(r"\{(\w+)\}", r"$\1", code)
                    code = re.sub(r"[\"']\)", " ", code)
                for option, value in re.findall(r"-(signal|clock)\s+\{?([^\s}]+)\}?", code) \
                        if "set_routing_layers" in code else []:
                    parts = re.findall(r"\$(?:::)?env\(\w+\)|\$\w+|[^-$]+", value)
                    if len(parts) != 2:
                        raise Unchecked(f"unparsed set_routing_layers -{option} in {where}: {value}")
                    settings.append((f"set_routing_layers -{option} in {where}", True, resolve(parts[0], where, variables)))
                    settings.append((f"set_routing_layers -{option} in {where}", False, resolve(parts[1], where, variables)))
                for side, value in re.findall(r"-(bottom|top)_routing_layer\s+(\S+)", code):
                    settings.append((f"-{side}_routing_layer in {where}", side == "bottom", resolve(value, where)))
                for name, value in re.findall(r"set\s+(?:::)?env\((\w*ROUTING_LAYER)\)\s+(\S+)", code):
                    settings.append((f"{name} in {where}", "MIN" in name, resolve(value, where)))
    return settings


def check_routing_setting(block, level, top_layer):
    tech = block.getDb().getTech()
    limit = layer_level(tech, top_layer)
    settings = flow_settings(level)
    if not any(not bottom for _, bottom, _ in settings):
        raise Unchecked(f"no top routing layer is set for {level} "
                        "(stage environment, set_routing_layers or routing options in the flow's scripts)")
    violations = []
    highest = None
    for source, bottom, value in settings:
        level_value = layer_level(tech, value)
        if bottom:
            if level_value > limit:
                violations.append(f"{source} starts at {value}, above {top_layer}")
            continue
        if highest is None or level_value > layer_level(tech, highest):
            highest = value
        if level_value > limit:
            violations.append(f"{source} allows {value}, above {top_layer}")
    return f"top layer {highest} ({len(settings)} settings)", f"M1 to {top_layer}", violations


def check_signal_layers(block, top_layer):
    tech = block.getDb().getTech()
    limit = layer_level(tech, top_layer)
    violations = []
    shapes = 0
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes += 1
                if shape_level(box.getTechLayer()) > limit:
                    violations.append(f"port {bterm.getName()} has a shape on {box.getTechLayer().getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        worst = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            else:
                continue
            if shape_level(layer) > limit and worst is None:
                worst = layer.getName()
        if worst:
            violations.append(f"net {net.getName()} is routed on {worst}")
    if not shapes:
        raise Unchecked("no signal port has a shape")
    return f"{shapes} port shapes, {wired} routed nets", f"M1 to {top_layer}", violations


def check_supply(block, top_layer, pin_layers, straps):
    tech = block.getDb().getTech()
    limit = layer_level(tech, top_layer)
    die = block.getDieArea()
    violations = []
    kinds = set()
    pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        kinds.add(bterm.getSigType())
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            violations.append(f"supply port {bterm.getName()} has no pin shape")
        pins += len(boxes)

        # Count the stray shapes by layer, one line for each
        stray = {}
        short = 0
        for box in boxes:
            name = box.getTechLayer().getName()
            if name not in pin_layers:
                stray[name] = stray.get(name, 0) + 1
            elif straps and (box.yMin() > die.yMin() or box.yMax() < die.yMax() or box.getDX() >= box.getDY()):
                short += 1
        for name, count in sorted(stray.items()):
            violations.append(f"{bterm.getName()} has {count} pin shapes on {name}, expected {' or '.join(pin_layers)} only")
        if short:
            violations.append(f"{bterm.getName()} has {short} pin shapes that are not straps over the full height")
    if kinds != {"POWER", "GROUND"}:
        raise Unchecked(f"the block has supply ports of kind {sorted(kinds)}, not both power and ground")
    shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes += 1
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = box.getTechLayer()
                if shape_level(layer) > limit:
                    violations.append(f"supply net {net.getName()} has a shape on {layer.getName()}")
                    break
    return f"{pins} pin shapes, {shapes} supply shapes", f"pins {'/'.join(pin_layers)}, up to {top_layer}", violations


# Follow each chain from scan_in[k] to scan_out[k] through the nets
def trace_chains(block, chains, with_latches):
    violations = []
    members = {}
    order = {}
    for chain in chains:
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            violations.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        elements = []
        net = scan_in.getNet()
        last = f"scan_in[{chain}]"
        while True:
            steps = []
            for sink, _ in sinks(net):
                if isinstance(sink, odb.dbBTerm):
                    if sink.getName().startswith("scan_out["):
                        steps.append(sink)
                    continue
                master = sink.getInst().getMaster().getName()
                pin = sink.getMTerm().getName()
                if SCAN_FLOP.match(master) and pin == "SI":
                    steps.append(sink.getInst())
                elif with_latches and LATCH.match(master) and pin == "D":
                    steps.append(sink.getInst())
            if not steps:
                violations.append(f"chain {chain} breaks after {last}, which reaches no scan element or scan_out")
                break
            if len(steps) > 1:
                names = ", ".join(plain(step.getName()) for step in steps[:4])
                violations.append(f"chain {chain} branches after {last} to {names}")
                break
            step = steps[0]
            if isinstance(step, odb.dbBTerm):
                if step.getName() != scan_out.getName():
                    violations.append(f"chain {chain} ends at {step.getName()}, expected {scan_out.getName()}")
                break
            name = plain(step.getName())
            if step.getId() in members:
                violations.append(f"chain {chain} reaches {name} again, already on chain {members[step.getId()]}")
                break
            members[step.getId()] = chain
            elements.append(step)
            outputs = outputs_of(step)
            if len(outputs) != 1 or outputs[0].getNet() is None:
                violations.append(f"chain {chain} stops at {name}, whose output has no net")
                break
            net = outputs[0].getNet()
            last = name
        order[chain] = elements
    return order, members, violations


def check_chain_ends(block, chains, ports, violations):
    violations = list(violations)
    for direction in ("scan_in", "scan_out"):
        count = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith(f"{direction}["))
        if count != ports:
            violations.append(f"the block has {count} {direction} ports, expected {ports}")
    broken = sum(1 for violation in violations if violation.startswith("chain "))
    return f"{len(chains) - broken} of {len(chains)} complete", "scan_in[k] to scan_out[k]", violations


def traced(block, chains, with_latches):
    try:
        return trace_chains(block, chains, with_latches)
    except Exception as error:  # noqa: BLE001
        return {}, {}, [f"cannot check, tracing stopped with {type(error).__name__}: {error}"]


def check_chain_members(block, members):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        raise Unchecked("the block has no scan flop")
    violations = [f"{plain(inst.getName())} is on no chain" for inst in flops if inst.getId() not in members]
    return f"{len(flops) - len(violations)} of {len(flops)} on a chain", "every scan flop once", violations


def check_chain_length(order, max_length):
    if not order:
        raise Unchecked("no chain was traced")
    violations = []
    lengths = {}
    for chain, elements in order.items():
        lengths[chain] = sum(1 for inst in elements if SCAN_FLOP.match(inst.getMaster().getName()))
        if lengths[chain] > max_length:
            violations.append(f"chain {chain} has {lengths[chain]} flops")
    shown = " ".join(str(lengths[chain]) for chain in sorted(lengths))
    return f"longest {max(lengths.values())} ({shown})", f"at most {max_length}", violations


def check_sync_ends(block, order, pattern):
    if not order:
        raise Unchecked("no chain was traced")
    ends = {chain: elements[-1] for chain, elements in order.items() if elements}
    if not ends:
        raise Unchecked("no chain has a last flop")
    if pattern is None:
        first_stages = set()
        note = "no synchronizer in the block"
    else:
        first_stages = {inst.getId() for inst in block.getInsts() if re.search(pattern, plain(inst.getName()))}
        if not first_stages:
            raise Unchecked(f"no synchronizer first stage matches {pattern}")
        note = f"{len(first_stages)} first stages"
    violations = [f"chain {chain} ends on {plain(inst.getName())}, a synchronizer's first stage"
                  for chain, inst in ends.items() if inst.getId() in first_stages]
    return f"{len(violations)} of {len(ends)} ends, {note}", "0", violations


def check_scan_enable(block, extra_pins):
    scan_en = block.findBTerm("scan_en")
    if scan_en is None or scan_en.getNet() is None:
        raise Unchecked("the block has no connected scan_en port")
    reached = {}
    for sink, inverted in sinks(scan_en.getNet()):
        if isinstance(sink, odb.dbITerm):
            reached[sink.getId()] = inverted
    wanted = []
    for inst in block.getInsts():
        if SCAN_FLOP.match(inst.getMaster().getName()):
            wanted.append(inst.findITerm("SE"))
    wanted += extra_pins
    if not wanted:
        raise Unchecked("the block has no scan flop")
    violations = []
    for iterm in wanted:
        name = f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"
        if iterm.getId() not in reached:
            violations.append(f"{name} is not reached from scan_en")
        elif reached[iterm.getId()]:
            violations.append(f"{name} sees scan_en inverted")
    return f"{len(wanted) - len(violations)} of {len(wanted)} pins", "all, not inverted", violations


# List blockages, macro halos and, at the top, macro outlines
def keepout_boxes(block, with_outlines):
    boxes = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        boxes.append((f"blockage at {box.xMin()},{box.yMin()}", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        halo = inst.getTransformedHalo() if inst.getHalo() is not None else None
        if halo is not None:
            boxes.append((f"halo of {inst.getName()}", (outline[0] - halo.xMin(), outline[1] - halo.yMin(),
                                                         outline[2] + halo.xMax(), outline[3] + halo.yMax())))
        if with_outlines:
            boxes.append((f"outline of {inst.getName()}", outline))
    return boxes


def check_keepouts(block, with_outlines):
    keepouts = keepout_boxes(block, with_outlines)
    cells = [inst for inst in block.getInsts() if is_stdcell(inst) and inst.isPlaced()]
    if not cells:
        raise Unchecked("no placed standard cell")
    violations = []
    for inst in cells:
        box = inst.getBBox()
        for name, (x0, y0, x1, y1) in keepouts:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                violations.append(f"{plain(inst.getName())} overlaps the {name}")
                break
    return f"{len(cells)} cells, {len(keepouts)} keep-outs", "no overlap", violations


## Lane rules

def check_utilization(database, target, tolerance):
    path = os.path.join(os.path.dirname(database), "scan.odb")
    block = load(path).getChip().getBlock()
    core = block.getCoreArea()
    if core.area() == 0:
        raise Unchecked(f"{path} has no core area")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if is_stdcell(inst) and not is_filler(inst))
    if area == 0:
        raise Unchecked(f"{path} has no standard cell")
    value = 100.0 * area / core.area()
    violations = []
    if abs(value - target) > tolerance:
        violations.append(f"utilization after scan swap is {value:.2f} %, outside {target:g} +- {tolerance:g} %")
    return f"{value:.2f} % in scan.odb", f"{target:g} +- {tolerance:g} %", violations


def read_outline():
    path = f"{ROOT}/flow/txeq_lane/outline.tcl"
    if not os.path.isfile(path):
        raise Unchecked(f"{os.path.relpath(path, ROOT)} is missing")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"set\s+outline_(width|height)_um\s+(\S+)\s*", line)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise Unchecked(f"unparsed outline setting: {line.strip()}") from None
    if set(values) != {"width", "height"}:
        raise Unchecked("outline.tcl does not set both outline_width_um and outline_height_um")
    return values


def check_outline_width(block):
    dbu = block.getDbUnitsPerMicron()
    width = um(block.getDieArea().dx(), dbu)
    wanted = read_outline()["width"]
    violations = [] if round(wanted * dbu) == block.getDieArea().dx() else [
        f"die width {width:.3f} um differs from outline.tcl {wanted:.3f} um"]
    return f"{width:.3f} um", f"{wanted:.3f} um (outline.tcl)", violations


def check_outline_height(block, target):
    dbu = block.getDbUnitsPerMicron()
    height = block.getDieArea().dy()
    wanted = read_outline()["height"]
    rows = block.getRows()
    if not rows:
        raise Unchecked("the block has no rows")
    row_height = rows[0].getSite().getHeight()
    violations = []
    if round(wanted * dbu) != height:
        violations.append(f"die height {um(height, dbu):.3f} um differs from outline.tcl {wanted:.3f} um")
    if round(target * dbu) != height:
        violations.append(f"die height {um(height, dbu):.3f} um is not {target} um")
    if height % row_height or (height // row_height) % 2:
        violations.append(f"die height is {height / row_height:g} rows of {um(row_height, dbu)} um, not an even number")
    if len(rows) % 2:
        violations.append(f"the block has {len(rows)} rows, an odd number")
    return f"{um(height, dbu):.3f} um, {len(rows)} rows", f"{target} um, even rows", violations


def check_clock_pin(block, offset_um):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    bterm = block.findBTerm("clk_fast")
    if bterm is None:
        raise Unchecked("the block has no clk_fast port")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        raise Unchecked("clk_fast has no pin shape")
    middle = (die.xMin() + die.xMax()) / 2
    worst = max(abs((box.xMin() + box.xMax()) / 2 - middle) for box in boxes)
    violations = []
    if worst > offset_um * dbu:
        violations.append(f"clk_fast is {um(worst, dbu):.3f} um from mid-width")
    return f"{um(worst, dbu):.3f} um from mid-width", f"at most {offset_um} um", violations


def lane_rules(block, database, targets):
    level = "txeq_lane"
    run("utilization", check_utilization, database, targets["utilization_pct"], targets["utilization_tolerance_pct"])
    run("outline width", check_outline_width, block)
    run("outline height", check_outline_height, block, targets["height_um"])

    layers = targets["edge_layers"]
    run("inputs west", check_pins, block,
        lambda bterm: "west" if bterm.getIoType() == "INPUT" and bterm.getName() != "clk_fast" else None, layers)
    run("outputs east", check_pins, block, lambda bterm: "east" if bterm.getIoType() == "OUTPUT" else None, layers)
    run("clk_fast south", check_pins, block, lambda bterm: "south" if bterm.getName() == "clk_fast" else None, layers)
    run("clk_fast centred", check_clock_pin, block, targets["clock_offset_um"])

    run("routing setting", check_routing_setting, block, level, targets["signal_top_layer"])
    run("signal layers", check_signal_layers, block, targets["signal_top_layer"])
    run("supply layers", check_supply, block, targets["supply_top_layer"], targets["supply_pin_layers"],
        targets["supply_straps"])

    order, members, violations = traced(block, targets["chains"], with_latches=False)
    run("chain ends", check_chain_ends, block, targets["chains"], targets["scan_ports"], violations)
    run("chain membership", check_chain_members, block, members)
    run("chain length", check_chain_length, order, targets["max_length"])
    run("chain sync ends", check_sync_ends, block, order, targets["sync_first_stage"])
    run("scan enable", check_scan_enable, block, [])
    run("keep-outs", check_keepouts, block, False)


## Top rules

def macros_of(block, master):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


def check_aspect(block):
    rows = block.getRows()
    if not rows:
        raise Unchecked("the block has no rows, so no placement site")
    dbu = block.getDbUnitsPerMicron()
    site = rows[0].getSite().getWidth()
    die = block.getDieArea()
    error = abs(die.dy() - 2 * die.dx())
    violations = [] if error <= site else [
        f"die is {um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um, height off twice the width by {um(error, dbu):.3f} um"]
    return f"{um(die.dx(), dbu):.3f} x {um(die.dy(), dbu):.3f} um", f"h = 2w +- {um(site, dbu):g} um", violations


def placed_lanes(block, master):
    lanes = {}
    for name in LANES:
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != master or not inst.isPlaced():
            raise Unchecked(f"lane {name} is missing or not placed")
        lanes[name] = inst
    return lanes


# Measure the vertical gap above each lane, within its tributary's row or to the next row
def check_channels(block, master, limit_um, within_rows):
    dbu = block.getDbUnitsPerMicron()
    lanes = placed_lanes(block, master)
    ordered = sorted(lanes.items(), key=lambda item: item[1].getBBox().yMin())
    gaps = []
    violations = []
    for index, (name, inst) in enumerate(ordered):
        box = inst.getBBox()
        above = [(other_name, other) for other_name, other in ordered[index + 1:]
                 if other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()]
        if not above:
            continue
        other_name, other = above[0]
        same_row = name[:-1] == other_name[:-1]
        if same_row != within_rows:
            continue
        gap = other.getBBox().yMin() - box.yMax()
        gaps.append(gap)
        if gap < 0:
            violations.append(f"{name} and {other_name} overlap by {um(-gap, dbu):.3f} um")
        elif gap > limit_um * dbu:
            violations.append(f"gap of {um(gap, dbu):.3f} um between {name} and {other_name}")
    if not gaps:
        raise Unchecked("no pair of neighbouring lanes found")
    return f"widest {um(max(gaps), dbu):.3f} um ({len(gaps)} gaps)", f"at most {limit_um:g} um", violations


def check_lane_orientation(block, master):
    lanes = placed_lanes(block, master)
    violations = []
    for name in LANES[::2]:
        pair = sorted([lanes[name], lanes[name[:-1] + "1"]], key=lambda inst: inst.getBBox().yMin())
        for inst, wanted in zip(pair, ["MX", "R0"]):
            if inst.getOrient() != wanted:
                place = "upper" if wanted == "R0" else "lower"
                violations.append(f"{inst.getName()} is the {place} lane of its row and is {inst.getOrient()}, expected {wanted}")
    return f"{len(violations)} of {len(lanes)} wrong", "upper R0, lower MX", violations


# Find the side of the macro's centre on which its signal pins lie
def pin_side(inst):
    centre = (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    if not xs:
        raise Unchecked(f"{inst.getName()} has no signal pin shape")
    return "east" if sum(xs) / len(xs) > centre else "west"


def check_ram_orientation(block, capture, tap):
    violations = []
    judged = 0
    for master, wanted in ((capture, "east"), (tap, "west")):
        rams = macros_of(block, master)
        if not rams:
            violations.append(f"no {master} instance")
        for inst in rams:
            judged += 1
            side = pin_side(inst)
            if side != wanted:
                violations.append(f"{inst.getName()} ({master}, {inst.getOrient()}) has its pins to the {side}, expected {wanted}")
    return f"{len(violations)} of {judged} wrong", "capture east, tap west", violations


def check_branches(block, order):
    if not order:
        raise Unchecked("no chain was traced")
    violations = []
    crossings = 0
    for chain, elements in order.items():
        previous = None
        latched = False
        for inst in elements:
            if LATCH.match(inst.getMaster().getName()):
                latched = True
                continue
            clock = inst.findITerm("CLK")
            branch = driver_through_buffers(clock.getNet() if clock else None)
            if branch is None:
                violations.append(f"{plain(inst.getName())} has no traceable clock")
                continue
            if previous is not None and branch != previous[1]:
                crossings += 1
                if not latched:
                    violations.append(f"chain {chain} goes from {plain(previous[0])} ({previous[1]}) to "
                                      f"{plain(inst.getName())} ({branch}) without a lockup latch")
            previous = (inst.getName(), branch)
            latched = False
    return f"{crossings} crossings", "each through a lockup latch", violations


def check_lane_ports(block, master):
    lanes = placed_lanes(block, master)
    violations = []
    for index, name in enumerate(LANES):
        inst = lanes[name]
        for chain in range(LANE_CHAINS):
            top = index * LANE_CHAINS + chain
            scan_in = block.findBTerm(f"scan_in[{top}]")
            pin_in = inst.findITerm(f"scan_in[{chain}]")
            if scan_in is None or pin_in is None or scan_in.getNet() is None:
                violations.append(f"scan_in[{top}] or {name}/scan_in[{chain}] is missing or unconnected")
            elif pin_in.getId() not in {sink.getId() for sink, _ in sinks(scan_in.getNet())
                                        if isinstance(sink, odb.dbITerm)}:
                violations.append(f"scan_in[{top}] does not reach {name}/scan_in[{chain}]")
            scan_out = block.findBTerm(f"scan_out[{top}]")
            pin_out = inst.findITerm(f"scan_out[{chain}]")
            if scan_out is None or pin_out is None or pin_out.getNet() is None:
                violations.append(f"{name}/scan_out[{chain}] or scan_out[{top}] is missing or unconnected")
            elif scan_out.getName() not in {sink.getName() for sink, _ in sinks(pin_out.getNet())
                                            if isinstance(sink, odb.dbBTerm)}:
                violations.append(f"{name}/scan_out[{chain}] does not reach scan_out[{top}]")
    judged = len(LANES) * LANE_CHAINS * 2
    return f"{judged - len(violations)} of {judged} connected", "lane k chain c on port 4k+c", violations


def top_rules(block, targets):
    level = "txeq"
    lane = targets["lane_master"]
    run("outline aspect", check_aspect, block)
    run("channels in rows", check_channels, block, lane, targets["channel_max_um"], True)
    run("channels between rows", check_channels, block, lane, targets["channel_max_um"], False)
    run("lane orientation", check_lane_orientation, block, lane)
    run("sram orientation", check_ram_orientation, block, targets["capture_ram"], targets["tap_ram"])

    run("smp ports west", check_pins, block, lambda bterm: "west" if bterm.getName().startswith("smp_") else None, None)
    run("dac ports east", check_pins, block, lambda bterm: "east" if bterm.getName().startswith("dac_") else None, None)
    run("other ports north", check_pins, block,
        lambda bterm: None if bterm.getName().startswith(("smp_", "dac_")) else "north", None)

    run("routing setting", check_routing_setting, block, level, targets["signal_top_layer"])
    run("signal layers", check_signal_layers, block, targets["signal_top_layer"])
    run("supply layers", check_supply, block, targets["supply_top_layer"], targets["supply_pin_layers"],
        targets["supply_straps"])

    order, members, violations = traced(block, targets["chains"], with_latches=True)
    run("chain ends", check_chain_ends, block, targets["chains"], targets["scan_ports"], violations)
    run("chain membership", check_chain_members, block, members)
    run("chain length", check_chain_length, order, targets["max_length"])
    run("chain clock branches", check_branches, block, order)
    run("chain sync ends", check_sync_ends, block, order, targets["sync_first_stage"])
    run("lane chain ports", check_lane_ports, block, lane)
    lane_enables = [inst.findITerm("scan_en") for inst in macros_of(block, lane) if inst.findITerm("scan_en")]
    run("scan enable", check_scan_enable, block, lane_enables)
    run("keep-outs", check_keepouts, block, True)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        print(f"usage: openroad -python -exit {sys.argv[0]} {{{'|'.join(TARGETS)}}} DATABASE")
        print("0 passed, 1 failed")
        sys.exit(2)
    level, database = sys.argv[1:]
    targets = TARGETS[level]
    print(f"check_targets: {level} in {database}", flush=True)
    print(f"{'rule':<22} {'measured':<42} {'limit':<28} result", flush=True)

    # Load the database, or fail at once
    try:
        block = load(database).getChip().getBlock()
    except Unchecked as error:
        report("database", "not loaded", "-", [f"cannot check, {error}"])
        block = None
    if block is not None:
        run("design", check_design, block, level)
        if level == "txeq_lane":
            lane_rules(block, database, targets)
        else:
            top_rules(block, targets)

    passed = results.count("PASS")
    failed = results.count("FAIL")
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


main()
