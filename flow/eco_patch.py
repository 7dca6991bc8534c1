#!/usr/bin/env python3
# Functional ECO patch extraction

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import threading
import time
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

BLOCKS = ((1024, 0.5), (768, 0.25), (768, 0.75), (768, 0.1), (768, 0.9))
WIDTH = sum(size for size, _ in BLOCKS)
MASK = (1 << WIDTH) - 1

# Signatures with fewer ones or zeros than this are never matched, since a rare decode and a constant
# look alike in random simulation
DEGENERATE = 16

CONST0 = "<const0>"
CONST1 = "<const1>"


class EcoError(Exception):
    pass


def log(message):
    print(f"eco_patch: {message}", flush=True)


def degenerate(word):
    ones = word.bit_count()
    return ones < DEGENERATE or ones > WIDTH - DEGENERATE


# Parse Liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


class ExpressionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            else:
                self.tokens.append(("op", symbol))
        self.position = 0
        self.variables = []

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def fail(self):
        raise EcoError(f"cannot read the Liberty function \"{self.text}\"")

    def parse(self):
        source = self.parse_or()
        if self.position != len(self.tokens):
            self.fail()
        return source, self.variables

    def parse_or(self):
        left = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            left = f"({left} | {self.parse_and()})"
        return left

    def parse_and(self):
        left = self.parse_xor()
        while True:
            kind, value = self.peek()
            if kind == "op" and value in "*&":
                self.take()
            elif kind is None or (kind == "op" and value not in "(!"):
                return left
            left = f"({left} & {self.parse_xor()})"

    def parse_xor(self):
        left = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            left = f"({left} ^ {self.parse_unary()})"
        return left

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return f"(~{self.parse_unary()})"
        value = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            value = f"(~{value})"
        return value

    def parse_primary(self):
        kind, value = self.take()
        if kind == "op" and value == "(":
            inner = self.parse_or()
            if self.take() != ("op", ")"):
                self.fail()
            return inner
        if kind == "const":
            return "0" if value == "0" else "(-1)"
        if kind == "name":
            if value not in self.variables:
                self.variables.append(value)
            return f"v{self.variables.index(value)}"
        self.fail()


class Function:
    def __init__(self, text):
        source, self.variables = ExpressionParser(text).parse()
        self.text = text
        self.source = source
        arguments = ", ".join(f"v{index}" for index in range(len(self.variables)))
        self.evaluate = eval(f"lambda {arguments}: {source}")

    def truth_table(self, order):
        size = 1 << len(order)
        table_mask = (1 << size) - 1
        columns = {}
        for index, pin in enumerate(order):
            word = 0
            for row in range(size):
                if row >> index & 1:
                    word |= 1 << row
            columns[pin] = word
        missing = [name for name in self.variables if name not in columns]
        if missing:
            raise EcoError(f"function \"{self.text}\" reads {missing}, not among {order}")
        return self.evaluate(*[columns[name] for name in self.variables]) & table_mask


# Read Liberty cells

LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch|statetable|type)\s*\(([^)]*)\)\s*\{"
    r"|\b(direction|function|next_state|clocked_on|clear|preset|bus_type|bit_from|bit_to|clock"
    r"|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin"
    r"|clock_gate_out_pin)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_pins = {}
        self.gating = False
        self.sequential = None
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.asynchronous = False
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.is_buffer = False
        self.is_inverter = False

    def finish(self, types):
        for bus, (direction, bus_type) in self.buses.items():
            if bus_type not in types:
                raise EcoError(f"{self.name}: bus {bus} has an unknown type {bus_type}")
            first, last = types[bus_type]
            step = -1 if first > last else 1
            for bit in range(first, last + step, step):
                self.pins.setdefault(f"{bus}[{bit}]", direction)
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if self.gating:
            self.kind = "gate"
            for role in ("enable", "test", "clock", "out"):
                if role not in self.gate_pins:
                    raise EcoError(f"{self.name}: clock gate without a {role} pin")
        elif self.sequential == "ff":
            self.kind = "flop"
            self.finish_flop()
        elif self.sequential:
            self.kind = "latch"
        elif self.outputs and all(pin in self.functions for pin in self.outputs):
            self.kind = "comb"
            for pin, function in self.functions.items():
                for name in function.variables:
                    if name not in self.inputs:
                        raise EcoError(f"{self.name}: function of {pin} reads {name}, which is no input")
            if len(self.inputs) == 1 and len(self.outputs) == 1:
                table = self.functions[self.outputs[0]].truth_table(self.inputs)
                self.is_buffer = table == 0b10
                self.is_inverter = table == 0b01
        elif self.outputs:
            self.kind = "macro"
        else:
            self.kind = "other"

    def finish_flop(self):
        # Find the state variable that holds Q, with scan off
        if not self.state or not self.next_state or not self.clocked_on:
            raise EcoError(f"{self.name}: flop without state, next state or clock")
        if self.asynchronous:
            return
        self.clock_pins.add(self.clocked_on.lstrip("!").strip())
        if "D" not in self.inputs:
            raise EcoError(f"{self.name}: flop without a D pin")
        order = ["D"] + [pin for pin in self.next_state.variables if pin != "D"]
        table = self.next_state.truth_table(order)
        size = 1 << len(order)
        data = sum(1 << row for row in range(size) if row & 1)
        scan_off = [row for row in range(size) if not any(row >> index & 1 for index, pin in enumerate(order)
                                                              if pin == "SE")]
        if all((table >> row & 1) == (data >> row & 1) for row in scan_off):
            self.state_inverted = False
        elif all((table >> row & 1) != (data >> row & 1) for row in scan_off):
            self.state_inverted = True
        else:
            raise EcoError(f"{self.name}: next state \"{self.next_state.text}\" is neither D nor !D with SE low")
        for pin in self.outputs:
            if pin not in self.functions:
                raise EcoError(f"{self.name}: flop output {pin} without a function")
            for name in self.functions[pin].variables:
                if name not in self.state:
                    raise EcoError(f"{self.name}: output {pin} reads {name}, which is no state variable")


def read_liberty(paths):
    library = {}
    types = {}
    for path in paths:
        if not os.path.isfile(path):
            raise EcoError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        master = None
        pin = None
        type_name = None
        masters = {}
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                if group == "cell":
                    master = Master(argument)
                    master.source = path
                    masters[argument] = master
                    pin = None
                elif group == "type":
                    type_name = argument
                elif master is None:
                    continue
                elif group in ("pin", "bus"):
                    pin = (argument, group)
                elif group == "ff":
                    master.sequential = "ff"
                    master.state = [name.strip() for name in argument.split(",")]
                elif group in ("latch", "statetable"):
                    if not master.gating:
                        master.sequential = group
                continue
            value = value.strip().strip('"').strip()
            if attribute in ("bit_from", "bit_to"):
                types.setdefault(type_name, [0, 0])[0 if attribute == "bit_from" else 1] = int(value)
            elif master is None:
                continue
            elif attribute == "clock_gating_integrated_cell":
                master.gating = True
                master.sequential = None
            elif attribute == "next_state":
                master.next_state = Function(value)
            elif attribute == "clocked_on":
                master.clocked_on = value
            elif attribute in ("clear", "preset"):
                master.asynchronous = True
            elif pin is None:
                continue
            elif attribute == "direction":
                if value in ("input", "output", "inout"):
                    if pin[1] == "bus":
                        master.buses[pin[0]] = [value, master.buses.get(pin[0], [None, None])[1]]
                    else:
                        master.pins[pin[0]] = value
            elif attribute == "bus_type":
                master.buses.setdefault(pin[0], [None, None])[1] = value
            elif attribute == "function":
                master.functions[pin[0]] = Function(value)
            elif attribute == "clock" and value == "true":
                master.clock_pins.add(pin[0])
            elif attribute.startswith("clock_gate_") and value == "true":
                master.gate_pins[attribute.split("_")[2]] = pin[0]
        for name, master in masters.items():
            if name not in library:
                library[name] = master
    for master in library.values():
        master.finish({name: tuple(bits) for name, bits in types.items()})
    return library


# Read Verilog netlists

VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)\s*'\s*[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def database_name(escaped):
    # OpenDB keeps an escaped identifier without its backslash and with its brackets escaped
    return escaped.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = {}
        self.port_aliases = {}

    def copy(self):
        other = Netlist(self.path)
        other.module = self.module
        other.ports = dict(self.ports)
        other.port_aliases = dict(self.port_aliases)
        other.cells = {name: [master, dict(pins)] for name, (master, pins) in self.cells.items()}
        return other


