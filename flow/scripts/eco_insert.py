# Release 1.2 ECO: packet port handshake and malformed-packet count on the routed top

import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
start_odb = env["ECO_START_ODB"]
out_odb = env["ECO_INSERTED_ODB"]
gates_file = env["ECO_GATES"]
handshake_file = env["ECO_HANDSHAKE_GATES"]
reference_file = env["ECO_REFERENCE"]
synth_log = env["ECO_START_SYNTH_LOG"]
flop_master_name = env["ECO_FLOP_CELL"]
report_dir = env["REPORT_DIR"]
prefix = "eco_count_"

tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {env['THREADS']}")
design.readDb(start_odb)
block = design.getBlock()
db = block.getDb()

# Start an incremental global route, so that the nets that the ECO changes get new guides
bottom = env["MIN_ROUTING_LAYER"]
top = env["MAX_ROUTING_LAYER"]
design.evalTclString(f"set_routing_layers -signal {bottom}-{top} -clock {env['MIN_CLK_ROUTING_LAYER']}-{top}")
design.evalTclString(f"set_global_routing_layer_adjustment {bottom}-{top} {env['GRT_ADJUSTMENT']}")
design.evalTclString("global_route -start_incremental")


def fail(message):
    sys.exit(f"eco_insert: {message}")


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} has no net")
    return iterm.getNet()


def escaped(register):
    return register.replace("[", "\\[").replace("]", "\\]")


def port_data_net(port):
    """The net behind a port's input buffer, or the port's own net."""
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"no port {port}")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        outputs = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        return outputs[0].getNet()
    return net


