#!/usr/bin/env python3
# =========================================================================
#  plan_stats_clear.py                gate edit of the statistics clear
# =========================================================================

"""Writes the gate edit of the 1.1 statistics clear as OpenROAD Tcl.

The edit is found on the routed 1.0 netlist, so that every 1.0 cell stays
where it is. Usage:

    plan_stats_clear.py NETLIST DEF CHAINS EDITS_TCL CHAINS_OUT
"""

import collections
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL = "_ASAP7_75t_R"

# Clear key of COMMIT bits 15:8
CLEAR_KEY = 0x5A

# Largest number of data gates on one clear buffer
CLUSTER_SIZE = 16


# -------------------------------------------------------------------------
#  Netlist and placement
# -------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[def_name(name)] = (master, pins)
    return cells


def def_name(verilog_name):
    if verilog_name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", verilog_name[1:])
    return verilog_name


def read_places(path):
    places = {}
    pattern = re.compile(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1][pin]

    def driver_cell(self, net):
        found = self.driver.get(net)
        return found[0] if found else None

    # Clock gate in front of a register, through clock buffers
    def clock_gate(self, register):
        net = self.net(register, "CLK")
        while True:
            cell = self.driver_cell(net)
            if cell is None:
                return None
            master = self.master(cell)
            if master.startswith("ICG"):
                return cell
            if master.startswith(("BUF", "INV")):
                net = self.net(cell, "A")
                continue
            return None

    # Registers that a clock gate reaches through clock buffers
    def gated_sinks(self, gate):
        sinks = []
        queue = [self.net(gate, "GCLK")]
        while queue:
            net = queue.pop()
            for cell, pin in self.loads[net]:
                master = self.master(cell)
                if master.startswith(("BUF", "INV")):
                    queue.append(self.net(cell, "Y"))
                else:
                    sinks.append(cell)
        return sinks

    # Reset tree nets with their value while the core reset is asserted
    def reset_tree(self, root_register):
        root = self.net(root_register, "QN")
        value = {root: 0}
        queue = [root]
        while queue:
            net = queue.pop()
            for cell, pin in self.loads[net]:
                master = self.master(cell)
                if master.startswith(("BUF", "INV")):
                    out = self.net(cell, "Y")
                    value[out] = value[net] ^ (1 if master.startswith("INV") else 0)
                    queue.append(out)
        return value


# -------------------------------------------------------------------------
#  Edit writer
# -------------------------------------------------------------------------

class Edit:
    def __init__(self):
        self.lines = []
        self.keys = set()
        self.count = collections.Counter()

    def old(self, key, cell, pin):
        self.lines.append(f"set net({key}) [eco_net {{{cell}}} {pin}]")
        self.keys.add(key)
        return key

    def new(self, key):
        if key not in self.keys:
            self.lines.append(f"set net({key}) [eco_make_net eco_net_{key}]")
            self.keys.add(key)
        return key

    def cell(self, master, name, pins, group="logic"):
        self.lines.append(f"eco_make_cell {master} {{{name}}} {group}")
        for pin, key in pins.items():
            if key.startswith("~"):
                raise ValueError(key)
            self.new(key) if key not in self.keys else None
            self.lines.append(f"eco_connect {{{name}}} {pin} $net({key})")
        self.count[group] += 1
        return name

    def move(self, cell, pin, key):
        self.lines.append(f"eco_connect {{{cell}}} {pin} $net({key})")
        self.count["moved_pins"] += 1

    # Start place: the mean of these 1.0 cells
    def anchor(self, cell, anchors):
        names = " ".join("{" + name + "}" for name in anchors)
        self.lines.append(f"eco_anchor {{{cell}}} [list {names}]")

    def note(self, text):
        self.lines.append(f"# {text}")


def gate(edit, master, name, inputs, output, group="logic"):
    pins = dict(inputs)
    pins["Y"] = output
    edit.new(output)
    return edit.cell(master + CELL, name, pins, group)