class VerilogReader:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise EcoError(f"missing netlist {path}")
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.vectors = {}
        self.aliases = {}

    def fail(self, message):
        raise EcoError(f"{self.path}: {message} near token {self.position}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", None)
        escaped, name, width, base, digits, number, symbol = self.tokens[self.position]
        if escaped:
            return ("escaped", escaped)
        if name:
            return ("name", name)
        if base:
            return ("based", (int(width), base.lower(), digits))
        if number:
            return ("number", int(number))
        return ("symbol", symbol)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, symbol):
        token = self.take()
        if token != ("symbol", symbol):
            self.fail(f"expected '{symbol}', read {token[1]!r}")

    def take_number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail("expected a number")
        return value

    def take_range(self):
        self.expect("[")
        first = self.take_number()
        last = first
        if self.peek() == ("symbol", ":"):
            self.take()
            last = self.take_number()
        self.expect("]")
        return first, last

    def read(self):
        netlist = Netlist(self.path)
        while self.peek() != ("name", "module"):
            if self.take()[0] == "end":
                self.fail("no module")
        self.take()
        netlist.module = self.take()[1]
        if self.peek() == ("symbol", "("):
            while self.take() != ("symbol", ")"):
                if self.peek()[0] == "end":
                    self.fail("unterminated port list")
        self.expect(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                self.fail("no endmodule")
            if (kind, value) == ("name", "endmodule"):
                self.take()
                break
            if kind == "name" and value in DECLARATIONS:
                self.read_declaration(netlist)
            elif (kind, value) == ("name", "assign"):
                self.read_assign()
            elif kind in ("name", "escaped"):
                self.read_instance(netlist)
            else:
                self.fail(f"unexpected {value!r}")
        if self.peek()[0] != "end":
            raise EcoError(f"{self.path}: more than one module; a flat netlist is expected")
        if self.aliases:
            self.resolve_aliases(netlist)
        return netlist

    def read_declaration(self, netlist):
        direction = self.take()[1]
        bits = None
        while self.peek() in (("name", "signed"), ("name", "wire"), ("name", "reg")):
            self.take()
        if self.peek() == ("symbol", "["):
            bits = self.take_range()
        while True:
            kind, value = self.take()
            if kind not in ("name", "escaped"):
                self.fail("expected a declared name")
            name = value if kind == "name" else database_name(value)
            if bits:
                self.vectors[name] = bits
            if direction in ("input", "output", "inout"):
                for bit in self.bit_names(name, bits):
                    netlist.ports[bit] = direction
            token = self.take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                self.fail("expected ',' or ';' in a declaration")

    @staticmethod
    def bit_names(name, bits):
        if bits is None:
            return [name]
        first, last = bits
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def read_expression(self):
        kind, value = self.take()
        if (kind, value) == ("symbol", "{"):
            if self.peek()[0] == "number" and self.tokens[self.position + 1][6] == "{":
                count = self.take_number()
                self.expect("{")
                inner = self.read_expression_list("}")
                self.expect("}")
                return inner * count
            return self.read_expression_list("}")
        if kind == "based":
            width, base, digits = value
            digits = digits.replace("_", "").lower()
            if any(character in "xz?" for character in digits):
                self.fail("undefined constant")
            number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return [CONST1 if number >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]
        if kind not in ("name", "escaped"):
            self.fail(f"unexpected {value!r} in a connection")
        name = value if kind == "name" else database_name(value)
        if self.peek() == ("symbol", "["):
            return self.bit_names(name, self.take_range())
        return self.bit_names(name, self.vectors.get(name))

    def read_expression_list(self, closing):
        nets = []
        while True:
            nets.extend(self.read_expression())
            token = self.take()
            if token == ("symbol", closing):
                return nets
            if token != ("symbol", ","):
                self.fail("expected ',' in a concatenation")

    def read_assign(self):
        self.take()
        while True:
            target = self.read_expression()
            self.expect("=")
            source = self.read_expression()
            if len(target) != len(source):
                self.fail("assignment of unequal widths")
            for left, right in zip(target, source):
                self.aliases[left] = right
            token = self.take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                self.fail("expected ';' after an assignment")

    def read_instance(self, netlist):
        master = self.take()[1]
        if self.peek() == ("symbol", "#"):
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                token = self.take()
                if token[0] == "end":
                    self.fail("unterminated parameters")
                depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(token, 0)
        kind, name = self.take()
        if kind not in ("name", "escaped"):
            self.fail("expected an instance name")
        name = name if kind == "name" else database_name(name)
        if name in netlist.cells:
            self.fail(f"instance {name} declared twice")
        pins = {}
        self.expect("(")
        if self.peek() != ("symbol", ")"):
            while True:
                self.expect(".")
                pin_kind, pin = self.take()
                if pin_kind not in ("name", "escaped"):
                    self.fail("expected a pin name")
                self.expect("(")
                if self.peek() != ("symbol", ")"):
                    pins[pin] = self.read_expression()
                self.expect(")")
                token = self.take()
                if token == ("symbol", ")"):
                    break
                if token != ("symbol", ","):
                    self.fail("expected ',' between connections")
        else:
            self.take()
        self.expect(";")
        netlist.cells[name] = [master, pins]

    def resolve_aliases(self, netlist):
        # Keep a port's name for the merged net, since the ports are the netlist's interface
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in self.aliases.items():
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            if right_root in netlist.ports or right_root in (CONST0, CONST1):
                parent[left_root] = right_root
            else:
                parent[right_root] = left_root
        for _, pins in netlist.cells.values():
            for pin, nets in pins.items():
                pins[pin] = [find(net) for net in nets]
        for port, direction in netlist.ports.items():
            root = find(port)
            if root != port and direction == "output":
                netlist.port_aliases[port] = root


def bind(netlist, library):
    for name, entry in netlist.cells.items():
        master_name, pins = entry
        master = library.get(master_name) if isinstance(master_name, str) else master_name
        if master is None:
            raise EcoError(f"{netlist.path}: {name} is a {master_name}, which no Liberty file defines")
        bound = {}
        for pin, nets in pins.items():
            if pin in master.pins and len(nets) == 1:
                bound[pin] = nets[0]
                continue
            bits = [bit for bit in master.pins if bit.startswith(pin + "[")]
            if pin not in master.buses or len(bits) != len(nets):
                raise EcoError(f"{netlist.path}: {name} ({master.name}) has no pin {pin} of {len(nets)} bits")
            bound.update(zip(bits, nets))
        entry[0] = master
        entry[1] = bound
    return netlist


# Simulate a netlist

class Stimulus:
    # Draw each leaf's word from its own name, so that both netlists agree

    def __init__(self, seed):
        self.seed = seed
        self.words = {}
        self.adopted = []
        self.free = WIDTH

    def adopt(self, other, columns):
        if self.free - len(columns) < WIDTH // 2:
            raise EcoError("fresh patterns keep finding differences; half of the patterns are taken already")
        self.free -= len(columns)
        self.adopted.append((other, list(columns), self.free))
        self.words.clear()

    def adopt_pattern(self, values):
        if self.free - 1 < WIDTH // 2:
            raise EcoError("counterexamples keep coming; half of the patterns are taken already")
        self.free -= 1
        self.adopted.append((values, None, self.free))
        self.words.clear()

    def adopted_count(self):
        return WIDTH - self.free

    def word(self, key):
        if key not in self.words:
            generator = random.Random(f"{self.seed}/{key}")
            word = 0
            offset = 0
            for size, probability in BLOCKS:
                word |= biased_bits(generator, size, probability) << offset
                offset += size
            for other, columns, position in self.adopted:
                if columns is None:
                    if key in other:
                        word = (word & ~(1 << position)) | (other[key] << position)
                    continue
                source = other.word(key)
                taken = sum((source >> column & 1) << index for index, column in enumerate(columns))
                field = ((1 << len(columns)) - 1) << position
                word = (word & ~field) | (taken << position)
            self.words[key] = word
        return self.words[key]


def biased_bits(generator, size, probability):
    # Combine fair words by the binary digits of the probability, lowest digit first
    digits = []
    for _ in range(10):
        probability *= 2
        digits.append(int(probability))
        probability -= int(probability)
    while digits and not digits[-1]:
        digits.pop()
    word = 0
    for digit in reversed(digits):
        fair = generator.getrandbits(size)
        word = (fair | word) if digit else (fair & word)
    return word


class Design:
    def __init__(self, netlist, label, hold_zero):
        self.netlist = netlist
        self.label = label
        self.cells = netlist.cells
        self.inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
        self.outputs = [port for port, direction in netlist.ports.items() if direction == "output"]
        self.hold_zero = {port for port in self.inputs if any(fnmatchcase(port, pattern) for pattern in hold_zero)}
        if netlist.port_aliases:
            port, source = next(iter(netlist.port_aliases.items()))
            raise EcoError(f"{label}: output {port} is assigned from {source}, which is not handled")
        self.driver = {}
        self.loads = defaultdict(list)
        self.flops, self.gates, self.macros, self.combinational = [], [], [], []
        for port in self.inputs:
            self.driver[port] = (None, port)
        for name, (master, pins) in self.cells.items():
            if master.kind in ("latch", "other") or (master.kind == "flop" and master.asynchronous):
                raise EcoError(f"{label}: {name} is a {master.name}, whose function is not handled")
            {"flop": self.flops, "gate": self.gates, "macro": self.macros,
             "comb": self.combinational}[master.kind].append(name)
            for pin, net in pins.items():
                if master.pins[pin] == "output":
                    if net in self.driver:
                        raise EcoError(f"{label}: net {net} has two drivers ({name} and {self.driver[net][0]})")
                    if net in (CONST0, CONST1):
                        raise EcoError(f"{label}: {name} drives a constant")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name in self.combinational:
            master, pins = self.cells[name]
            for pin in master.inputs:
                if pin not in pins:
                    raise EcoError(f"{label}: input {pin} of {name} is not connected")
        undriven = [net for net in self.loads if net not in self.driver and net not in (CONST0, CONST1)]
        if undriven:
            raise EcoError(f"{label}: {len(undriven)} nets have loads and no driver, such as {sorted(undriven)[:5]}")
        self.order = self.sort()
        self.trace_clocks()

    def sort(self):
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for name in self.combinational:
            master, pins = self.cells[name]
            count = 0
            for pin in master.inputs:
                source = self.driver.get(pins[pin])
                if source and source[0] is not None and self.cells[source[0]][0].kind == "comb":
                    count += 1
                    readers[source[0]].append(name)
            waiting[name] = count
            if not count:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for reader in readers[name]:
                waiting[reader] -= 1
                if not waiting[reader]:
                    ready.append(reader)
        if len(order) != len(self.combinational):
            loop = sorted(name for name, count in waiting.items() if count)[:5]
            raise EcoError(f"{self.label}: combinational loop through cells such as {loop}")
        return order

    def trace_clocks(self):
        # Trace clock pins to gates and ports
        self.clock_nets = set()
        self.parent = {}
        sources = {}

        def source_of(net, sink):
            path = []
            inverted = False
            while net not in sources:
                path.append(net)
                if net in (CONST0, CONST1):
                    raise EcoError(f"{self.label}: clock of {sink} is a constant")
                cell, pin = self.driver[net]
                if cell is None:
                    sources[net] = (("port", pin), False)
                    break
                master, pins = self.cells[cell]
                if master.kind == "gate" and pin == master.gate_pins["out"]:
                    sources[net] = (("gate", cell), False)
                    break
                if master.is_buffer or master.is_inverter:
                    inverted ^= master.is_inverter
                    net = pins[master.inputs[0]]
                    continue
                raise EcoError(f"{self.label}: clock of {sink} comes from {cell} ({master.name}) pin {pin}")
            source, parity = sources[net]
            for step in path:
                sources[step] = (source, parity)
            self.clock_nets.update(path)
            if parity ^ inverted:
                raise EcoError(f"{self.label}: clock of {sink} is inverted on its way from {source[1]}")
            return source

        for name in self.flops + self.gates + self.macros:
            master, pins = self.cells[name]
            clock_pins = [master.gate_pins["clock"]] if master.kind == "gate" else sorted(master.clock_pins)
            for pin in clock_pins:
                if pin in pins:
                    self.parent[name] = source_of(pins[pin], name)
                elif master.kind != "macro":
                    raise EcoError(f"{self.label}: clock pin {pin} of {name} is not connected")

    def simulate(self, stimulus):
        value = {CONST0: 0, CONST1: MASK}
        for port in self.inputs:
            value[port] = 0 if port in self.hold_zero else stimulus.word("port:" + port)
        for name in self.flops:
            master, pins = self.cells[name]
            inverted_data = stimulus.word("register:" + name)
            first = inverted_data if master.state_inverted else inverted_data ^ MASK
            state = {master.state[0]: first, master.state[1]: first ^ MASK}
            for pin in master.outputs:
                if pin in pins:
                    function = master.functions[pin]
                    value[pins[pin]] = function.evaluate(*[state[variable] for variable in function.variables]) & MASK
        for name in self.gates:
            master, pins = self.cells[name]
            if master.gate_pins["out"] in pins:
                value[pins[master.gate_pins["out"]]] = 0
        for name in self.macros:
            master, pins = self.cells[name]
            for pin in master.outputs:
                if pin in pins:
                    value[pins[pin]] = stimulus.word(f"macro:{name}/{pin}")
        for name in self.order:
            master, pins = self.cells[name]
            for pin in master.outputs:
                if pin in pins:
                    function = master.functions[pin]
                    value[pins[pin]] = function.evaluate(*[value[pins[input]] for input in function.variables]) & MASK
        return value

    def register_next(self, name, value):
        master, pins = self.cells[name]
        function = master.next_state
        arguments = []
        for pin in function.variables:
            if pin in pins:
                arguments.append(value[pins[pin]])
            elif pin in ("SE", "SI"):
                arguments.append(0)
            else:
                raise EcoError(f"{self.label}: pin {pin} of register {name} is not connected")
        state = function.evaluate(*arguments) & MASK
        return state ^ MASK if master.state_inverted else state

    def gate_enable(self, name, value):
        master, pins = self.cells[name]
        enable = value[pins[master.gate_pins["enable"]]] if master.gate_pins["enable"] in pins else None
        if enable is None:
            raise EcoError(f"{self.label}: clock gate {name} has no enable")
        test = value[pins[master.gate_pins["test"]]] if master.gate_pins["test"] in pins else 0
        return enable | test

    def effective_enable(self, source, value):
        enable = MASK
        while source[0] == "gate":
            enable &= self.gate_enable(source[1], value)
            source = self.parent[source[1]]
        return enable

    def root(self, source):
        while source[0] == "gate":
            source = self.parent[source[1]]
        return source[1]

    def chain(self, source):
        gates = []
        while source[0] == "gate":
            gates.append(source[1])
            source = self.parent[source[1]]
        return gates

    def point_nets(self, test_outputs):
        points = {}
        for port in self.outputs:
            if not any(fnmatchcase(port, pattern) for pattern in test_outputs):
                points[("output", port)] = port
        for name in self.macros:
            master, pins = self.cells[name]
            for pin in master.inputs:
                if pin not in master.clock_pins:
                    if pin not in pins:
                        raise EcoError(f"{self.label}: macro pin {name}/{pin} is not connected")
                    points[("macro", f"{name}/{pin}")] = pins[pin]
        return points

    def buffer_depth(self):
        # Count buffers back to the logic. An input port's own buffer counts as the port, so that new loads
        # go behind it.
        depth = {}
        for port in self.inputs:
            depth[port] = 1
        for name in self.order:
            master, pins = self.cells[name]
            if master.is_buffer:
                source = pins[master.inputs[0]]
                base = 0 if self.driver[source][0] is None else depth.get(source, 0) + 1
                for pin in master.outputs:
                    if pin in pins:
                        depth[pins[pin]] = base
        return depth


# Match registers and gates

def gate_keys(design, common):
    children = defaultdict(list)
    for name, source in design.parent.items():
        if source[0] == "gate":
            children[source[1]].append(name)
    keys = {}

    def key(gate):
        if gate not in keys:
            items = set()
            for child in children[gate]:
                kind = design.cells[child][0].kind
                if kind == "flop" and child in common:
                    items.add(("register", child))
                elif kind == "macro":
                    items.add(("macro", child))
                elif kind == "gate" and key(child):
                    items.add(("gate", key(child)))
            keys[gate] = frozenset(items)
        return keys[gate]

    for gate in design.gates:
        key(gate)
    return keys


def describe_key(key):
    registers = sorted(name for kind, name in key if kind == "register")
    macros = sorted(name for kind, name in key if kind == "macro")
    text = f"{len(registers)} registers"
    if registers:
        text += f" ({registers[0]}{', ...' if len(registers) > 1 else ''})"
    if macros:
        text += f", macros {', '.join(macros)}"
    return text


def pair_renamed_registers(start, patched):
    # The timing ECO names an unpacked array's flops after their RTL elements, where synthesis numbers them
    # as one row (recent_events[0][4] is [1][0] in the database). Pair the registers left over on both sides
    # whose names differ only in their indices, in index order, when the groups are of equal size.
    def registers(netlist):
        return {name for name, (master, _) in netlist.cells.items() if master.kind == "flop"}

    def group(names):
        groups = defaultdict(list)
        for name in names:
            indices = tuple(int(index) for index in re.findall(r"\\\[(\d+)\\\]", name))
            groups[re.sub(r"\\\[\d+\\\]", "[]", name)].append((indices, name))
        return groups

    start_registers, patched_registers = registers(start), registers(patched)
    start_groups = group(start_registers - patched_registers)
    patched_groups = group(patched_registers - start_registers)
    pairs = []
    for base, members in sorted(patched_groups.items()):
        if base in start_groups and len(start_groups[base]) == len(members):
            pairs += [(old, new) for (_, old), (_, new) in zip(sorted(members), sorted(start_groups[base]))]
    rename_cells(patched, pairs)
    return pairs


def rename_cells(netlist, pairs):
    # Move a logic cell that holds a wanted name aside, since only registers keep their names
    cells = netlist.cells
    moved = {old: cells.pop(old) for old, _ in pairs}
    for old, new in pairs:
        if new in cells:
            if cells[new][0].kind == "flop":
                raise EcoError(f"cannot rename register {old} to {new}, which another register holds")
            cells[f"patched:{new}"] = cells.pop(new)
        cells[new] = moved[old]


def pair_unnamed_registers(start, start_value, patched_netlist, patched, stimulus, hold_zero):
    # Synthesis leaves some registers with generated names (_92521_), which differ between runs. Pair them
    # by the signature of their D, and simulate again after each round, since a pair's output can make
    # another register's D comparable.
    pairs = []
    while True:
        patched_value = patched.simulate(stimulus)
        generated = re.compile(r"_\d+_")
        start_free = [name for name in set(start.flops) - set(patched.flops) if generated.fullmatch(name)]
        patched_free = [name for name in set(patched.flops) - set(start.flops) if generated.fullmatch(name)]
        by_next = defaultdict(list)
        for name in patched_free:
            by_next[patched.register_next(name, patched_value)].append(name)
        found = []
        for name in sorted(start_free):
            word = start.register_next(name, start_value)
            if not degenerate(word) and len(by_next.get(word, [])) == 1:
                found.append((by_next.pop(word)[0], name))
        if not found:
            return pairs, patched, patched_value
        rename_cells(patched_netlist, found)
        pairs += found
        patched = Design(patched_netlist, "patched", hold_zero)


class Correspondence:
    def __init__(self, start, patched):
        self.errors = []
        start_registers = set(start.flops)
        patched_registers = set(patched.flops)
        for name in sorted(start_registers - patched_registers):
            self.errors.append(f"register {name} of the start netlist is missing from the patched one")
        self.common = start_registers & patched_registers
        self.new_registers = sorted(patched_registers - start_registers)
        if set(start.macros) != set(patched.macros):
            self.errors.append(f"macros differ: {sorted(set(start.macros) ^ set(patched.macros))}")
        if start.netlist.ports != patched.netlist.ports:
            differing = sorted(set(start.netlist.ports.items()) ^ set(patched.netlist.ports.items()))
            self.errors.append(f"ports differ: {differing[:8]}")

        # Match gates by the registers, macros and gates that they clock
        start_keys = gate_keys(start, self.common)
        patched_keys = gate_keys(patched, self.common)
        by_key = {}
        for gate in sorted(start.gates):
            key = start_keys[gate]
            if not key:
                self.errors.append(f"clock gate {gate} of the start netlist clocks no register or macro")
            elif key in by_key:
                self.errors.append(f"clock gates {by_key[key]} and {gate} of the start netlist clock the same set")
            else:
                by_key[key] = gate
        self.gate_map = {}
        self.new_gates = []
        for gate in sorted(patched.gates):
            key = patched_keys[gate]
            if not key:
                self.new_gates.append(gate)
            elif key in by_key:
                self.gate_map[gate] = by_key[key]
            else:
                self.errors.append(f"clock gate {gate} of the patched netlist ({describe_key(key)}) has no "
                                   f"counterpart in the start netlist")
        self.reverse_map = {start_gate: gate for gate, start_gate in self.gate_map.items()}
        for gate in sorted(set(start.gates) - set(self.reverse_map)):
            if start_keys[gate]:
                self.errors.append(f"clock gate {gate} of the start netlist ({describe_key(start_keys[gate])}) "
                                   f"is missing from the patched netlist")

        # Check the clock sources
        for name in sorted(self.common | set(start.macros) | set(self.gate_map)):
            start_name = self.gate_map.get(name, name)
            if name not in patched.parent or start_name not in start.parent:
                continue
            expected = self.start_source(patched.parent[name])
            if expected != start.parent[start_name]:
                self.errors.append(f"{name} is clocked from {expected} in the patched netlist and from "
                                   f"{start.parent[start_name]} in the start netlist")

    def start_source(self, source):
        if source[0] == "gate":
            return ("gate", self.gate_map[source[1]]) if source[1] in self.gate_map else None
        return source


def expected_table(order, predicate):
    table = 0
    for row in range(1 << len(order)):
        if predicate(*[row >> index & 1 for index in range(len(order))]):
            table |= 1 << row
    return table


class Patch:
    def __init__(self, start, patched, start_value, patched_value, stimulus, library, flavor):
        self.start = start
        self.stimulus = stimulus
        self.patched = patched
        self.start_value = start_value
        self.patched_value = patched_value
        self.library = library
        self.flavor = flavor
        self.cells = []
        self.flops = []
        self.nets = []
        self.new_nets = set()
        self.disconnects = []
        self.connects = []
        self.clocks = []
        self.removals = []
        self.choices = []
        self.memo = {}
        self.new_value = {}
        self.copies = {}
        self.complements = []
        self.structural = set()
        self.hold_cells = 0
        self.clock_sources = {}
        self.gate_cells = []
        self.gate_clocks = []
        self.gate_beside = []
        self.new_gates = {}
        numbers = [int(match.group(1)) for name in list(start.cells) + list(start.driver)
                   for match in [re.fullmatch(r"eco_(?:net_)?(\d+)", name)] if match]
        self.first_number = max(numbers, default=0)
        self.cell_count = self.first_number
        self.net_count = self.first_number
        self.remap_note = "not remapped"
        self.inverter = self.helper("INVx1", ["A"], lambda a: not a)
        self.index_start()

    def index_start(self):
        depth = self.start.buffer_depth()
        port_words = {self.start_value[port] for port in self.start.inputs if port not in self.start.hold_zero}
        best = {}
        for net, word in self.start_value.items():
            if net in (CONST0, CONST1) or net in self.start.clock_nets or degenerate(word):
                continue

            # Take an input port from the end of its hold buffers, where the start registers load it, and
            # never the port itself, which must meet no logic before its buffer
            if word in port_words:
                rank = (net in self.start.inputs, -depth.get(net, 0), net)
            else:
                rank = (False, depth.get(net, 0), net)
            if word not in best or rank < best[word]:
                best[word] = rank
        self.by_signature = {word: rank[-1] for word, rank in best.items()}

    def helper(self, base, order, predicate):
        name = f"{base}_ASAP7_75t_{self.flavor}"
        master = self.library.get(name)
        if master is None or master.kind != "comb" or len(master.outputs) != 1 or sorted(master.inputs) != order:
            raise EcoError(f"{name} is not in the Liberty files with inputs {order}")
        if master.functions[master.outputs[0]].truth_table(order) != expected_table(order, predicate):
            raise EcoError(f"{name} does not have the function that the patch needs")
        return name

    def new_cell(self, master):
        self.cell_count += 1
        name = f"eco_{self.cell_count}"
        self.cells.append((name, master))
        return name

    def output(self, cell, pin):
        self.net_count += 1
        net = f"eco_net_{self.net_count}"
        self.nets.append(net)
        self.new_nets.add(net)
        self.connects.append((cell, pin, net))
        return net

    def connect(self, cell, pin, net):
        self.connects.append((cell, pin, net))

    def directions(self):
        masters = {name: self.library[master] for name, master in self.flops + self.cells + self.gate_cells}

        def direction(cell, pin):
            master = masters[cell] if cell in masters else self.start.cells[cell][0]
            return master.pins[pin]

        return direction

    def reused(self):
        return {net for _, _, net in self.connects if net not in self.new_nets}

    def tie(self, constant):
        master = f"{'TIEHI' if constant else 'TIELO'}x1_ASAP7_75t_{self.flavor}"
        if master not in self.library:
            raise EcoError(f"{master} is not in the Liberty files")
        return self.output(self.new_cell(master), self.library[master].outputs[0])

    def matched(self, net):
        word = self.patched_value[net]
        return None if degenerate(word) else self.by_signature.get(word)

    def needs_cell(self, net):
        while True:
            if net in self.memo:
                return False
            if net in (CONST0, CONST1):
                return True
            if self.matched(net):
                return False
            cell, _ = self.patched.driver[net]
            if cell is None:
                return False
            master, pins = self.patched.cells[cell]
            if master.kind != "comb":
                return False
            if not master.is_buffer:
                return True
            net = pins[master.inputs[0]]

    def build(self, net):
        if net not in self.memo:
            self.memo[net] = self.construct(net)
        return self.memo[net]

    def construct(self, net):
        if net in (CONST0, CONST1):
            self.structural.add(net)
            return self.tie(net == CONST1)
        found = self.matched(net)
        if found:
            return found
        cell, pin = self.patched.driver[net]
        if cell is None:
            if self.start.driver.get(net) != (None, net):
                raise EcoError(f"input {net} of the patched netlist is no input of the start netlist")
            return net
        master, pins = self.patched.cells[cell]
        if master.kind in ("flop", "macro"):
            if cell not in self.start.cells or self.start.cells[cell][0].kind != master.kind:
                raise EcoError(f"{cell} is read before the patch has placed it")
            start_pins = self.start.cells[cell][1]
            if pin in start_pins:
                return start_pins[pin]
            created = self.output(cell, pin)
            self.new_value[created] = self.patched_value[net]
            return created
        if master.kind == "gate":
            raise EcoError(f"the gated clock of {cell} reaches logic at {net}")
        if master.is_buffer:
            return self.build(pins[master.inputs[0]])
        word = self.patched_value[net]
        if degenerate(word):
            self.structural.add(net)
        else:
            opposite = self.by_signature.get(word ^ MASK)
            if opposite and any(self.needs_cell(pins[pin]) for pin in master.inputs):
                inverter = self.new_cell(self.inverter)
                self.connect(inverter, "A", opposite)
                self.complements.append((net, opposite))
                return self.output(inverter, self.library[self.inverter].outputs[0])
        if cell not in self.copies:
            copy = self.new_cell(master.name)
            self.copies[cell] = (copy, {})
            for input in master.inputs:
                self.connect(copy, input, self.build(pins[input]))
        copy, outputs = self.copies[cell]
        if pin not in outputs:
            outputs[pin] = self.output(copy, pin)
        return outputs[pin]

    def and_of(self, nets):
        gate = self.helper("AND2x2", ["A", "B"], lambda a, b: a and b)
        while len(nets) > 1:
            cell = self.new_cell(gate)
            self.connect(cell, "A", nets[0])
            self.connect(cell, "B", nets[1])
            self.hold_cells += 1
            nets = [self.output(cell, "Y")] + nets[2:]
        return nets[0]

    def hold(self, register, select, data):
        # Build D' = select ? D : Q as AO21(select, D, NOR2(select, QN)), since the flop gives QN only
        nor = self.helper("NOR2x1", ["A", "B"], lambda a, b: not (a or b))
        and_or = self.helper("AO21x1", ["A1", "A2", "B"], lambda a1, a2, b: (a1 and a2) or b)
        inverted_output = self.register_output(register)
        first = self.new_cell(nor)
        self.connect(first, "A", select)
        self.connect(first, "B", inverted_output)
        idle = self.output(first, "Y")
        second = self.new_cell(and_or)
        self.connect(second, "A1", select)
        self.connect(second, "A2", data)
        self.connect(second, "B", idle)
        self.hold_cells += 2
        return self.output(second, "Y")

    def register_output(self, register):
        pins = self.patched.cells[register][1]
        if "QN" in pins:
            return self.build(pins["QN"])
        for cell, pin, net in self.connects:
            if cell == register and pin == "QN":
                return net
        net = self.output(register, "QN")
        self.new_value[net] = self.stimulus.word("register:" + register)
        return net


# Remap the new logic for area

REMAP_SCRIPT = "strash; dc2; dch -f; amap; mfs2 -a; strash; dc2; dch -f; amap; topo"


def patch_block(patch):
    logic = {name: patch.library[master] for name, master in patch.cells}
    pins = defaultdict(dict)
    driven = set()
    for cell, pin, net in patch.connects:
        if cell in logic:
            pins[cell][pin] = net
            if logic[cell].pins[pin] == "output":
                driven.add(net)
    inputs = sorted({net for cell in logic for pin, net in pins[cell].items()
                     if logic[cell].pins[pin] == "input" and net not in driven})
    outputs = sorted({net for cell, pin, net in patch.connects if cell not in logic and net in driven})
    return logic, pins, inputs, outputs, driven


def logic_depth(patch):
    logic, pins, _, _, _ = patch_block(patch)
    source = {net: cell for cell in logic for pin, net in pins[cell].items() if logic[cell].pins[pin] == "output"}
    depth = {}

    def level(cell):
        if cell not in depth:
            depth[cell] = 1 + max((level(source[net]) for pin, net in pins[cell].items()
                                   if logic[cell].pins[pin] == "input" and net in source), default=0)
        return depth[cell]

    return max((level(cell) for cell in logic), default=0)


def write_block(path, logic, pins, inputs, outputs):
    names = {net: f"i{index}" for index, net in enumerate(inputs)}
    names.update({net: f"o{index}" for index, net in enumerate(outputs)})

    def name(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    body = []
    for cell, master in logic.items():
        for pin in master.outputs:
            if pin in pins[cell]:
                function = master.functions[pin]
                expression = re.sub(r"\bv(\d+)\b",
                                    lambda match: name(pins[cell][function.variables[int(match.group(1))]]),
                                    function.source).replace("(-1)", "1'b1")
                body.append(f"  assign {name(pins[cell][pin])} = {expression};")
    ports = [f"i{index}" for index in range(len(inputs))] + [f"o{index}" for index in range(len(outputs))]
    lines = [f"module block({', '.join(ports)});"]
    lines += [f"  input i{index};" for index in range(len(inputs))]
    lines += [f"  output o{index};" for index in range(len(outputs))]
    lines += [f"  wire {wire};" for wire in names.values() if wire.startswith("w")]
    lines += body + ["endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def remap(patch, options):
    logic, pins, inputs, outputs, driven = patch_block(patch)
    if not logic:
        return
    yosys = os.environ.get("YOSYS_EXE") or shutil.which("yosys")
    if not yosys:
        raise EcoError("yosys is not found for the area remapping (set YOSYS_EXE, or give --no-remap)")
    sources = sorted({master.source for name, master in patch.library.items()
                      if master.kind == "comb" and name.endswith(f"_ASAP7_75t_{options.flavor}")})
    tie_high = f"TIEHIx1_ASAP7_75t_{options.flavor}"
    tie_low = f"TIELOx1_ASAP7_75t_{options.flavor}"
    with tempfile.TemporaryDirectory(prefix="eco_patch.") as folder:
        libraries = []
        for index, source in enumerate(sources):
            plain = os.path.join(folder, f"cells{index}.lib")
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rb") as stream, open(plain, "wb") as target:
                shutil.copyfileobj(stream, target)
            libraries.append(plain)
        write_block(os.path.join(folder, "block.v"), logic, pins, inputs, outputs)
        liberty = " ".join(f"-liberty {path}" for path in libraries)
        dont_use = " ".join(f"-dont_use {pattern}" for pattern in options.dont_use)
        script = ";".join(",".join(step.split()) for step in options.remap_script.split(";"))
        # Map a copy of the block and prove it equal to the block as read
        commands = [
            "read_verilog block.v", "hierarchy -top block", "copy block gold",
            "proc block", "opt block", "techmap block", "opt block",
            f"abc {liberty} {dont_use} -script +{script} block",
            "opt_clean -purge block",
            f"hilomap -hicell {tie_high} H -locell {tie_low} L block",
            "select block", "write_verilog -noattr -selected mapped.v", "select -clear",
            f"read_liberty -ignore_miss_func -overwrite {' '.join(libraries)}",
            "miter -equiv -flatten -make_assert gold block miter", "hierarchy -top miter", "flatten miter",
            "sat -verify -prove-asserts miter"]
        with open(os.path.join(folder, "remap.ys"), "w") as stream:
            stream.write("\n".join(commands) + "\n")
        completed = subprocess.run([yosys, "-q", "-l", "remap.log", "-s", "remap.ys"], cwd=folder,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=600)
        with open(os.path.join(folder, "remap.log")) as stream:
            log_text = stream.read()
        if completed.returncode or "SUCCESS!" not in log_text:
            lines = [line for line in log_text.splitlines() if "ERROR" in line or "FAIL" in line]
            raise EcoError(f"the area remapping failed or was not proven equal: {lines[-1] if lines else 'see yosys'}")
        mapped = bind(VerilogReader(os.path.join(folder, "mapped.v")).read(), patch.library)

    before = (len(logic), logic_depth(patch))
    if len(mapped.cells) >= len(logic):
        patch.remap_note = f"kept the copied logic ({len(logic)} cells), since remapping gave {len(mapped.cells)}"
        return

    # Replace the copied logic, keeping the nets that the new registers drive
    patch.nets = [net for net in patch.nets if net not in driven]
    patch.new_nets = set(patch.nets)
    old_connects = [connect for connect in patch.connects if connect[0] not in logic]
    patch.cells = []
    patch.connects = []
    net_of = {f"i{index}": net for index, net in enumerate(inputs)}
    created = []
    for name in sorted(mapped.cells):
        master, cell_pins = mapped.cells[name]
        cell = patch.new_cell(master.name)
        created.append((cell, master, cell_pins))
        for pin, net in cell_pins.items():
            if master.pins[pin] == "output":
                net_of[net] = patch.output(cell, pin)
    for port, source in mapped.port_aliases.items():
        net_of[port] = net_of[source]
    for cell, master, cell_pins in created:
        for pin, net in cell_pins.items():
            if master.pins[pin] == "input":
                patch.connect(cell, pin, net_of[net])
    replacement = {net: net_of[f"o{index}"] for index, net in enumerate(outputs)}
    patch.connects += [(cell, pin, replacement.get(net, net)) for cell, pin, net in old_connects]
    patch.remap_note = (f"remapped by ABC for area ({options.remap_script}) from {before[0]} to {len(mapped.cells)} "
                        f"cells, depth {before[1]} to {logic_depth(patch)}, {len(inputs)} inputs and "
                        f"{len(outputs)} outputs, proven equal to the copied logic by yosys sat")


def reuse_start_nets(patch):
    # Take a start net wherever a new net has its signature, which the remapped logic can offer
    logic, pins, inputs, _, driven = patch_block(patch)
    value = {net: patch.start_value[net] if net in patch.start_value else patch.new_value[net] for net in inputs}
    source = {net: cell for cell in logic for pin, net in pins[cell].items() if logic[cell].pins[pin] == "output"}
    done = set()

    def evaluate(cell):
        if cell in done:
            return
        done.add(cell)
        master = logic[cell]
        for pin in master.inputs:
            if pins[cell][pin] in source:
                evaluate(source[pins[cell][pin]])
        for pin in master.outputs:
            if pin in pins[cell]:
                function = master.functions[pin]
                value[pins[cell][pin]] = function.evaluate(*[value[pins[cell][name]]
                                                             for name in function.variables]) & MASK

    for cell in logic:
        evaluate(cell)
    replacement = {net: patch.by_signature[value[net]] for net in driven
                   if not degenerate(value[net]) and value[net] in patch.by_signature}
    if not replacement:
        return 0
    direction = patch.directions()
    connects = []
    for cell, pin, net in patch.connects:
        if net in replacement and direction(cell, pin) == "input":
            net = replacement[net]
        connects.append((cell, pin, net))

    # Drop unloaded logic cells
    loads = Counter(net for cell, pin, net in connects if direction(cell, pin) == "input")
    removed = set()
    changed = True
    while changed:
        changed = False
        for cell in logic:
            if cell not in removed and not any(loads[net] for pin, net in pins[cell].items()
                                               if logic[cell].pins[pin] == "output"):
                removed.add(cell)
                changed = True
                for pin, net in pins[cell].items():
                    if logic[cell].pins[pin] == "input":
                        loads[net] -= 1
    patch.connects = [connect for connect in connects if connect[0] not in removed]
    used = {net for _, _, net in patch.connects}
    patch.cells = [(cell, master) for cell, master in patch.cells if cell not in removed]
    patch.nets = [net for net in patch.nets if net in used]
    patch.new_nets = set(patch.nets)
    return len(removed)


def renumber(patch):
    cell_names = {name: f"eco_{patch.first_number + index + 1}" for index, (name, _) in enumerate(patch.cells)}
    net_names = {net: f"eco_net_{patch.first_number + index + 1}" for index, net in enumerate(patch.nets)}
    patch.cells = [(cell_names[name], master) for name, master in patch.cells]
    patch.nets = [net_names[net] for net in patch.nets]
    patch.new_nets = set(patch.nets)
    patch.connects = [(cell_names.get(cell, cell), pin, net_names.get(net, net)) for cell, pin, net in patch.connects]


def scan_master(name, library):
    match = re.fullmatch(r"DFFHQNx(\d+)_(ASAP7_75t_\w+)", name)
    if name.startswith("SDFH") and name in library:
        return name
    if match:
        for candidate in (f"SDFHx{match.group(1)}_{match.group(2)}", f"SDFHx1_{match.group(2)}"):
            if candidate in library:
                return candidate
    raise EcoError(f"no scan flop for a register of {name}")


def place_points(patch, start, patched, correspondence, changes, patched_value):
    # Place the new registers first
    for register in correspondence.new_registers:
        master, pins = patched.cells[register]
        flop = scan_master(master.name, patch.library)
        patch.flops.append((register, flop))
        for pin in master.outputs:
            if pin in pins:
                if pin not in patch.library[flop].outputs:
                    raise EcoError(f"new register {register} reads {pin}, which {flop} lacks")
                patch.memo[pins[pin]] = patch.output(register, pin)
                patch.new_value[patch.memo[pins[pin]]] = patched_value[pins[pin]]

    for kind, name in changes:
        if kind == "register":
            patch.disconnects.append((name, "D"))
            patch.connect(name, "D", patch.build(patched.cells[name][1]["D"]))
        elif kind == "gate":
            start_gate = correspondence.gate_map[name]
            enable = start.cells[start_gate][0].gate_pins["enable"]
            patched_enable = patched.cells[name][0].gate_pins["enable"]
            patch.disconnects.append((start_gate, enable))
            patch.connect(start_gate, enable, patch.build(patched.cells[name][1][patched_enable]))
        elif kind == "output":
            cell, _ = start.driver[name]
            master, pins = start.cells[cell] if cell else (None, None)
            if master is None or not master.is_buffer:
                raise EcoError(f"output {name} is not driven by a buffer in the start netlist")
            patch.disconnects.append((cell, master.inputs[0]))
            patch.connect(cell, master.inputs[0], patch.build(name))
        else:
            cell, pin = name.split("/", 1)
            patch.disconnects.append((cell, pin))
            patch.connect(cell, pin, patch.build(patched.cells[cell][1][pin]))

    for register in correspondence.new_registers:
        data = patch.build(patched.cells[register][1]["D"])
        source = patched.parent[register]
        if source[0] == "port":
            patch.clock_sources[register] = source
            patch.choices.append((register, f"clocked from the root clock {source[1]}, as in the patched netlist"))
        elif source[1] in correspondence.gate_map:
            start_gate = correspondence.gate_map[source[1]]
            patch.clock_sources[register] = ("gate", start_gate)
            patch.choices.append((register, f"clocked from {start_gate}, the counterpart of its gate {source[1]}"))
        else:
            data = choose_clock(patch, patched, correspondence, register, source, data, patched_value)
        patch.connect(register, "D", data)
        target = patch.clock_sources[register]
        patch.clocks.append((register, target[1]))


def choose_clock(patch, patched, correspondence, register, source, data, patched_value):
    # Take a start gate on the same root with an equal enable, or else one that the new enable implies,
    # with a hold multiplexer on D. An almost constant enable is compared by structure only.
    enable = patched.effective_enable(source, patched_value)
    root = patched.root(source)
    chain = patched.chain(source)
    ancestors = {gate for gate in chain if gate in correspondence.gate_map}
    candidates = [(("port", root), set(), MASK)]
    for gate in sorted(patched.gates):
        if gate in correspondence.gate_map and patched.root(("gate", gate)) == root:
            if not degenerate(enable) or gate in ancestors:
                candidates.append((("gate", correspondence.gate_map[gate]), set(patched.chain(("gate", gate))),
                                   patched.effective_enable(("gate", gate), patched_value)))
    equal = [candidate for candidate in candidates if candidate[2] == enable and not degenerate(enable)]
    if equal:
        target = equal[0][0]
        patch.clock_sources[register] = target
        patch.choices.append((register, f"its gate {source[1]} is new; clocked from {target[1]}, whose enable "
                                        f"is equal"))
        return data
    implied = [candidate for candidate in candidates if not enable & ~candidate[2] & MASK]
    target, covered, other = min(implied, key=lambda item: ((item[2] & ~enable & MASK).bit_count(),
                                                            item[0][0] != "gate", item[0][1]))
    if not patch.hold_multiplexers:
        return new_gate(patch, patched, correspondence, register, source, data, target)
    extra = (other & ~enable & MASK).bit_count()
    patch.clock_sources[register] = target
    selects = []
    for gate in chain:
        if gate not in covered:
            pins = patched.cells[gate][1]
            selects.append(patch.build(pins[patched.cells[gate][0].gate_pins["enable"]]))
    reason = "its enable is almost constant, so only a gate that it implies by structure is taken" \
        if degenerate(enable) else "no start gate has an equal enable"
    patch.choices.append((register, f"its gate {source[1]} is new and {reason}; clocked from {target[1]}, "
                                    f"{extra} more enabled patterns of {WIDTH}, with a hold multiplexer on D"))
    return patch.hold(register, patch.and_of(selects), data)


def new_gate(patch, patched, correspondence, register, source, data, implied):
    # Copy the patched netlist's gate, clocked from the start gate that matches its parent or from the
    # root clock, with its enable built like any point and its test enable on the parent's. A gate on
    # the root clock goes beside the start gate that its enable implies, whose registers it should
    # match in arrival.
    gate = source[1]
    if gate not in patch.new_gates:
        master, pins = patched.cells[gate]
        parent = patched.parent[gate]
        if parent[0] == "port":
            target = parent
            test_net = "test_mode"
        elif parent[1] in correspondence.gate_map and parent[1] not in patch.new_gates:
            target = ("gate", correspondence.gate_map[parent[1]])
            start_master, start_pins = patch.start.cells[target[1]]
            test_net = start_pins.get(start_master.gate_pins["test"], "test_mode")
        else:
            raise EcoError(f"new gate {gate} of {register} sits below another new gate, which is not handled")
        name = f"eco_gate_{len(patch.new_gates) + 1}"
        patch.gate_cells.append((name, master.name))
        enable_pin = master.gate_pins["enable"]
        patch.connect(name, enable_pin, patch.build(pins[enable_pin]))
        patch.connect(name, master.gate_pins["test"], test_net)
        patch.output(name, master.gate_pins["out"])
        patch.gate_clocks.append((name, target[1]))
        if target[0] == "port" and implied[0] == "gate":
            patch.gate_beside.append((name, implied[1]))
        patch.new_gates[gate] = name
        correspondence.gate_map[gate] = name
    patch.clock_sources[register] = ("gate", patch.new_gates[gate])
    patch.choices.append((register, f"its gate {gate} is new and no start gate has an equal enable; clocked from "
                                    f"{patch.new_gates[gate]}, a copy of it"))
    return data


def apply_patch(patch, netlist, library, start):
    result = netlist.copy()
    for name, master in patch.flops + patch.cells + patch.gate_cells:
        if name in result.cells:
            raise EcoError(f"new instance {name} exists in the start netlist")
        result.cells[name] = [library[master], {}]
    for cell, pin in patch.disconnects:
        result.cells[cell][1].pop(pin)
    for cell, pin, net in patch.connects:
        pins = result.cells[cell][1]
        if pin in pins:
            raise EcoError(f"pin {cell}/{pin} is connected twice by the patch")
        pins[pin] = net
    for gate, source in patch.gate_clocks:
        master, pins = result.cells[gate]
        if source in start.netlist.ports:
            pins[master.gate_pins["clock"]] = source
        else:
            source_master, source_pins = start.cells[source]
            pins[master.gate_pins["clock"]] = source_pins[source_master.gate_pins["out"]]
    for register, source in patch.clocks:
        master, pins = result.cells[register]
        if source in start.netlist.ports:
            net = source
        else:
            gate_master, gate_pins = result.cells[source]
            net = gate_pins[gate_master.gate_pins["out"]]
        for pin in master.clock_pins:
            pins[pin] = net
    return result


def find_removals(patch, result):
    # Follow unloaded start cells back from the disconnected pins
    loads = Counter()
    driver = {}
    for name, (master, pins) in result.cells.items():
        for pin, net in pins.items():
            if master.pins[pin] == "output":
                driver[net] = name
            else:
                loads[net] += 1
    outputs = {port for port, direction in result.ports.items() if direction == "output"}
    queue = [patch.start.cells[cell][1][pin] for cell, pin in patch.disconnects]
    removed = []
    while queue:
        net = queue.pop()
        if loads[net] or net in outputs or net not in driver:
            continue
        cell = driver[net]
        master, pins = result.cells[cell]
        if master.kind != "comb" or any(loads[pins[pin]] or pins[pin] in outputs
                                        for pin in master.outputs if pin in pins):
            continue
        removed.append(cell)
        for pin in master.inputs:
            loads[pins[pin]] -= 1
            queue.append(pins[pin])
        del result.cells[cell]
        for pin in master.outputs:
            driver.pop(pins.get(pin), None)
    patch.removals = removed


def compare_points(patched, checked, correspondence, clock_sources, patched_value, checked_value, stimulus,
                   test_outputs):
    failures = []
    for register in sorted(patched.flops):
        if register not in checked.cells:
            failures.append((f"register {register}: missing", 0))
            continue
        source = patched.parent[register]
        expected = clock_sources.get(register) or correspondence.start_source(source)
        if checked.parent.get(register) != expected:
            failures.append((f"register {register}: clocked from {checked.parent.get(register)}, not {expected}", 0))
            continue
        enable = patched.effective_enable(source, patched_value)
        checked_enable = checked.effective_enable(expected, checked_value)
        next_data = patched.register_next(register, patched_value)
        checked_next = checked.register_next(register, checked_value)
        if checked_enable == enable:
            if checked_next != next_data:
                failures.append((f"register {register}: D differs", checked_next ^ next_data))
        elif enable & ~checked_enable & MASK:
            failures.append((f"register {register}: gate enable is not implied by the patched one",
                             enable & ~checked_enable & MASK))
        else:
            held = stimulus.word("register:" + register) ^ MASK
            expected_next = (enable & next_data) | (~enable & held & MASK)
            if checked_next != expected_next:
                failures.append((f"register {register}: D behind its hold multiplexer differs",
                                 checked_next ^ expected_next))
    for register in sorted(set(checked.flops) - set(patched.flops)):
        failures.append((f"register {register}: not in the patched netlist", 0))
    for gate, start_gate in sorted(correspondence.gate_map.items()):
        checked_enable = checked.gate_enable(start_gate, checked_value)
        enable = patched.gate_enable(gate, patched_value)
        if checked_enable != enable:
            failures.append((f"clock gate {start_gate} (patched {gate}): enable differs", checked_enable ^ enable))
    checked_points = checked.point_nets(test_outputs)
    for point, net in sorted(patched.point_nets(test_outputs).items()):
        if point not in checked_points:
            failures.append((f"{point[0]} {point[1]}: missing", 0))
        elif checked_value[checked_points[point]] != patched_value[net]:
            difference = checked_value[checked_points[point]] ^ patched_value[net]
            failures.append((f"{point[0]} {point[1]}: differs", difference))
    return failures


# Prove the result with ABC

class BlifWriter:
    # Leaves are inputs and compared points are outputs, with the names shared by both netlists

    covers = {}

    def __init__(self, design, names):
        self.design = design
        self.names = names
        self.lines = []
        self.nodes = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"n{self.count}"

    def node(self, net):
        if net not in self.nodes:
            self.nodes[net] = self.fresh()
        return self.nodes[net]

    def cover(self, output, inputs, table):
        size = 1 << len(inputs)
        ones = [row for row in range(size) if table >> row & 1]
        polarity = "1" if len(ones) <= size // 2 else "0"
        rows = ones if polarity == "1" else [row for row in range(size) if not table >> row & 1]
        self.lines.append(f".names {' '.join(inputs)} {output}")

        # Write a constant one as a full cube, since a cover without cubes reads as zero in either polarity
        if not rows and polarity == "0":
            self.lines.append(f"{'-' * len(inputs)} 1" if inputs else "1")
            return
        for row in rows:
            pattern = "".join("1" if row >> index & 1 else "0" for index in range(len(inputs)))
            self.lines.append(f"{pattern} {polarity}" if inputs else polarity)

    def function(self, output, master, pin, arguments):
        key = (master.name, pin)
        if key not in self.covers:
            function = master.functions[pin] if pin != "next" else master.next_state
            self.covers[key] = (function.variables, function.truth_table(function.variables))
        variables, table = self.covers[key]
        self.cover(output, [arguments[name] for name in variables], table)

    def constant(self, value):
        node = self.fresh()
        self.cover(node, [], 1 if value else 0)
        return node

    def write(self, path, inputs, outputs, register_sources, gate_pairs, test_outputs):
        design = self.design
        zero = self.constant(0)
        self.nodes[CONST0] = zero
        self.nodes[CONST1] = self.constant(1)
        for port in design.inputs:
            self.nodes[port] = zero if port in design.hold_zero else self.names["port:" + port]
        for name in design.flops:
            master, pins = design.cells[name]
            leaf = self.names["register:" + name]
            first = leaf
            if not master.state_inverted:
                first = self.fresh()
                self.cover(first, [leaf], 0b01)
            second = self.fresh()
            self.cover(second, [first], 0b01)
            state = {master.state[0]: first, master.state[1]: second}
            for pin in master.outputs:
                if pin in pins:
                    self.function(self.node(pins[pin]), master, pin, state)
        for name in design.gates:
            master, pins = design.cells[name]
            if master.gate_pins["out"] in pins:
                self.nodes[pins[master.gate_pins["out"]]] = zero
        for name in design.macros:
            master, pins = design.cells[name]
            for pin in master.outputs:
                if pin in pins:
                    self.nodes[pins[pin]] = self.names[f"macro:{name}/{pin}"]
        for name in design.order:
            master, pins = design.cells[name]
            arguments = {pin: self.node(pins[pin]) for pin in master.inputs}
            for pin in master.outputs:
                if pin in pins:
                    self.function(self.node(pins[pin]), master, pin, arguments)

        # Write each register's next state behind its gates
        points = {}
        for name in design.flops:
            master, pins = design.cells[name]
            arguments = {pin: self.node(pins[pin]) if pin in pins else zero for pin in master.next_state.variables}
            following = self.fresh()
            self.function(following, master, "next", arguments)
            data = following
            if master.state_inverted:
                data = self.fresh()
                self.cover(data, [following], 0b01)
            held = self.fresh()
            self.cover(held, [self.names["register:" + name]], 0b01)
            enable = self.enable(register_sources.get(name, design.parent[name]))
            gated = self.fresh()
            self.cover(gated, [enable, data, held], expected_table([0, 1, 2], lambda e, d, q: d if e else q))
            points["R:" + name] = gated
        for gate in gate_pairs:
            points["G:" + gate_pairs[gate]] = self.enable(("gate", gate), single=True)
        for (kind, name), net in design.point_nets(test_outputs).items():
            points[f"{kind}:{name}"] = self.node(net)
        with open(path, "w") as stream:
            stream.write(".model function\n")
            stream.write(".inputs " + " ".join(self.names[key] for key in inputs) + "\n")
            stream.write(".outputs " + " ".join(self.names[key] for key in outputs) + "\n")
            stream.write("\n".join(self.lines) + "\n")
            for key in outputs:
                stream.write(f".names {points[key]} {self.names[key]}\n1 1\n")
            stream.write(".end\n")
        return sorted(points)

    def enable(self, source, single=False):
        terms = []
        while source[0] == "gate":
            master, pins = self.design.cells[source[1]]
            term = self.fresh()
            enable = self.node(pins[master.gate_pins["enable"]])
            test = self.node(pins[master.gate_pins["test"]]) if master.gate_pins["test"] in pins else self.nodes[CONST0]
            self.cover(term, [enable, test], 0b1110)
            terms.append(term)
            if single:
                break
            source = self.design.parent[source[1]]
        if not terms:
            return self.nodes[CONST1]
        node = terms[0]
        for term in terms[1:]:
            combined = self.fresh()
            self.cover(combined, [node, term], 0b1000)
            node = combined
        return node


def leaf_keys(design):
    keys = {"port:" + port for port in design.inputs if port not in design.hold_zero}
    keys |= {"register:" + name for name in design.flops}
    for name in design.macros:
        master, pins = design.cells[name]
        keys |= {f"macro:{name}/{pin}" for pin in master.outputs if pin in pins}
    return keys


def prove(patched, checked, correspondence, clock_sources, options):
    abc = os.environ.get("ABC_EXE") or shutil.which("yosys-abc")
    if not abc:
        return Proof("not run: yosys-abc is not found")
    inputs = sorted(leaf_keys(patched) | leaf_keys(checked))
    names = {key: f"k{index}" for index, key in enumerate(inputs)}
    outputs = ["R:" + name for name in patched.flops] + ["G:" + gate for gate in correspondence.gate_map.values()]
    outputs += [f"{kind}:{name}" for kind, name in patched.point_nets(options.test_outputs)]
    outputs = sorted(outputs)
    names.update({key: f"p{index}" for index, key in enumerate(outputs)})
    with tempfile.TemporaryDirectory(prefix="eco_patch.") as folder:
        reference = os.path.join(folder, "patched.blif")
        result = os.path.join(folder, "checked.blif")
        BlifWriter(patched, names).write(reference, inputs, outputs, {},
                                         {gate: start_gate for gate, start_gate in correspondence.gate_map.items()},
                                         options.test_outputs)
        BlifWriter(checked, names).write(result, inputs, outputs, clock_sources,
                                         {gate: gate for gate in correspondence.gate_map.values()},
                                         options.test_outputs)
        commands = (f"read {result}; strash; write_aiger checked.aig; read {reference}; strash; &get -n; "
                    f"&cec -T {options.prove_seconds} checked.aig")
        completed = subprocess.run([abc, "-c", commands], cwd=folder, capture_output=True, text=True,
                                   timeout=options.prove_seconds + 300)
    verdict = [line.strip() for line in completed.stdout.splitlines() if "Networks are" in line]
    if completed.returncode or not verdict:
        return Proof(f"not decided: ABC ended with status {completed.returncode}")
    verdict = f"{verdict[-1].split('Time')[0].strip()} ({len(outputs)} points, ABC &cec)"
    if "NOT EQUIVALENT" not in verdict:
        return Proof(verdict)

    # Name the failing points and the counterexample
    keys = {name: key for key, name in names.items()}
    proof = Proof(verdict, failed=True)
    for line in completed.stdout.splitlines():
        match = re.search(r"zero-based number (\d+)", line)
        if match:
            proof.points.append(outputs[int(match.group(1))])
        elif line.startswith("INPUT:") and not proof.pattern:
            for name, bit in re.findall(r"(\w+) = 1'h([01])", line):
                if name in keys:
                    proof.pattern[keys[name]] = int(bit)
    return proof


class Proof:
    def __init__(self, verdict, failed=False):
        self.verdict = verdict
        self.failed = failed
        self.points = []
        self.pattern = {}


# Write and read patches

def tcl_word(name):
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", name):
        return name
    if "{" in name or "}" in name or name.endswith("\\"):
        raise EcoError(f"name {name!r} cannot be written in braces")
    return "{" + name + "}"


def tcl_words(line):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
        elif line[position] == "{":
            end = line.index("}", position)
            words.append(line[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            words.append(line[position:end])
            position = end
    return words


def patch_lines(patch, options):
    lines = ["# Functional ECO patch", f"# start {options.start}", f"# patched {options.patched}", ""]
    lines += [f"eco_flop {tcl_word(name)} {master}" for name, master in patch.flops]
    lines += [f"eco_cell {name} {master}" for name, master in patch.cells + patch.gate_cells]
    lines += [f"eco_net {net}" for net in patch.nets]
    lines += [f"eco_disconnect {tcl_word(cell)} {tcl_word(pin)}" for cell, pin in patch.disconnects]
    lines += [f"eco_connect {tcl_word(cell)} {tcl_word(pin)} {tcl_word(net)}" for cell, pin, net in patch.connects]
    lines += [f"eco_clock {tcl_word(gate)} {tcl_word(source)}" for gate, source in patch.gate_clocks]
    lines += [f"eco_beside {tcl_word(gate)} {tcl_word(other)}" for gate, other in patch.gate_beside]
    lines += [f"eco_clock {tcl_word(register)} {tcl_word(source)}" for register, source in patch.clocks]
    lines += [f"eco_remove {tcl_word(cell)}" for cell in patch.removals]
    return lines


class LoadedPatch:
    def __init__(self, path, start):
        if not os.path.isfile(path):
            raise EcoError(f"missing patch {path}")
        self.flops, self.cells, self.nets = [], [], []
        self.disconnects, self.connects, self.clocks, self.removals = [], [], [], []
        self.clock_sources = {}
        self.gate_cells, self.gate_clocks, self.gate_beside = [], [], []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = tcl_words(line.split("#", 1)[0] if line.lstrip().startswith("#") else line)
                if not words:
                    continue
                command, arguments = words[0], words[1:]
                expected = {"eco_flop": 2, "eco_cell": 2, "eco_net": 1, "eco_disconnect": 2, "eco_connect": 3,
                            "eco_clock": 2, "eco_beside": 2, "eco_remove": 1}
                if expected.get(command) != len(arguments):
                    raise EcoError(f"{path}:{number}: cannot read \"{line.strip()}\"")
                if command == "eco_flop":
                    self.flops.append(tuple(arguments))
                elif command == "eco_beside":
                    self.gate_beside.append(tuple(arguments))
                elif command == "eco_cell" and arguments[1].startswith("ICG"):
                    self.gate_cells.append(tuple(arguments))
                elif command == "eco_cell":
                    self.cells.append(tuple(arguments))
                elif command == "eco_net":
                    self.nets.append(arguments[0])
                elif command == "eco_disconnect":
                    self.disconnects.append(tuple(arguments))
                elif command == "eco_connect":
                    self.connects.append(tuple(arguments))
                elif command == "eco_clock" and arguments[0] in {name for name, _ in self.gate_cells}:
                    self.gate_clocks.append(tuple(arguments))
                elif command == "eco_clock":
                    self.clocks.append(tuple(arguments))
                    register, source = arguments
                    new_gates = {name for name, _ in self.gate_cells}
                    self.clock_sources[register] = ("gate", source) if source in start.gates or source in new_gates \
                        else ("port", source)
                else:
                    self.removals.append(arguments[0])


# Write the report

def report_lines(session, patch, changes, figures):
    options = session.options
    correspondence = session.correspondence
    lines = ["Functional ECO patch report", "",
             f"Start netlist:   {options.start}", f"Patched netlist: {options.patched}",
             f"Patterns: {WIDTH} in blocks of " + ", ".join(f"{size} at {probability}" for size, probability in BLOCKS)
             + f", seed {options.seed}; {', '.join(options.hold_zero)} held at 0; "
             f"{', '.join(options.test_outputs)} not compared", ""]
    lines += [f"{name}: {value}" for name, value in figures]
    lines += ["", f"Registers named apart ({len(session.renames)}):"]
    lines += [f"  {old_name} is {new_name}" for old_name, new_name in session.renames] or ["  none"]
    lines += ["", f"Changed points ({len(changes)}):"]
    lines += [f"  {kind:9} {name}" + (f" (start {correspondence.gate_map[name]})" if kind == "gate" else "")
              for kind, name in changes] or ["  none"]
    lines += ["", f"New registers ({len(correspondence.new_registers)}), with the gate of the patched netlist and "
                  "the clock of the patch:"]
    lines += [f"  {register}  {session.patched.parent[register][1]}  {patch.clock_sources[register][1]}"
              for register in correspondence.new_registers] or ["  none"]

    # Group alike clocking choices
    groups = defaultdict(list)
    for register, choice in patch.choices:
        groups[choice].append(register)
    lines += ["", "Clocking choices:"]
    for choice, registers in groups.items():
        names = registers[0] if len(registers) == 1 else f"{registers[0]} and {len(registers) - 1} more"
        lines.append(f"  {names}: {choice}")
    if not groups:
        lines.append("  none")

    added = Counter(master for _, master in patch.flops + patch.cells + patch.gate_cells)
    lines += ["", f"Cells added ({sum(added.values())}):"]
    lines += [f"  {count:5}  {master}" for master, count in sorted(added.items())] or ["  none"]
    reused = patch.reused()
    ports = sorted(net for net in reused if patch.start.driver.get(net) == (None, net))
    lines += ["", f"Start nets reused: {len(reused)}"]
    if ports:
        lines.append(f"Input ports read directly by new cells: {', '.join(ports)}")
    lines += ["", "Copied logic, before remapping:",
              f"  cells: {patch.copied_cells}",
              f"  complement matches (a start net through a new inverter): {len(patch.complements)}",
              f"  nets built by structure (constant or almost constant): {len(patch.structural)}",
              f"  hold multiplexer and enable cells: {patch.hold_cells}",
              f"New logic: {patch.remap_note}",
              f"New nets replaced by start nets after remapping: {patch.reused_after_copy} cells dropped",
              f"Logic depth of the new cells: {logic_depth(patch)}"]
    lines += ["", f"Cells removed ({len(patch.removals)}):"]
    lines += [f"  {cell}" for cell in patch.removals] or ["  none"]
    lines += ["", "Self-check:"] + [f"  {check}" for check in session.checks]
    return lines


def write_outputs(files):
    # Rename complete files only, so that a failed run leaves no partial patch
    temporaries = []
    for path, lines in files:
        temporary = f"{path}.tmp{os.getpid()}"
        with open(temporary, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        temporaries.append((temporary, path))
    for temporary, path in temporaries:
        os.replace(temporary, path)


# Run

class Session:
    def __init__(self, start, patched, patched_netlist, library, options, phase):
        self.start = start
        self.patched = patched
        self.patched_netlist = patched_netlist
        self.library = library
        self.options = options
        self.phase = phase
        self.renames = []
        self.checks = []

    def prepare(self, stimulus):
        start, options = self.start, self.options
        self.stimulus = stimulus
        self.start_value = start.simulate(stimulus)
        found, self.patched, self.patched_value = pair_unnamed_registers(
            start, self.start_value, self.patched_netlist, self.patched, stimulus, options.hold_zero)
        for old_name, new_name in found:
            log(f"register {old_name} of the patched netlist is {new_name} in the start netlist, by its D")
        self.renames += found
        self.phase(f"simulated both netlists on {WIDTH} patterns")

        correspondence = Correspondence(start, self.patched)
        if correspondence.errors:
            for error in correspondence.errors:
                log(f"error: {error}")
            raise EcoError(f"{len(correspondence.errors)} differences in registers, gates, macros or ports")
        self.correspondence = correspondence
        self.phase(f"matched {len(correspondence.gate_map)} clock gates; {len(correspondence.new_registers)} new "
                   f"registers, {len(correspondence.new_gates)} new gates")
        for design, value in ((start, self.start_value), (self.patched, self.patched_value)):
            for name in design.flops:
                pins = design.cells[name][1]
                if "SE" in pins and value[pins["SE"]]:
                    raise EcoError(f"{design.label}: scan enable of {name} is not low in function")
            for name in design.gates:
                master, pins = design.cells[name]
                if master.gate_pins["test"] in pins and value[pins[master.gate_pins["test"]]]:
                    raise EcoError(f"{design.label}: test enable of clock gate {name} is not low in function")

    def changes(self):
        start, patched = self.start, self.patched
        start_value, patched_value = self.start_value, self.patched_value
        changes = []
        for register in sorted(self.correspondence.common):
            if start.register_next(register, start_value) != patched.register_next(register, patched_value):
                changes.append(("register", register))
        for gate, start_gate in sorted(self.correspondence.gate_map.items()):
            if start.gate_enable(start_gate, start_value) != patched.gate_enable(gate, patched_value):
                changes.append(("gate", gate))
        start_points = start.point_nets(self.options.test_outputs)
        for point, net in sorted(patched.point_nets(self.options.test_outputs).items()):
            if start_value[start_points[point]] != patched_value[net]:
                changes.append(point)
        self.phase(f"{len(changes)} changed points, {len(self.correspondence.new_registers)} new registers")
        return changes

    def check(self, checked, clock_sources, stimulus, label):
        reference = self.patched_value if stimulus is self.stimulus else self.patched.simulate(stimulus)
        failures = compare_points(self.patched, checked, self.correspondence, clock_sources, reference,
                                  checked.simulate(stimulus), stimulus, self.options.test_outputs)
        points = len(self.patched.flops) + len(self.correspondence.gate_map) + \
            len(self.patched.point_nets(self.options.test_outputs))
        self.checks.append(f"{label} (seed {stimulus.seed}, {stimulus.adopted_count()} patterns taken from other "
                           f"seeds): {points - len(failures)} of {points} points equal, "
                           f"{'PASS' if not failures else 'FAIL'}")
        self.phase(f"self-check on {label}: {len(failures)} points differ")
        return failures


def fail_on(failures):
    if failures:
        for failure, _ in failures[:200]:
            log(f"self-check: {failure}")
        raise EcoError(f"self-check failed: {len(failures)} differences between the patched start netlist and "
                       f"the patched netlist")


def extract(session, phase):
    options = session.options
    start, library = session.start, session.library

    # Extract until fresh patterns and the proof find no difference, keeping each pattern that found one
    stimulus = Stimulus(options.seed)
    fresh_seed = options.seed
    for attempt in range(1, options.rounds + 1):
        session.prepare(stimulus)
        session.checks = []
        changes = session.changes()
        patch = Patch(start, session.patched, session.start_value, session.patched_value, stimulus, library,
                      options.flavor)
        patch.hold_multiplexers = options.hold_multiplexers
        place_points(patch, start, session.patched, session.correspondence, changes, session.patched_value)
        patch.copied_cells = len(patch.cells)
        if options.remap:
            remap(patch, options)
            phase(f"new logic: {patch.remap_note}")
        patch.reused_after_copy = reuse_start_nets(patch)
        renumber(patch)
        result = apply_patch(patch, start.netlist, library, start)
        find_removals(patch, result)
        added = len(patch.cells) + len(patch.flops) + len(patch.gate_cells)
        phase(f"patch: {added} cells added, {len(patch.reused())} start nets reused, "
              f"{len(patch.removals)} cells removed")
        if added > options.max_cells:
            raise EcoError(f"the patch adds {added} cells, more than {options.max_cells}")
        checked = Design(result, "patched start", options.hold_zero)
        fail_on(session.check(checked, patch.clock_sources, stimulus, "same patterns"))
        for _ in range(options.clean):
            fresh_seed += 1
            failures = session.check(checked, patch.clock_sources, Stimulus(fresh_seed), "fresh patterns")
            if failures:
                break
        if failures:
            columns = set()
            for _, difference in failures:
                while difference and len(columns) < options.adopt:
                    lowest = difference & -difference
                    columns.add(lowest.bit_length() - 1)
                    difference ^= lowest
            log(f"round {attempt}: fresh patterns of seed {fresh_seed} find {len(failures)} differing points, "
                f"such as {failures[0][0]}; {len(columns)} of those patterns join the signatures")
            if attempt == options.rounds or not columns:
                fail_on(failures)
            stimulus.adopt(Stimulus(fresh_seed), sorted(columns))
            continue
        if not options.prove:
            session.checks.append("proof: not run")
            break

        # Prove the result
        proof = prove(session.patched, checked, session.correspondence, patch.clock_sources, options)
        phase(f"proof: {proof.verdict}")
        if "equivalent" not in proof.verdict.lower():
            raise EcoError(f"the proof of the patch was not decided ({proof.verdict})")
        if not proof.failed:
            session.checks.append(f"proof: {proof.verdict}")
            break
        log(f"round {attempt}: ABC finds points that differ, such as {', '.join(proof.points[:3])}; its "
            f"counterexample joins the signatures")
        if attempt == options.rounds or not proof.pattern:
            raise EcoError(f"ABC finds the patched start netlist different from the patched netlist at "
                           f"{', '.join(proof.points[:10])}")
        stimulus.adopt_pattern(proof.pattern)
    return patch, changes, stimulus


def verify(session, phase):
    options = session.options
    stimulus = Stimulus(options.seed)
    session.prepare(stimulus)
    patch = LoadedPatch(options.check, session.start)
    result = apply_patch(patch, session.start.netlist, session.library, session.start)
    for cell in patch.removals:
        if cell not in result.cells:
            raise EcoError(f"the patch removes {cell}, which the start netlist lacks")
        del result.cells[cell]
    checked = Design(result, "patched start", options.hold_zero)
    failures = []
    for offset in range(0 if options.proof_only else options.clean + 1):
        if offset == 0:
            failures += [(f"same patterns: {text}", difference)
                         for text, difference in session.check(checked, patch.clock_sources, stimulus, "same patterns")]
            continue
        fresh = Stimulus(options.seed + offset)
        failures += [(f"fresh patterns of seed {fresh.seed}: {text}", difference)
                     for text, difference in session.check(checked, patch.clock_sources, fresh, "fresh patterns")]
    proof = Proof("not run")
    if options.prove or options.proof_only:
        proof = prove(session.patched, checked, session.correspondence, patch.clock_sources, options)
    session.checks.append(f"proof: {proof.verdict}" + (f", failing at {', '.join(proof.points[:10])}"
                                                        if proof.failed else ""))
    for check in session.checks:
        phase(f"check of {options.check}: {check}")
    fail_on(failures)
    if (options.prove or options.proof_only) and "equivalent" not in proof.verdict.lower():
        raise EcoError(f"the proof of the patch was not decided ({proof.verdict})")
    if proof.failed:
        raise EcoError(f"ABC finds the patched start netlist different from the patched netlist at "
                       f"{', '.join(proof.points[:10])}")


def run(options):
    started = time.time()

    def phase(message):
        log(f"{message} ({time.time() - started:.1f} s)")

    library = read_liberty(options.liberty)
    phase(f"read {len(library)} cells from {len(options.liberty)} Liberty files")
    start_netlist = bind(VerilogReader(options.start).read(), library)
    start = Design(start_netlist, "start", options.hold_zero)
    phase(f"read the start netlist: {len(start.cells)} cells, {len(start.flops)} registers, "
          f"{len(start.gates)} clock gates, {len(start.macros)} macros")
    patched_netlist = bind(VerilogReader(options.patched).read(), library)
    renames = pair_renamed_registers(start_netlist, patched_netlist)
    for old_name, new_name in renames:
        log(f"register {old_name} of the patched netlist is {new_name} in the start netlist")
    patched = Design(patched_netlist, "patched", options.hold_zero)
    phase(f"read the patched netlist: {len(patched.cells)} cells, {len(patched.flops)} registers, "
          f"{len(patched.gates)} clock gates, {len(patched.macros)} macros")
    session = Session(start, patched, patched_netlist, library, options, phase)
    session.renames = renames

    if options.check:
        verify(session, phase)
        return

    patch, changes, stimulus = extract(session, phase)
    figures = [("Start netlist cells", len(start.cells)), ("Patched netlist cells", len(session.patched.cells)),
               ("Clock gates matched", len(session.correspondence.gate_map)),
               ("Patterns taken from fresh sets and counterexamples", stimulus.adopted_count()),
               ("Run time", f"{time.time() - started:.1f} s")]
    write_outputs([(options.out, patch_lines(patch, options)),
                   (options.report, report_lines(session, patch, changes, figures))])
    phase(f"wrote {options.out} and {options.report}")


def main():
    parser = argparse.ArgumentParser(description="Extract a functional ECO patch against a routed netlist.")
    parser.add_argument("--start", required=True, help="netlist of the start database (write_verilog)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, gzipped or not")
    parser.add_argument("--out", help="patch script to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--check", metavar="PATCH", help="check this patch against --patched instead of extracting")
    parser.add_argument("--hold-zero", nargs="+", default=["scan_en", "test_mode"],
                        help="input ports held at 0 in function")
    parser.add_argument("--test-outputs", nargs="+", default=["scan_out*"], help="output ports not compared")
    parser.add_argument("--flavor", default="L", help="threshold flavor of the remapped logic, ties and inverters")
    parser.add_argument("--max-cells", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8, help="extractions at most, each with fresh patterns")
    parser.add_argument("--adopt", type=int, default=256, help="patterns taken from each fresh set at most")
    parser.add_argument("--clean", type=int, default=2, help="fresh pattern sets that must find no difference")
    parser.add_argument("--no-remap", dest="remap", action="store_false", help="keep the copied logic as it is")
    parser.add_argument("--hold-multiplexers", action="store_true",
                        help="clock a register whose gate is new from an implied start gate with a hold multiplexer, "
                             "in place of a copy of its gate")
    parser.add_argument("--remap-script", default=REMAP_SCRIPT, help="ABC script of the area remapping")
    parser.add_argument("--dont-use", nargs="+", default=["*x1p*_ASAP7*", "*xp*_ASAP7*"],
                        help="cells that the remapping leaves out")
    parser.add_argument("--no-prove", dest="prove", action="store_false", help="skip the proof by ABC")
    parser.add_argument("--prove-seconds", type=int, default=300)
    parser.add_argument("--proof-only", action="store_true",
                        help="with --check, judge the patch by the proof alone, without the random patterns")
    options = parser.parse_args()
    if not options.check and not (options.out and options.report):
        parser.error("--out and --report are needed unless --check is given")

    # Run on a thread with a large stack, since cones can be thousands of cells deep
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def work():
        try:
            run(options)
            status.append(0)
        except EcoError as error:
            log(f"error: {error}")
            status.append(1)

    thread = threading.Thread(target=work)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)


if __name__ == "__main__":
    main()