def find_register(name):
    """The one register named as synthesis names it, inside a kept wrapper too (a/b or a.b)."""
    found = [inst for inst in block.getInsts() if inst.getName().replace("/", ".").startswith(escaped(name) + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {name}")
    return found[0]


def new_cell(master_name, name, location):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(*location)
    inst.setPlacementStatus("PLACED")
    return inst


def read_gates(path):
    """The cells and aliases of one mapped gate file."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:text.index("endmodule")]
    aliases = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body))
    cells = re.findall(r"(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S)
    if not cells:
        fail(f"no cells in {path}")
    return cells, aliases


def create_gates(path, inputs, outputs, name_prefix, location):
    """Create the cells of a mapped gate file on the given port nets, and return them."""
    cells, aliases = read_gates(path)
    ports = dict(inputs)
    ports.update(outputs)
    internal = {}
    for left, right in aliases.items():
        if left in outputs and right in ports:
            fail(f"{left} is wired straight to {right} in {path}, which the script does not handle")

    def gate_net(signal):
        signal = aliases.get(signal.strip(), signal.strip())
        if signal in ports:
            return ports[signal]
        if re.fullmatch(r"[\w\[\]]+", signal) is None:
            fail(f"gate signal {signal} is not a net")
        if signal not in internal:
            internal[signal] = odb.dbNet.create(block, f"{name_prefix}{len(internal)}")
        return internal[signal]

    created = []
    for number, (master_name, _, pins) in enumerate(cells):
        inst = new_cell(master_name, f"{name_prefix}gate_{number}", location)
        for pin, signal in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail(f"{master_name} has no pin {pin}")
            iterm.connect(gate_net(signal))
        created.append(inst)

    # Check that every output and inner net has one driver
    for name, net in list(outputs.items()) + [(f"internal {key}", net) for key, net in internal.items()]:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            fail(f"{name} ({net.getName()}) has {len(drivers)} drivers")
    return created


def check_inputs_used(inputs, cells):
    for name, net in inputs.items():
        if not any(iterm.isInputSignal() and iterm.getInst() in cells for iterm in net.getITerms()):
            fail(f"input {name} ({net.getName()}) feeds no new gate")


def centre_of(insts):
    xs = [inst.getLocation()[0] for inst in insts]
    ys = [inst.getLocation()[1] for inst in insts]
    return sum(xs) // len(xs), sum(ys) // len(ys)


# Gate the port's valid and response ready with the quarter-rate reset's three forms
# Every load of either input moves behind the gate, so that the port takes a word or advances a response
# only on a handshake that the pins show, which the same three forms force low. Synthesis names the
# synchronizer's last stage and the clk_qtr reset register after the outputs that they drive.
reset_async = find_register("u_reset_control.u_sync_qtr.rst_no")
reset_fast = find_register("u_reset_control.qtr_stage_q[1]")
reset_register = find_register("qtr_reset")
handshake_inputs = {
    "valid": port_data_net("pkt_in_valid_i"),
    "out_ready": port_data_net("pkt_out_ready_i"),
    "reset_async": pin_net(reset_async, "QN"),
    "reset_fast": pin_net(reset_fast, "QN"),
    "reset_n": pin_net(reset_register, "QN"),
}
moved = {}
for name in ("valid", "out_ready"):
    moved[name] = [iterm for iterm in handshake_inputs[name].getITerms() if iterm.isInputSignal()]
    if not moved[name]:
        fail(f"{name} has no load")
handshake_prefix = "eco_handshake_"
handshake_outputs = {name: odb.dbNet.create(block, f"{handshake_prefix}{name}_taken") for name in ("valid", "out_ready")}
loads = [iterm.getInst() for name in moved for iterm in moved[name]]
handshake_centre = centre_of(loads + [reset_async, reset_fast, reset_register])
handshake_cells = create_gates(handshake_file, handshake_inputs,
                               {f"{name}_taken": net for name, net in handshake_outputs.items()}, handshake_prefix,
                               handshake_centre)
check_inputs_used(handshake_inputs, handshake_cells)
for name, iterms in moved.items():
    for iterm in iterms:
        iterm.disconnect()
        iterm.connect(handshake_outputs[name])
    print(f"eco_insert: {len(iterms)} loads of {handshake_inputs[name].getName()} moved behind the handshake gate")

# Read the packet port's state encoding from the synthesis log of release 1.0
# Synthesis recodes state_q one-hot; each line maps a state code to the bit that holds it.
with open(synth_log) as handle:
    log = handle.read()
match = re.search(r"Recoding FSM `\S*u_packet_port\.state_q\S*' .*\n(?:\s+mapping .*\n)?((?:\s+[01]+ -> [-1]+\n)+)", log)
if match is None:
    fail(f"no recoding of u_packet_port.state_q in {synth_log}")
state_bit = {}
for code, onehot in re.findall(r"([01]+) -> ([-1]+)", match.group(1)):
    state_bit[int(code, 2)] = len(onehot) - 1 - onehot.index("1")
header_bit = state_bit[0]
collect_bit = state_bit[1]
print(f"eco_insert: state_q one-hot, HEADER in bit {header_bit}, COLLECT in bit {collect_bit}")

# Find the registers and ports that the decode reads
state = {bit: find_inst(escaped(f"u_packet_port.state_q[{bit}]") + "$_DFF_P_") for bit in (header_bit, collect_bit)}
ready = find_inst("u_packet_port.ready_q$_SDFF_PP0_")
index = [find_inst(escaped(f"u_packet_port.word_index_q[{bit}]") + "$_SDFFE_PP0P_") for bit in range(3)]
response = [find_inst(escaped(f"u_packet_port.response_data_q[{22 + bit}]") + "$_SDFFE_PP0P_") for bit in range(6)]
inputs = {
    "header_n": pin_net(state[header_bit], "QN"),
    "collect_n": pin_net(state[collect_bit], "QN"),
    "ready_n": pin_net(ready, "QN"),
    "valid": handshake_outputs["valid"],
    "last": port_data_net("pkt_in_last_i"),
}
for bit in range(4):
    inputs[f"opcode[{bit}]"] = port_data_net(f"pkt_in_data_i[{28 + bit}]")
for bit in range(3):
    inputs[f"index_n[{bit}]"] = pin_net(index[bit], "QN")

# Name the count's registers as the reference netlist does
with open(reference_file) as handle:
    reference = handle.read()
reference = reference[reference.index("module txeq("):]
reference = reference[:reference.index("endmodule")]
registers = sorted(set(re.findall(r"\\(u_packet_port\.malformed_count_q\[(\d)\]\S*)", reference)), key=lambda r: int(r[1]))
if [int(bit) for _, bit in registers] != list(range(6)):
    fail(f"the reference netlist has no six malformed_count_q registers: {registers}")

# Place new cells beside the response register's status bits
xs = [inst.getLocation()[0] for inst in response]
ys = [inst.getLocation()[1] for inst in response]
centre = (sum(xs) // len(xs), sum(ys) // len(ys))

# Create the count's registers
# The flops clock on the leaf of framing_error_q, the register that the count follows, and take its scan enable.
framing = find_inst("u_packet_port.framing_error_q$_SDFFE_PP0P_")
flops = []
for name, bit in registers:
    flop = new_cell(flop_master_name, escaped(name), centre)
    flop.findITerm("CLK").connect(pin_net(framing, "CLK"))
    flop.findITerm("SE").connect(pin_net(framing, "SE"))
    net = odb.dbNet.create(block, f"{prefix}count_n_{bit}")
    flop.findITerm("QN").connect(net)
    inputs[f"count_n[{bit}]"] = net
    flops.append(flop)

# Move the response bits' D nets behind the merge
outputs = {}
for bit, flop in enumerate(response):
    inputs[f"response_d[{bit}]"] = pin_net(flop, "D")
    net = odb.dbNet.create(block, f"{prefix}response_{bit}")
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(net)
    outputs[f"response_status_d[{bit}]"] = net

# Create the status merge gates
added = list(handshake_cells) + flops
added += create_gates(gates_file, inputs, outputs, prefix, centre)

# Copy the count's next-state logic from the reference netlist
# The cone of each count register's D is taken back to registers and ports, which keep their names from
# release 1.0, and its gates are created here with new instance and net names.
outputs_of_cells = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
reference_cells = {}
reference_driver = {}
for master_name, name, pins in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", reference, re.S | re.M):
    connections = {pin: signal.strip() for pin, signal in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
    reference_cells[name] = (master_name, connections)
    for pin, signal in connections.items():
        if pin in outputs_of_cells:
            reference_driver[signal] = (name, pin)


def is_register(master_name):
    return master_name.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")) or master_name in ("txeq_lane",) \
        or master_name.startswith("fakeram")


cone = []
leaves = {}


def trace(signal):
    if signal not in reference_driver:
        leaves[signal] = ("port", signal)
        return
    name, pin = reference_driver[signal]
    master_name, connections = reference_cells[name]
    if is_register(master_name) or master_name.startswith("TIE"):
        leaves[signal] = (name, pin)
        return
    if name in cone:
        return
    for input_pin, input_signal in connections.items():
        if input_pin not in outputs_of_cells:
            trace(input_signal)
    cone.append(name)


count_d = {}
for name, bit in registers:
    count_d[int(bit)] = reference_cells["\\" + name][1]["D"]
    trace(count_d[int(bit)])


def wrapper_output_net(signal):
    """The net of a kept wrapper's output, such as a reset synchronizer's, under its name in the reference."""
    net = block.findNet(escaped(signal.lstrip("\\")))
    if net is None or len([iterm for iterm in net.getITerms() if iterm.isOutputSignal()]) != 1:
        fail(f"{signal} is neither a port nor a driven net")
    return net


copied = {}
for signal, (name, pin) in leaves.items():
    if name == "port" and block.findBTerm(signal) is None:
        copied[signal] = wrapper_output_net(signal)
    elif name == "port":
        copied[signal] = port_data_net(signal)
    elif "malformed_count_q" in name:
        copied[signal] = inputs[f"count_n[{name.split('[')[1][0]}]"]
    else:
        copied[signal] = pin_net(find_inst(escaped(name[1:])), pin)
for number, name in enumerate(cone):
    master_name, connections = reference_cells[name]
    inst = new_cell(master_name, f"{prefix}next_{number}", centre)
    for pin, signal in connections.items():
        if signal not in copied:
            copied[signal] = odb.dbNet.create(block, f"{prefix}next_net_{len(copied)}")
        inst.findITerm(pin).connect(copied[signal])
    added.append(inst)
for bit, flop in enumerate(flops):
    flop.findITerm("D").connect(copied[count_d[bit]])

# Check that every input of the merge feeds the merge or the count
# The merge reads no word index, since a STATUS is never the last word of a TAP_WRITE, and the count does.
check_inputs_used(inputs, added)
print(f"eco_insert: count logic of {len(cone)} gates copied from the reference, leaves {sorted(set(n for n, _ in leaves.values()))}")

# Stitch the count into framing_error_q's chain, right after it
# The scan flops have only QN, so each new flop inverts the chain as every other flop does.
chain_net = pin_net(framing, "QN")
successors = [iterm for iterm in chain_net.getITerms()
              if iterm.getMTerm().getName() in ("SI", "D") and iterm.getInst().getMaster().getName().startswith(("SDF", "DLL", "DHL"))]
if len(successors) != 1:
    fail(f"framing_error_q's output feeds {len(successors)} chain inputs")
successor = successors[0]
successor.disconnect()
previous = chain_net
for flop in flops:
    flop.findITerm("SI").connect(previous)
    previous = pin_net(flop, "QN")
successor.connect(previous)
print(f"eco_insert: chain {framing.getName()} -> {len(flops)} count flops -> {successor.getInst().getName()}/{successor.getMTerm().getName()}")

# Legalize the new cells with every start cell locked
start_cells = [inst for inst in block.getInsts() if inst not in added and inst.getPlacementStatus() == "PLACED"]
for inst in start_cells:
    inst.setPlacementStatus("LOCKED")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
for inst in start_cells:
    inst.setPlacementStatus("PLACED")
design.evalTclString("global_connect")
dbu = block.getDbUnitsPerMicron()


def distance(inst, point):
    return max(abs(inst.getLocation()[0] - point[0]), abs(inst.getLocation()[1] - point[1])) / dbu


count_cells = [inst for inst in added if inst not in handshake_cells]
print(f"eco_insert: count cells placed within {max(distance(inst, centre) for inst in count_cells):.1f} um "
      "of the response register's status bits")
print(f"eco_insert: handshake cells placed within {max(distance(inst, handshake_centre) for inst in handshake_cells):.1f} um "
      "of the centre of their loads and reset registers")

# List the ECO's cells and nets
with open(f"{report_dir}/eco_cells.txt", "w") as handle:
    for inst in added:
        handle.write(f"{inst.getName()} {inst.getMaster().getName()}\n")
touched = set()
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())
touched.add(successor.getNet().getName())
print(f"eco_insert: {len(added)} cells added ({len(flops)} flops, {len(added) - len(flops)} gates), {len(touched)} nets touched")

# Destroy the touched nets' wires and route them globally
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
design.evalTclString("global_route -end_incremental")

# List the nets to route, with the nets whose wires the global router released because they cross a new cell
released = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None and net.getName() not in touched
                  and net.getITermCount() + net.getBTermCount() > 1)
with open(f"{report_dir}/eco_nets.txt", "w") as handle:
    for name in sorted(touched):
        handle.write(f"{name} touched\n")
    for name in released:
        handle.write(f"{name} released\n")
print(f"eco_insert: {len(touched)} nets touched and {len(released)} nets released by the global router to route")
design.writeDb(out_odb)
