#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one.

Both netlists are simulated on the same random values at their registers, latches,
macro outputs and input ports. A register of the new netlist whose inputs differ from
the routed register of the same name, or that the routed netlist lacks, is changed.
Its fan-in cone is copied from the new netlist back to the nets that the routed
netlist already carries with the same values, and the result is written as a Tcl
file of edits for the ECO stage.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

PATTERN_WORDS = 32
WORD_BITS = 64
WIDTH = PATTERN_WORDS * WORD_BITS
MASK = (1 << WIDTH) - 1
# Each 64-pattern word draws its ones at its own density, so that wide AND and OR terms,
# which uniform values almost never toggle, still get signatures of their own
DENSITIES = [0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.25, 0.75, 0.125, 0.875,
             0.0625, 0.9375, 0.03, 0.97, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5, 0.5,
             0.2, 0.8, 0.1, 0.9, 0.05, 0.95, 0.5, 0.5]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def fail(message):
    print(f"ECO FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty
def liberty_blocks(text, keyword):
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():position]
                    break


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_blocks(text, 'cell'):
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'clock_gating_integrated_cell' in body
            pins = {}
            for keyword in ('pin', 'bus'):
                for pin, pin_body in liberty_blocks(body, keyword):
                    direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    width = None
                    if keyword == 'bus':
                        bus_type = re.search(r'bus_type\s*:\s*"?(\w+)', pin_body)
                        width = bus_widths(text, bus_type.group(1)) if bus_type else None
                    pins[pin] = (direction.group(1) if direction else 'input',
                                 function.group(1) if function else None, width)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def bus_widths(text, type_name):
    match = re.search(r'type\s*\(\s*"?' + re.escape(type_name) + r'"?\s*\)\s*\{([^}]*)\}', text)
    if not match:
        return None
    width = re.search(r'bit_width\s*:\s*(\d+)', match.group(1))
    return int(width.group(1)) if width else None


def compile_function(function, inputs):
    expression = function
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b' + re.escape(pin) + r'\b', f'v[{pin!r}]', expression)
    expression = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'M', re.sub(r'\b0\b', '0', expression))
    # M is the all-ones value of the caller's width, which also masks the result
    return eval(f"lambda v, M: ({expression}) & M")


# Structural Verilog as Yosys and OpenROAD write it
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|\S")


