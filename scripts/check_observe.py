#!/usr/bin/env python3
# =========================================================================
#  check_observe.py                  macro inputs observed by scan flops
# =========================================================================

"""For every macro input pin and every macro clock gate's enable of a flat
netlist, find the functional driver ahead of the test-mode forcing and the
collar multiplexer, and show that it reaches the D input of a scan flop in
test mode.

The driver is found by walking back from the pin through the cells that,
with test_mode and scan_en at 0 and the collars' active flag at 0, pass one
input alone (buffers, inverters, the multiplexer and the enable's AND). The
walk forward from it holds test_mode at 1 and scan_en at 0 and follows
every input that can change its cell's output.
"""

import argparse
import glob
import gzip
import itertools
import re
import sys
from collections import defaultdict, deque

# -------------------------------------------------------------------------
#  Liberty
# -------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split('timing')[0])
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells[name] = {'pins': pins, 'sequential': sequential,
                           'macro': bool(re.search(r'\bmemory\s*\(', body)) or 'address' in body}
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == 'pin':
        return values[node[1]]
    if kind == 'const':
        return node[1]
    if kind == 'not':
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == 'and':
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == 'or':
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


def pins_of(node, found):
    if node[0] == 'pin':
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            pins_of(child, found)
    return found

# -------------------------------------------------------------------------
#  Netlist
# -------------------------------------------------------------------------


NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def clean(name):
    return name[1:] if name.startswith('\\') else name


def expand(connection, buses):
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith('{'):
        parts = re.findall(NAME + r'(?:\s*\[\s*\d+\s*\])?|\d+\'[bh][0-9a-fA-F]+', connection[1:-1])
        bits = []
        for part in parts:
            bits.extend(expand(part, buses))
        return bits
    match = re.fullmatch(r"(\d+)'b([01]+)", connection)
    if match:
        return ['1\'b' + bit for bit in match.group(2)]
    match = re.fullmatch(r'(' + NAME + r')\s*\[\s*(\d+)\s*\]', connection)
    if match:
        return ['%s[%s]' % (clean(match.group(1)), match.group(2))]
    name = clean(connection)
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = open(path).read()
    buses = {}
    ports = {}
    for match in re.finditer(r'\b(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(' + NAME + r')\s*;', text):
        name = clean(match.group(4))
        if match.group(2) is not None:
            buses[name] = (int(match.group(2)), int(match.group(3)))
        if match.group(1) != 'wire':
            ports[name] = match.group(1)
    instances = {}
    body = text[text.index(');') + 2:]
    for statement in body.split(';'):
        statement = statement.strip()
        match = re.match(r'(' + NAME + r')\s+(' + NAME + r')\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', match.group(3)):
            connections[pin.group(1)] = expand(pin.group(2), buses)
        instances[clean(match.group(2))] = (match.group(1), connections)
    assigns = []
    for match in re.finditer(r'\bassign\s+(.+?)\s*=\s*(.+?)\s*;', text):
        assigns.append((expand(match.group(1), buses), expand(match.group(2), buses)))
    return ports, buses, instances, assigns