# -------------------------------------------------------------------------
#  Plan
# -------------------------------------------------------------------------

def register(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        raise SystemExit(f"plan: {len(found)} cells match {pattern}")
    return found[0]


def port_buffer(netlist, port, direction):
    if direction == "in":
        loads = netlist.loads.get(port, [])
        if len(loads) != 1 or not netlist.master(loads[0][0]).startswith("BUF"):
            raise SystemExit(f"plan: input {port} has no single port buffer")
        return loads[0][0]
    cell = netlist.driver_cell(port)
    if cell is None or not netlist.master(cell).startswith("BUF"):
        raise SystemExit(f"plan: output {port} has no port buffer")
    return cell


def nearest(places, candidates, point):
    return min(candidates, key=lambda name: math.dist(places[name], point))


def clusters(places, names, size):
    # Split by x, then by y, until every part holds at most size names
    parts = [sorted(names)]
    done = []
    while parts:
        part = parts.pop()
        if len(part) <= size:
            done.append(part)
            continue
        xs = [places[name][0] for name in part]
        ys = [places[name][1] for name in part]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        part.sort(key=lambda name: (places[name][axis], name))
        half = len(part) // 2
        parts += [part[:half], part[half:]]
    return sorted(done, key=lambda part: part[0])


def plan(netlist, places, chains_path):
    cells = netlist.cells
    edit = Edit()
    regs = lambda name: register(cells, r"u_regs\." + name)

    cfg_apply = regs(r"cfg_apply\$_SDFF_PP0_")
    commit_ack = regs(r"commit_ack\$_SDFFE_PP0P_")
    status_req = regs(r"status_req\$_SDFFE_PP0P_")
    read_phase = regs(r"read_phase\$_SDFF_PP0_")
    address = [regs(rf"data_addr\\\[{bit}\\\]\$_DFF_P_") for bit in range(4)]
    commit_bus = [regs(rf"commit_bus\\\[{bit}\\\]\$_DFFE_PP_") for bit in range(71)]
    status_bus_top = regs(r"status_bus\\\[92\\\]\$_DFFE_PP_")
    status_copy_top = regs(r"status_copy\\\[92\\\]\$_SDFFE_PP0P_")
    reset_register = register(cells, r"core_rst\$_DFF_P_")

    # Reset polarity: nets of the tree next to the register slave
    reset_value = netlist.reset_tree(reset_register)
    anchor = places[cfg_apply]

    def reset_net(value):
        candidates = [net for net, level in reset_value.items() if level == value]
        def distance(net):
            driver = netlist.driver_cell(net)
            return math.dist(places.get(driver, (10**9, 10**9)), anchor)
        return min(candidates, key=lambda net: (distance(net), net))

    edit.note("Core reset, active high and active low")
    driver = netlist.driver_cell(reset_net(1))
    edit.old("rst", driver, "Y" if driver != reset_register else "QN")
    driver = netlist.driver_cell(reset_net(0))
    edit.old("rst_n", driver, "Y" if driver != reset_register else "QN")

    # Clocks and scan enables of the new registers
    edit.old("core_clk", cfg_apply, "CLK")
    edit.old("core_se", cfg_apply, "SE")
    # The new clock gate hangs where the tree hangs 1.0's clock gates of
    # core_clk: on the tree net that feeds the nearest of them and no
    # register. On the leaf of cfg_apply, its registers came 50 ps after
    # the mean arrival of the registers at ports.
    gate_nets = {}
    for name, (master, pins) in cells.items():
        net = pins.get("CLK")
        if master.startswith("ICG") and re.fullmatch(r"clknet_\w+_core_clk", net or ""):
            if all(netlist.master(load).startswith(("ICG", "BUF")) for load, _ in netlist.loads[net]):
                gate_nets[name] = net
    if not gate_nets:
        raise SystemExit("plan: no tree net of core_clk that feeds clock gates alone")
    edit.old("gate_clk", nearest(places, sorted(gate_nets), anchor), "CLK")
    edit.old("bus_clk", commit_bus[70], "CLK")
    edit.old("bus_se", commit_bus[70], "SE")
    edit.old("snapshot_clk", status_bus_top, "CLK")
    edit.old("snapshot_se", status_bus_top, "SE")
    edit.old("copy_clk", status_copy_top, "CLK")
    edit.old("copy_se", status_copy_top, "SE")

    # ---------------------------------------------------------------------
    #  Fabric: clear flag and key
    # ---------------------------------------------------------------------

    edit.note("Clear flag of the held bus, COMMIT bit 2 with the key in bits 15:8")
    data = {}
    for bit in [2] + list(range(8, 16)):
        data[bit] = edit.old(f"hwdata_{bit}", port_buffer(netlist, f"hwdata[{bit}]", "in"), "Y")
    ones = [bit for bit in range(8, 16) if CLEAR_KEY >> (bit - 8) & 1]
    zeros = [bit for bit in range(8, 16) if not CLEAR_KEY >> (bit - 8) & 1]
    gate(edit, "AND4x1", "eco_key_ones", zip("ABCD", [data[2]] + [data[bit] for bit in ones[:3]]), "key_ones")
    gate(edit, "OR4x1", "eco_key_zeros", zip("ABCD", [data[bit] for bit in zeros]), "key_zeros")
    gate(edit, "INVx1", "eco_key_zeros_n", [("A", "key_zeros")], "key_zeros_n")
    gate(edit, "AND3x1", "eco_clear_flag_d", [("A", "key_ones"), ("B", data[ones[3]]), ("C", "key_zeros_n")],
         "clear_flag_d")
    clear_flag = r"u_regs.commit_bus\[71\]$_DFFE_PP_"
    edit.cell("SDFHx1" + CELL, clear_flag,
              {"CLK": "bus_clk", "D": "clear_flag_d", "SE": "bus_se", "QN": "clear_flag_n"}, "register")
    gate(edit, "INVx1", "eco_clear_flag", [("A", "clear_flag_n")], "clear_flag")

    # ---------------------------------------------------------------------
    #  Core: take, clear pulse, apply and acknowledge
    # ---------------------------------------------------------------------

    edit.note("A take with the clear flag clears and applies nothing")
    apply_d = edit.old("apply_d", cfg_apply, "D")
    ack_d = edit.old("ack_d", commit_ack, "D")
    stats_clear = r"u_regs.stats_clear$_SDFF_PP0_"
    gate(edit, "AND3x1", "eco_stats_clear_d", [("A", apply_d), ("B", "clear_n_local"), ("C", "clear_flag")],
         "stats_clear_d")
    edit.cell("SDFHx1" + CELL, stats_clear,
              {"CLK": "core_clk", "D": "stats_clear_d", "SE": "core_se", "QN": "clear_n_local"}, "register")
    gate(edit, "AND3x1", "eco_apply_d", [("A", apply_d), ("B", "clear_n_local"), ("C", "clear_flag_n")],
         "apply_d_new")
    edit.move(cfg_apply, "D", "apply_d_new")
    gate(edit, "INVx1", "eco_stats_clear", [("A", "clear_n_local")], "clear_local")
    gate(edit, "AO21x1", "eco_ack_d", [("A1", "clear_local"), ("A2", "rst_n"), ("B", ack_d)], "ack_d_new")
    edit.move(commit_ack, "D", "ack_d_new")

    edit.note("Configuration gates open only on a take without the clear flag")
    gate(edit, "AO21x1", "eco_apply_allowed", [("A1", "clear_n_local"), ("A2", "clear_flag_n"), ("B", "rst")],
         "apply_allowed")
    configuration = [name for name in cells
                     if re.match(r"u_regs\.(cfg_active|tag_applied|configured)\\?[\[$]", name)]
    gate_enables = collections.defaultdict(set)
    for name in configuration:
        clock_gate = netlist.clock_gate(name)
        if clock_gate is None:
            raise SystemExit(f"plan: {name} has no clock gate")
        gate_enables[netlist.net(clock_gate, "ENA")].add(clock_gate)
    for index, (net, gates) in enumerate(sorted(gate_enables.items())):
        for clock_gate in gates:
            if set(netlist.gated_sinks(clock_gate)) - set(configuration):
                raise SystemExit(f"plan: {clock_gate} also clocks other registers")
        old = edit.old(f"apply_enable_{index}", sorted(gates)[0], "ENA")
        gate(edit, "AND2x2", f"eco_apply_enable_{index}", [("A", old), ("B", "apply_allowed")],
             f"apply_enable_new_{index}")
        edit.anchor(f"eco_apply_enable_{index}", sorted(gates))
        for clock_gate in sorted(gates):
            edit.move(clock_gate, "ENA", f"apply_enable_new_{index}")

    # ---------------------------------------------------------------------
    #  Core: TAG_CLEARED and the snapshot hold-off
    # ---------------------------------------------------------------------

    edit.note("TAG_CLEARED loads the tag on a take with the clear flag")
    gate(edit, "OR2x2", "eco_tag_cleared_enable", [("A", "stats_clear_d"), ("B", "rst")], "tag_cleared_enable")
    edit.cell("ICGx1" + CELL, "eco_tag_cleared_gate",
              {"CLK": "gate_clk", "ENA": "tag_cleared_enable", "SE": "core_se", "GCLK": "tag_cleared_clk"},
              "clock_gate")
    tag_cleared = []
    for bit in range(4):
        bus_n = edit.old(f"tag_bus_n_{bit}", commit_bus[bit], "QN")
        gate(edit, "NOR2x1", f"eco_tag_cleared_d_{bit}", [("A", bus_n), ("B", "rst")], f"tag_cleared_d_{bit}")
        name = rf"u_regs.tag_cleared\[{bit}\]$_SDFFE_PP0P_"
        edit.cell("SDFHx1" + CELL, name,
                  {"CLK": "tag_cleared_clk", "D": f"tag_cleared_d_{bit}", "SE": "core_se",
                   "QN": f"tag_cleared_n_{bit}"}, "register")
        tag_cleared.append(name)

    edit.note("No snapshot loads in the clear cycle and the two after it")
    hold = []
    for stage in range(2):
        previous = "clear_n_local" if stage == 0 else f"hold_n_{stage - 1}"
        gate(edit, "NOR2x1", f"eco_clear_hold_d_{stage}", [("A", "rst"), ("B", previous)], f"hold_d_{stage}")
        name = rf"u_regs.clear_hold\[{stage}\]$_SDFF_PP0_"
        edit.cell("SDFHx1" + CELL, name,
                  {"CLK": "core_clk", "D": f"hold_d_{stage}", "SE": "core_se", "QN": f"hold_n_{stage}"},
                  "register")
        hold.append(name)
    gate(edit, "AND3x1", "eco_snapshot_allowed", [("A", "clear_n_local"), ("B", "hold_n_0"), ("C", "hold_n_1")],
         "snapshot_allowed")
    request_d = edit.old("request_d", status_req, "D")
    request_n = edit.old("request_n", status_req, "QN")
    gate(edit, "INVx1", "eco_request", [("A", request_n)], "request")
    gate(edit, "OA21x2", "eco_request_d", [("A1", "request"), ("A2", "snapshot_allowed"), ("B", request_d)],
         "request_d_new")
    edit.move(status_req, "D", "request_d_new")

    snapshot = [name for name in cells if re.match(r"u_regs\.status_bus\\\[", name)]
    gate_enables = collections.defaultdict(set)
    for name in snapshot:
        clock_gate = netlist.clock_gate(name)
        if clock_gate is None:
            raise SystemExit(f"plan: {name} has no clock gate")
        gate_enables[netlist.net(clock_gate, "ENA")].add(clock_gate)
    for index, (net, gates) in enumerate(sorted(gate_enables.items())):
        for clock_gate in gates:
            if set(netlist.gated_sinks(clock_gate)) - set(snapshot):
                raise SystemExit(f"plan: {clock_gate} also clocks other registers")
        old = edit.old(f"snapshot_enable_{index}", sorted(gates)[0], "ENA")
        gate(edit, "AND2x2", f"eco_snapshot_enable_{index}", [("A", old), ("B", "snapshot_allowed")],
             f"snapshot_enable_new_{index}")
        edit.anchor(f"eco_snapshot_enable_{index}", sorted(gates))
        for clock_gate in sorted(gates):
            edit.move(clock_gate, "ENA", f"snapshot_enable_new_{index}")

    edit.note("TAG_CLEARED in the snapshot and in the fabric copy")
    edit.old("fab_rst_n", port_buffer(netlist, "fab_rst_n", "in"), "Y")
    gate(edit, "INVx1", "eco_fab_rst", [("A", "fab_rst_n")], "fab_rst")
    snapshot_new = []
    copy_new = []
    for bit in range(4):
        gate(edit, "INVx1", f"eco_snapshot_d_{bit}", [("A", f"tag_cleared_n_{bit}")], f"snapshot_d_{bit}")
        name = rf"u_regs.status_bus\[{93 + bit}\]$_DFFE_PP_"
        edit.cell("SDFHx1" + CELL, name,
                  {"CLK": "snapshot_clk", "D": f"snapshot_d_{bit}", "SE": "snapshot_se", "QN": f"snapshot_n_{bit}"},
                  "register")
        snapshot_new.append(name)
        gate(edit, "NOR2x1", f"eco_copy_d_{bit}", [("A", f"snapshot_n_{bit}"), ("B", "fab_rst")], f"copy_d_{bit}")
        name = rf"u_regs.status_copy\[{93 + bit}\]$_SDFFE_PP0P_"
        edit.cell("SDFHx1" + CELL, name,
                  {"CLK": "copy_clk", "D": f"copy_d_{bit}", "SE": "copy_se", "QN": f"copy_n_{bit}"}, "register")
        copy_new.append(name)

    edit.note("STATUS read data, bits 11:8")
    edit.old("read_phase_n", read_phase, "QN")
    for bit in range(4):
        edit.old(f"address_n_{bit}", address[bit], "QN")
    gate(edit, "INVx1", "eco_read_phase", [("A", "read_phase_n")], "read_phase")
    gate(edit, "INVx1", "eco_address_0", [("A", "address_n_0")], "address_0")
    gate(edit, "INVx1", "eco_address_2", [("A", "address_n_2")], "address_2")
    gate(edit, "AND5x1", "eco_status_read",
         [("A", "read_phase"), ("B", "address_0"), ("C", "address_n_1"), ("D", "address_2"), ("E", "address_n_3")],
         "status_read")
    for bit in range(4):
        buffer = port_buffer(netlist, f"hrdata[{8 + bit}]", "out")
        old = edit.old(f"read_old_{bit}", buffer, "A")
        gate(edit, "INVx1", f"eco_copy_{bit}", [("A", f"copy_n_{bit}")], f"copy_{bit}")
        gate(edit, "AO21x1", f"eco_read_{bit}", [("A1", "status_read"), ("A2", f"copy_{bit}"), ("B", old)],
             f"read_new_{bit}")
        edit.move(buffer, "A", f"read_new_{bit}")

    # ---------------------------------------------------------------------
    #  Counters and monitors
    # ---------------------------------------------------------------------

    edit.note("Counted bits: one AND before D; their clock gates open on the clear")
    # The bits of MON_MATCH above the match latency load a constant, so
    # they take no AND gate, but their clock gates still open on the clear.
    registers = [name for name in cells
                 if re.match(r"(g_lane\\\[\d\\\]\.u_lane\.status\\\[|u_distributor\.error_count\\\[|"
                             r"u_report\.report_count\\\[)", name)
                 and netlist.master(name).startswith("SDF")]
    constant = lambda name: netlist.master(netlist.driver_cell(netlist.net(name, "D")) or "").startswith("TIE")
    counted = [name for name in registers if not constant(name)]
    gates = sorted({netlist.clock_gate(name) for name in registers} - {None})
    for clock_gate in gates:
        if set(netlist.gated_sinks(clock_gate)) - set(registers):
            raise SystemExit(f"plan: {clock_gate} also clocks other registers")
    for name in registers:
        if constant(name) and netlist.clock_gate(name) is None:
            raise SystemExit(f"plan: constant register {name} has no clock gate to open")

    unit_of = lambda name: name.split(".")[0]
    by_unit = collections.defaultdict(list)
    for name in counted:
        by_unit[unit_of(name)].append(name)
    gates_by_unit = collections.defaultdict(list)
    for clock_gate in gates:
        unit = unit_of(netlist.gated_sinks(clock_gate)[0])
        gates_by_unit[unit].append(clock_gate)

    edit.new("clear_n")
    gate(edit, "BUFx12", "eco_clear_root", [("A", "clear_n_local")], "clear_n", "buffer")
    cluster_index = 0
    for unit in sorted(by_unit):
        for part in clusters(places, by_unit[unit], CLUSTER_SIZE):
            branch = f"clear_n_{cluster_index}"
            gate(edit, "BUFx4", f"eco_clear_buffer_{cluster_index}", [("A", "clear_n")], branch, "buffer")
            edit.anchor(f"eco_clear_buffer_{cluster_index}", part)
            for name in part:
                old = edit.old(f"count_d_{cluster_index}_{part.index(name)}", name, "D")
                new = f"count_d_new_{cluster_index}_{part.index(name)}"
                gate(edit, "AND2x2", f"eco_count_{cluster_index}_{part.index(name)}", [("A", old), ("B", branch)],
                     new, "count")
                edit.anchor(f"eco_count_{cluster_index}_{part.index(name)}", [name])
                edit.move(name, "D", new)
            cluster_index += 1

        unit_gates = gates_by_unit.get(unit, [])
        if not unit_gates:
            continue
        clear = f"clear_{unit_of(unit).replace(chr(92), '').replace('[', '_').replace(']', '')}"
        gate(edit, "INVx2", f"eco_{clear}", [("A", "clear_n")], clear, "buffer")
        edit.anchor(f"eco_{clear}", sorted(unit_gates))
        enables = collections.defaultdict(list)
        for clock_gate in unit_gates:
            enables[netlist.net(clock_gate, "ENA")].append(clock_gate)
        for net, members in sorted(enables.items()):
            tag = f"{clear}_enable_{len(edit.keys)}"
            old = edit.old(tag, members[0], "ENA")
            gate(edit, "OR2x2", f"eco_{tag}", [("A", old), ("B", clear)], f"{tag}_new", "enable")
            edit.anchor(f"eco_{tag}", members)
            for clock_gate in members:
                edit.move(clock_gate, "ENA", f"{tag}_new")

    edit.note("The clear also opens the report unit's own clock gate, in front of the count's gates")
    wrapper = register(cells, r"u_report\.u_clock_gate\.u_icg")
    if "clear_u_report" not in edit.keys:
        raise SystemExit("plan: no clear net in the report unit")
    old = edit.old("report_enable", wrapper, "ENA")
    gate(edit, "OR2x2", "eco_report_enable", [("A", old), ("B", "clear_u_report")], "report_enable_new", "enable")
    edit.anchor("eco_report_enable", [wrapper])
    edit.move(wrapper, "ENA", "report_enable_new")

    # ---------------------------------------------------------------------
    #  Scan: the new registers at the ends of two chains
    # ---------------------------------------------------------------------

    chains = read_chains(chains_path)
    core_new = [stats_clear] + hold + tag_cleared + snapshot_new
    fab_new = [clear_flag] + copy_new
    # Each new register goes to the end of the shortest chain of its clock,
    # the nearest of equal ones, so that the chains stay balanced
    appended = collections.OrderedDict()
    for domain, new in (("core_clk", core_new), ("fab_clk", fab_new)):
        lengths = {chain: info["length"] for chain, info in chains.items() if info["domain"] == domain}
        for name in new:
            shortest = min(lengths.values())
            chain = min((chain for chain, length in lengths.items() if length == shortest),
                        key=lambda chain: (math.dist(places[chains[chain]["rows"][-1][4]], anchor), chain))
            appended.setdefault(chain, []).append(name)
            lengths[chain] += 1
    core_chain = ",".join(str(chain) for chain in appended if chains[chain]["domain"] == "core_clk")
    for chain, new in appended.items():
        port = f"scan_out[{chain}]"
        buffer = port_buffer(netlist, port, "out")
        edit.note(f"Chain {chain}: {len(new)} registers after the last one")
        previous = edit.old(f"chain_end_{chain}", buffer, "A")
        for name in new:
            edit.lines.append(f"eco_connect {{{name}}} SI $net({previous})")
            previous = edit.old(f"scan_{chain}_{new.index(name)}", name, "QN")
        edit.move(buffer, "A", previous)
        info = chains[chain]
        for offset, name in enumerate(new):
            inverted = (info["out_inverted"] + offset) % 2
            info["rows"].append([str(chain), str(info["length"] + offset), info["domain"], str(inverted), name])
        info["out_inverted"] = (info["out_inverted"] + len(new)) % 2
        info["length"] += len(new)

    figures = {
        "registers": edit.count["register"],
        "count_gates": edit.count["count"],
        "enable_gates": edit.count["enable"],
        "buffers": edit.count["buffer"],
        "clock_gates": edit.count["clock_gate"],
        "logic_gates": edit.count["logic"],
        "pins_moved": edit.count["moved_pins"],
        "core_chain": core_chain,
    }
    return edit, chains, figures


def unescaped(name):
    return name


def read_chains(path):
    chains = collections.OrderedDict()
    header = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            fields = line[1:].strip().split("\t")
            if len(fields) == 4 and fields[0].isdigit():
                chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                          "out_inverted": int(fields[3]), "rows": []}
            header.append(line)
        elif line.startswith("chain\t"):
            continue
        elif line:
            fields = line.split("\t")
            chains[int(fields[0])]["rows"].append(fields)
    for chain, info in chains.items():
        if len(info["rows"]) != info["length"]:
            raise SystemExit(f"plan: chain {chain} lists {len(info['rows'])} of {info['length']} registers")
    read_chains.header = header
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        out.write("# Every SDFH flop has only QN, so each flop in a chain holds the bit\n")
        out.write("# at scan_in inverted once more than the flop before it.\n")
        out.write("# chain\tdomain\tlength\tscan_out_inverted\n")
        for chain, info in chains.items():
            out.write(f"# {chain}\t{info['domain']}\t{info['length']}\t{info['out_inverted']}\n")
        out.write("chain\tposition\tdomain\tinverted\tinstance\n")
        for chain, info in chains.items():
            for row in info["rows"]:
                out.write("\t".join(row) + "\n")


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    netlist_path, def_path, chains_path, edits_path, chains_out = sys.argv[1:]
    netlist = Netlist(read_netlist(netlist_path))
    places = read_places(def_path)
    edit, chains, figures = plan(netlist, places, chains_path)
    with open(edits_path, "w") as out:
        out.write("# Generated by eco/plan_stats_clear.py from the routed 1.0 netlist. Do not edit.\n")
        out.write("\n".join(edit.lines) + "\n")
        for key, value in figures.items():
            out.write(f"set eco_plan({key}) {value}\n")
    write_chains(chains_out, chains)
    for key, value in figures.items():
        print(f"plan: {key} {value}")


if __name__ == "__main__":
    main()