def tokens(text):
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def identifier(token):
    # OpenDB keeps the brackets of an escaped name escaped, and a bus bit's bare
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.aliases = {}
        words = tokens(open(path).read())
        position = 0
        while position < len(words):
            if words[position] == 'module' and identifier(words[position + 1]) == top:
                break
            position += 1
        else:
            fail(f"{path}: no module {top}")
        position = words.index(';', position) + 1
        while words[position] != 'endmodule':
            word = words[position]
            if word in ('input', 'output', 'inout', 'wire'):
                end = words.index(';', position)
                declaration = words[position + 1:end]
                msb = lsb = None
                if declaration and declaration[0] == '[':
                    msb, lsb = int(declaration[1]), int(declaration[3])
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ',':
                        continue
                    name = identifier(name)
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if word != 'wire':
                        self.ports[name] = word
                position = end + 1
            elif word == 'assign':
                end = words.index(';', position)
                equal = words.index('=', position)
                left = self.expression(words[position + 1:equal])
                right = self.expression(words[equal + 1:end])
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position = end + 1
            else:
                master = word
                name = identifier(words[position + 1])
                position += 2
                if words[position] == '#':
                    fail(f"{path}: parameterised instance {name}")
                end = position
                depth = 0
                while True:
                    if words[end] == '(':
                        depth += 1
                    elif words[end] == ')':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connections = {}
                inner = words[position + 1:end]
                index = 0
                while index < len(inner):
                    if inner[index] == '.':
                        pin = inner[index + 1]
                        close = index + 3
                        depth = 1
                        while depth:
                            if inner[close] == '(':
                                depth += 1
                            elif inner[close] == ')':
                                depth -= 1
                            close += 1
                        connections[pin] = self.expression(inner[index + 3:close - 1])
                        index = close
                    else:
                        index += 1
                self.instances[name] = (master, connections)
                position = end + 2
        self.resolve()

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression(self, words):
        # Bits, most significant first
        if not words:
            return []
        if words[0] == '{':
            result = []
            group = []
            depth = 0
            for word in words[1:-1]:
                if word == '{':
                    depth += 1
                elif word == '}':
                    depth -= 1
                if word == ',' and depth == 0:
                    result += self.expression(group)
                    group = []
                else:
                    group.append(word)
            return result + self.expression(group)
        word = words[0]
        if re.match(r"\d+'[bB]", word):
            size, digits = word.split("'")
            digits = digits[1:].replace('_', '')
            return [f"1'b{digit}" for digit in digits.rjust(int(size), '0')]
        name = identifier(word)
        if len(words) >= 4 and words[1] == '[':
            if words[3] == ':':
                msb, lsb = int(words[2]), int(words[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [f"{name}[{words[2]}]"]
        return self.bits(name)

    def resolve(self):
        def final(net):
            seen = set()
            while net in self.aliases and net not in seen:
                seen.add(net)
                net = self.aliases[net]
            return net
        for name, (master, connections) in self.instances.items():
            for pin in connections:
                connections[pin] = [final(net) for net in connections[pin]]
        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                self.port_bits[bit] = (port, direction)
        # An output port that an assign drives from another net reads that net
        self.output_source = {bit: final(bit) for bit, (port, direction) in self.port_bits.items() if direction == 'output'}


class Model:
    """A netlist with its drivers and loads, simulated on shared random sources"""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = defaultdict(list)
        self.functions = {}
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"no Liberty for {master} ({name})")
            for pin, nets in connections.items():
                if pin not in cell['pins']:
                    fail(f"{master} has no pin {pin} ({name})")
                direction, function, width = cell['pins'][pin]
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == 'output':
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))
        self.values = {}

    def source(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
        generator = random.Random(seed)
        value = 0
        for word, density in enumerate(DENSITIES[:PATTERN_WORDS]):
            for bit in range(WORD_BITS):
                if generator.random() < density:
                    value |= 1 << (word * WORD_BITS + bit)
        return value

    def pin_net(self, name, pin):
        master, connections = self.netlist.instances[name]
        base = pin.split('[')[0]
        nets = connections.get(base)
        if nets is None:
            return None
        if len(nets) == 1:
            return nets[0]
        return nets[len(nets) - 1 - int(pin.split('[')[1][:-1])]

    def is_sequential(self, name):
        return self.cells[self.netlist.instances[name][0]]['sequential']

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'bx", "1'bz"):
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.netlist.port_bits and self.netlist.port_bits[current][1] == 'input':
                    port = self.netlist.port_bits[current][0]
                    self.values[current] = self.held[port] if port in self.held else self.source(f"port:{current}")
                else:
                    # Nothing drives it, so it reads 0
                    self.values[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.netlist.instances[name][0]
            cell = self.cells[master]
            function = cell['pins'][pin.split('[')[0]][1]
            if cell['sequential'] or not self.combinational(master):
                # Registers and latches hold their name's state, and macros give each output pin its own value
                if function == 'IQ':
                    self.values[current] = self.source(f"state:{name}")
                elif function == 'IQN':
                    self.values[current] = ~self.source(f"state:{name}") & MASK
                else:
                    self.values[current] = self.source(f"pin:{name}/{pin}")
                stack.pop()
                continue
            inputs = [pin_name for pin_name, (direction, _, _) in cell['pins'].items() if direction == 'input']
            pending = [self.pin_net(name, input_pin) for input_pin in inputs]
            missing = [input_net for input_net in pending if input_net is not None and input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: (self.values[input_net] if input_net is not None else 0)
                         for input_pin, input_net in zip(inputs, pending)}
            self.values[current] = self.function(master, pin)(arguments, MASK)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        """Nets at the inputs of a net's combinational driver, or None for a source"""
        if net in ("1'b0", "1'b1", "1'bx", "1'bz") or net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.netlist.instances[name][0]
        if not self.combinational(master):
            return None
        cell = self.cells[master]
        return [self.pin_net(name, input_pin) for input_pin, (direction, _, _) in cell['pins'].items()
                if direction == 'input']

    def source_key(self, net):
        """The shared random source that a source net reads, or None for a constant"""
        if net in ("1'b0", "1'b1", "1'bx", "1'bz"):
            return None
        if net not in self.driver:
            if net in self.netlist.port_bits and self.netlist.port_bits[net][1] == 'input':
                port = self.netlist.port_bits[net][0]
                return None if port in self.held else f"port:{net}"
            return None
        name, pin = self.driver[net]
        function = self.cells[self.netlist.instances[name][0]]['pins'][pin.split('[')[0]][1]
        if function in ('IQ', 'IQN'):
            return f"state:{name}"
        return f"pin:{name}/{pin}"

    def support(self, net, limit):
        """Source keys in a net's cone, or None where they pass the limit"""
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            inputs = self.inputs_of(current)
            if inputs is None:
                key = self.source_key(current)
                if key is not None:
                    keys.add(key)
                    if len(keys) > limit:
                        return None
            else:
                stack.extend(inputs)
        return keys

    def exact(self, net, patterns, width):
        """A net's value where each source key reads the given pattern"""
        mask = (1 << width) - 1
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            if inputs is None:
                key = self.source_key(current)
                if key is None:
                    if current == "1'b1":
                        values[current] = mask
                    elif current in self.netlist.port_bits and self.netlist.port_bits[current][0] in self.held:
                        values[current] = mask if self.held[self.netlist.port_bits[current][0]] else 0
                    else:
                        values[current] = 0
                else:
                    value = patterns[key]
                    name, pin = self.driver.get(current, (None, None))
                    if name is not None:
                        function = self.cells[self.netlist.instances[name][0]]['pins'][pin.split('[')[0]][1]
                        if function == 'IQN':
                            value = ~value & mask
                    values[current] = value
                stack.pop()
                continue
            missing = [input_net for input_net in inputs if input_net is not None and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.driver[current]
            master = self.netlist.instances[name][0]
            cell = self.cells[master]
            input_pins = [pin_name for pin_name, (direction, _, _) in cell['pins'].items() if direction == 'input']
            arguments = {input_pin: (values[input_net] if input_net is not None else 0)
                         for input_pin, input_net in zip(input_pins, inputs)}
            values[current] = self.function(master, pin)(arguments, mask)
            stack.pop()
        return values[net]


    def combinational(self, master):
        cell = self.cells[master]
        return not cell['sequential'] and all(function is not None for direction, function, width in cell['pins'].values()
                                              if direction == 'output')

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            inputs = [pin_name for pin_name, (direction, _, _) in cell['pins'].items() if direction == 'input']
            self.functions[key] = compile_function(cell['pins'][pin][1], inputs)
        return self.functions[key]


EXACT_LIMIT = 20
# Register inputs are proved on fewer sources, since every register is compared
DETECT_LIMIT = 16


def truth_patterns(keys):
    keys = sorted(keys)
    width = 1 << len(keys)
    patterns = {}
    for index, key in enumerate(keys):
        block = 1 << index
        pattern = 0
        for start in range(block, width, 2 * block):
            pattern |= ((1 << block) - 1) << start
        patterns[key] = pattern
    return patterns, width


def exactly_equal(model_a, net_a, model_b, net_b, limit=EXACT_LIMIT):
    """True or False where both cones have few enough sources together, else None"""
    support_a = model_a.support(net_a, limit)
    if support_a is None:
        return None
    support_b = set() if net_b is None else model_b.support(net_b, limit)
    if support_b is None or len(support_a | support_b) > limit:
        return None
    patterns, width = truth_patterns(support_a | support_b)
    value_a = model_a.exact(net_a, patterns, width)
    if net_b is None:
        return value_a
    return value_a == model_b.exact(net_b, patterns, width)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--routed', required=True, help="routed netlist, without fill")
    parser.add_argument('--new', required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--hold', action='append', default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument('--scan-master', action='append', default=[], help="FLOP=SCANFLOP for new registers")
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    held = {}
    for hold in arguments.hold:
        port, value = hold.split('=')
        held[port] = MASK if value == '1' else 0
    scan_masters = dict(item.split('=') for item in arguments.scan_master)

    routed = Model(Netlist(arguments.routed, arguments.top), cells, held)
    new = Model(Netlist(arguments.new, arguments.top), cells, held)
    report = open(arguments.report, 'w')

    def say(line):
        print(line)
        report.write(line + '\n')

    routed_sequential = {name for name in routed.netlist.instances if routed.is_sequential(name)}
    new_sequential = {name for name in new.netlist.instances if new.is_sequential(name)}
    say(f"routed netlist: {len(routed.netlist.instances)} cells, {len(routed_sequential)} sequential")
    say(f"new netlist: {len(new.netlist.instances)} cells, {len(new_sequential)} sequential")

    # Signatures of every routed net that a data pin could reuse
    by_signature = defaultdict(list)
    for net in list(routed.driver):
        name, pin = routed.driver[net]
        master = routed.netlist.instances[name][0]
        if net.startswith('clknet') or 'lgcp' in master or master.startswith('sg13g2_antenna'):
            continue
        by_signature[routed.value(net)].append(net)

    # Nets of the new netlist behind a register that the routed netlist lacks
    clock_pins = {'CLK', 'GATE', 'GATE_N'}
    added = {name for name in new_sequential if name not in routed.netlist.instances}
    tainted = set()
    front = [net for name in added for pin, nets in new.netlist.instances[name][1].items()
             if new.cells[new.netlist.instances[name][0]]['pins'][pin][0] == 'output' for net in nets]
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for name, pin in new.loads.get(net, []):
            master = new.netlist.instances[name][0]
            if new.combinational(master):
                front.extend(output for output_pin, (direction, _, _) in new.cells[master]['pins'].items()
                             if direction == 'output' for output in [new.pin_net(name, output_pin)] if output)

    # Changed and new registers, by the values at their data, reset and set pins. Equal values
    # are proved on every input combination where the two cones have few enough sources.
    changed = []
    unproved = 0
    for name in sorted(new_sequential):
        master, connections = new.netlist.instances[name]
        if name in added:
            changed.append((name, 'new', [pin for pin in connections if pin not in clock_pins
                                          and new.cells[master]['pins'][pin][0] == 'input']))
            continue
        pins = []
        for pin, nets in connections.items():
            direction = new.cells[master]['pins'][pin][0]
            if direction != 'input' or pin in clock_pins:
                continue
            routed_net = routed.pin_net(name, pin)
            if routed_net is None or nets[0] in tainted or new.value(nets[0]) != routed.value(routed_net):
                pins.append(pin)
                continue
            equal = exactly_equal(new, nets[0], routed, routed_net, DETECT_LIMIT)
            if equal is None:
                unproved += 1
            elif not equal:
                pins.append(pin)
        if pins:
            changed.append((name, 'changed', pins))
    for name in sorted(routed_sequential - new_sequential):
        if not name.startswith('scan_lockup_') and 'lgcp' not in routed.netlist.instances[name][0]:
            say(f"routed register without a new counterpart: {name}")
    say(f"register inputs equal by simulation only, with too many sources to prove: {unproved}")
    say(f"changed registers: {sum(1 for _, kind, _ in changed if kind == 'changed')}, new registers: {sum(1 for _, kind, _ in changed if kind == 'new')}")
    for name, kind, pins in changed:
        say(f"  {kind} {name} {' '.join(pins)}")

    # Outputs and macro inputs must not change, since the patch only copies register cones
    for bit, source in new.netlist.output_source.items():
        routed_source = routed.netlist.output_source.get(bit)
        if routed_source is None or bit.startswith('scan_out'):
            continue
        if new.value(source) != routed.value(routed_source):
            fail(f"output {bit} changes, and the patch copies register cones only")
    for name in sorted(new.netlist.instances):
        master, connections = new.netlist.instances[name]
        if new.cells[master]['sequential'] or new.combinational(master) or name not in routed.netlist.instances:
            continue
        for pin, nets in connections.items():
            if new.cells[master]['pins'][pin][0] != 'input':
                continue
            for index, net in enumerate(nets):
                bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                routed_net = routed.pin_net(name, bit_pin)
                if pin.startswith('scan_'):
                    continue
                if routed_net is not None and new.value(net) != routed.value(routed_net):
                    fail(f"macro input {name}/{bit_pin} changes, and the patch copies register cones only")

    # Cones: each new net maps to a reused routed net, a constant, a new register's output or a copied gate
    mapping = {}
    copies = []
    new_registers = {name for name, kind, _ in changed if kind == 'new'}
    reused = set()
    unproved_reuse = set()

    def map_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            value = new.value(current)
            driver = new.driver.get(current)
            if driver and driver[0] in new_registers:
                mapping[current] = ('register', driver[0], driver[1])
                stack.pop()
                continue
            if current not in tainted and value in by_signature:
                candidates = []
                # Only a proved match is reused: random values miss rare differences, such as
                # a shift register bit whose capture changes with the instruction
                for candidate in by_signature[value]:
                    equal = exactly_equal(new, current, routed, candidate)
                    if equal is None:
                        unproved_reuse.add(current)
                    elif equal:
                        candidates.append(candidate)
                if candidates:
                    mapping[current] = ('reuse', candidates)
                    reused.add(current)
                    stack.pop()
                    continue
            if current not in tainted and (value == 0 or value == MASK):
                exact = exactly_equal(new, current, None, None)
                if exact is not None and exact in (0, (1 << (1 << len(new.support(current, EXACT_LIMIT)))) - 1):
                    mapping[current] = ('constant', 1 if exact else 0)
                    stack.pop()
                    continue
            if driver and new.netlist.instances[driver[0]][0].startswith('sg13g2_buf_'):
                # Synthesis buffers pass through, and repair buffers the copy where it needs them
                source_net = new.pin_net(driver[0], 'A')
                if source_net not in mapping:
                    stack.append(source_net)
                    continue
                mapping[current] = mapping[source_net]
                stack.pop()
                continue
            if driver is None or not new.combinational(new.netlist.instances[driver[0]][0]):
                fail(f"net {current} has no routed counterpart and no gate to copy")
            name, pin = driver
            master, connections = new.netlist.instances[name]
            inputs = [input_net for input_pin, nets in connections.items()
                      if new.cells[master]['pins'][input_pin][0] == 'input' for input_net in nets]
            missing = [input_net for input_net in inputs if input_net not in mapping]
            if missing:
                stack.extend(missing)
                continue
            index = len(copies)
            mapping[current] = ('copy', f"eco_net_{index}")
            copies.append((f"eco_cell_{index}", name, master, pin, current))
            stack.pop()

    for name, kind, pins in changed:
        for pin in pins:
            map_net(new.pin_net(name, pin))

    say(f"copied gates: {len(copies)}, reused routed nets: {len(reused)}, equal by simulation only and not reused: {len(unproved_reuse)}")
    copied_nets = {original: cell for cell, _, _, _, original in copies}

    def target(net):
        entry = mapping[net]
        if entry[0] == 'reuse':
            return '{reuse {' + ' '.join('{' + candidate + '}' for candidate in entry[1]) + '}}'
        if entry[0] == 'constant':
            return f"{{constant {entry[1]}}}"
        if entry[0] == 'register':
            return f"{{net {{eco_q_{sorted(new_registers, key=natural).index(entry[1])}}}}}"
        return f"{{net {entry[1]}}}"

    with open(arguments.tcl, 'w') as tcl:
        tcl.write("# Generated by eco/cones.py from the routed and the resynthesised netlists\n")
        tcl.write("set eco_gates {\n")
        for cell, original, master, pin, net in copies:
            connections = []
            connections.append(f"{{{pin} {{net {mapping[net][1]}}}}}")
            original_master, original_connections = new.netlist.instances[original]
            for input_pin, nets in original_connections.items():
                if new.cells[original_master]['pins'][input_pin][0] == 'input':
                    connections.append(f"{{{input_pin} {target(nets[0])}}}")
            tcl.write(f"  {{{cell} {master} {{{original}}} {{{' '.join(connections)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for index, name in enumerate(sorted(new_registers, key=natural)):
            master, connections = new.netlist.instances[name]
            scan_master = scan_masters.get(master, master)
            pins = []
            for pin, nets in connections.items():
                direction = new.cells[master]['pins'][pin][0]
                if pin in clock_pins:
                    pins.append(f"{{{pin} {{clock}}}}")
                elif direction == 'input':
                    pins.append(f"{{{pin} {target(nets[0])}}}")
                elif new.cells[master]['pins'][pin][1] == 'IQ':
                    pins.append(f"{{{pin} {{net eco_q_{index}}}}}")
            tcl.write(f"  {{{{{name}}} {scan_master} {{{' '.join(pins)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_changed {\n")
        for name, kind, pins in changed:
            if kind != 'changed':
                continue
            for pin in pins:
                tcl.write(f"  {{{{{name}}} {pin} {target(new.pin_net(name, pin))}}}\n")
        tcl.write("}\n")
    report.close()


if __name__ == '__main__':
    main()