# -------------------------------------------------------------------------
#  Check
# -------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--active', default=r'mbist_stage\[14\]',
                        help='name pattern of the lane flops that hold the collars\' active flag')
    parser.add_argument('--depth', type=int, default=24)
    args = parser.parse_args()

    libraries = []
    for pattern in args.liberty:
        libraries.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(libraries)
    ports, buses, instances, assigns = read_netlist(args.netlist)

    drivers = {}
    loads = defaultdict(list)
    unknown_cells = set()
    for name, (cell, connections) in instances.items():
        info = cells.get(cell)
        if info is None:
            unknown_cells.add(cell)
            continue
        for pin, bits in connections.items():
            direction = info['pins'].get(pin, ('input', None))[0]
            for position, net in enumerate(bits):
                key = (name, pin, len(bits) - 1 - position)
                if direction == 'output':
                    drivers[net] = key
                else:
                    loads[net].append(key)
    for targets, sources in assigns:
        for target, source in zip(targets, sources):
            loads[source].append(('=', target, 0))
            drivers[target] = ('=', source, 0)

    lines = []
    failures = []
    if unknown_cells:
        failures.append('cells without a Liberty view: %s' % ' '.join(sorted(unknown_cells)))

    functions = {}
    for name, info in cells.items():
        for pin, (direction, function) in info['pins'].items():
            if direction == 'output' and function and not info['sequential']:
                node = parse_function(function)
                functions[(name, pin)] = (node, sorted(pins_of(node, set())))

    def net_of(instance, pin):
        return instances[instance][1][pin][0]

    def propagate(constants):
        queue = deque(constants)
        while queue:
            net = queue.popleft()
            for instance, pin, _ in loads.get(net, []):
                if instance == '=':
                    if pin not in constants:
                        constants[pin] = constants[net]
                        queue.append(pin)
                    continue
                cell, connections = instances[instance]
                for output, (direction, _) in cells[cell]['pins'].items():
                    if direction != 'output' or (cell, output) not in functions:
                        continue
                    node, inputs = functions[(cell, output)]
                    values = {one: constants.get(connections[one][0]) if one in connections else None
                              for one in inputs}
                    value = evaluate(node, values)
                    target = connections[output][0] if output in connections else None
                    if value is not None and target is not None and target not in constants:
                        constants[target] = value
                        queue.append(target)
        return constants

    def seeds(test_mode):
        constants = {}
        for net in ('1\'b0', '1\'b1'):
            constants[net] = int(net[-1])
        constants['test_mode'] = test_mode
        constants['scan_en'] = 0
        for name, (cell, connections) in instances.items():
            if cell.startswith('TIEHI') and connections.get('H'):
                constants[connections['H'][0]] = 1
            if cell.startswith('TIELO') and connections.get('L'):
                constants[connections['L'][0]] = 0
        return constants

    # A net behind buffers or inverters stands for the net ahead of them,
    # with the number of inversions, since repair may feed one signal to two
    # pins of a cell over different buffers
    roots = {}

    def root(net):
        if net in roots:
            return roots[net]
        start = net
        inverted = 0
        for _ in range(args.depth):
            driver = drivers.get(net)
            if driver is None or driver[0] == '=':
                break
            cell = instances[driver[0]][0]
            node = functions.get((cell, driver[1]), (None,))[0]
            if node is not None and node[0] == 'not' and node[1][0] == 'pin':
                node = node[1]
                inverted ^= 1
            elif node is None or node[0] != 'pin':
                break
            net = instances[driver[0]][1][node[1]][0]
        roots[start] = (net, inverted)
        return roots[start]

    # For each input pin, whether its net can change the output and whether
    # it changes the output whatever the other nets hold. Pins on one net,
    # or on buffered or inverted copies of it, take one variable.
    def influence(instance, output, constants):
        cell, connections = instances[instance]
        node, inputs = functions[(cell, output)]
        root_of_pin = {one: root(connections[one][0]) for one in inputs if one in connections}
        fixed = {one: constants.get(connections[one][0]) for one in root_of_pin
                 if constants.get(connections[one][0]) is not None}
        free_nets = sorted({root_of_pin[one][0] for one in root_of_pin if one not in fixed})
        by_net = {}
        for net in free_nets:
            others = [other for other in free_nets if other != net]
            changes = 0
            combinations = 0
            for values in itertools.product((0, 1), repeat=len(others)):
                setting = dict(zip(others, values))
                results = []
                for value in (0, 1):
                    setting[net] = value
                    assignment = dict(fixed)
                    assignment.update({one: setting[root_of_pin[one][0]] ^ root_of_pin[one][1]
                                       for one in root_of_pin if one not in fixed})
                    results.append(evaluate(node, assignment))
                combinations += 1
                changes += results[0] != results[1]
            by_net[net] = (changes > 0, changes == combinations)
        return {one: by_net[root_of_pin[one][0]] for one in root_of_pin if root_of_pin[one][0] in by_net}

    # Functional view: the collars pass the lanes' inputs
    functional = seeds(0)
    active_flops = [name for name in instances if re.search(args.active, name)]
    for name in active_flops:
        cell, connections = instances[name]
        for pin, bits in connections.items():
            if pin == 'QN':
                functional[bits[0]] = 1
            elif pin == 'Q':
                functional[bits[0]] = 0
    propagate(functional)
    test = propagate(seeds(1))

    macros = sorted(name for name, (cell, _) in instances.items() if cells.get(cell, {}).get('macro'))
    targets = []
    for name in macros:
        cell, connections = instances[name]
        for pin in ('ce_in', 'we_in', 'addr_in', 'wd_in'):
            bits = connections.get(pin, [])
            for index, net in enumerate(reversed(bits)):
                targets.append(('%s/%s[%d]' % (name, pin, index) if len(bits) > 1 else '%s/%s' % (name, pin), net))
        clock = connections.get('clk', [None])[0]
        gate = drivers.get(clock)
        while gate and gate[0] != '=' and not instances[gate[0]][0].startswith('ICG'):
            cell_name = instances[gate[0]][0]
            if (cell_name, gate[1]) not in functions:
                gate = None
                break
            _, inputs = functions[(cell_name, gate[1])]
            gate = drivers.get(instances[gate[0]][1][inputs[0]][0]) if len(inputs) == 1 else None
        if gate is None or gate[0] == '=':
            failures.append('%s: no clock gate found ahead of its clock pin' % name)
        else:
            targets.append(('%s/ENA' % gate[0], net_of(gate[0], 'ENA')))

    def functional_driver(net):
        for _ in range(args.depth):
            driver = drivers.get(net)
            if driver is None or driver[0] == '=' or net in ports:
                return net
            instance, output, _ = driver
            cell = instances[instance][0]
            if (cell, output) not in functions:
                return net
            effect = influence(instance, output, functional)
            passing = {root(net_of(instance, pin))[0] for pin, (changes, alone) in effect.items() if alone}
            changing = {root(net_of(instance, pin))[0] for pin, (changes, alone) in effect.items() if changes}
            if len(changing) != 1 or len(passing) != 1:
                return net
            net = passing.pop()
        return net

    def reaches_scan_flop(start):
        seen = {start}
        frontier = [start]
        for _ in range(args.depth):
            following = []
            for net in frontier:
                for instance, pin, _ in loads.get(net, []):
                    if instance == '=':
                        continue
                    cell = instances[instance][0]
                    if cell.startswith('SDF') and pin == 'D':
                        return instance
                    if (cell, None) in functions or cells[cell]['sequential'] or cells[cell]['macro']:
                        continue
                    for output, (direction, _) in cells[cell]['pins'].items():
                        if direction != 'output' or (cell, output) not in functions:
                            continue
                        if pin not in functions[(cell, output)][1]:
                            continue
                        if not influence(instance, output, test).get(pin, (False, False))[0]:
                            continue
                        target = instances[instance][1].get(output, [None])[0]
                        if target is not None and target not in seen:
                            seen.add(target)
                            following.append(target)
            frontier = following
        return None

    observed = 0
    tied = 0
    for label, net in targets:
        driver = functional_driver(net)
        if functional.get(driver) is not None:
            tied += 1
            lines.append('%s\t%s\ttied to %d in the functional mode' % (label, driver, functional[driver]))
            continue
        flop = reaches_scan_flop(driver)
        if flop is None:
            failures.append('%s: functional driver %s reaches no scan flop in test mode' % (label, driver))
        else:
            observed += 1
            lines.append('%s\t%s\t%s' % (label, driver, flop))

    pins = sum(1 for label, _ in targets if not label.endswith('/ENA'))
    gates = len(targets) - pins
    summary = ('%d macros, %d input pins and %d gate enables, %d observed, %d tied in the functional mode; '
               'collars\' active flags %d' % (len(macros), pins, gates, observed, tied, len(active_flops)))
    if len(macros) != 16:
        failures.append('%d macros found, 16 expected' % len(macros))
    if len(active_flops) != 4:
        failures.append('%d active flags found by %s, 4 expected' % (len(active_flops), args.active))
    with open(args.report, 'w') as report:
        report.write('# macro pin\tfunctional driver\tscan flop reached in test mode\n')
        report.write('\n'.join(lines) + '\n')
        for failure in failures:
            report.write('FAIL %s\n' % failure)
    for failure in failures[:20]:
        print('check_observe: %s' % failure)
    if failures:
        print('OBSERVE FAIL: %s, %d faults' % (summary, len(failures)))
        return 1
    print('OBSERVE PASS: %s' % summary)
    return 0


if __name__ == '__main__':
    sys.exit(main())
