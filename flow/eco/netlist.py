# ============================================================================
# netlist.py : gate netlist reader and bit-parallel simulator
# ============================================================================

import glob
import gzip
import os
import random
import re

TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/|//[^\n]*|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'comment':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        yield kind, value


def constant_bits(text):
    width, value = text.split("'")
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0]]
    number = int(value[1:].replace('_', ''), base)
    return ['1\'1' if (number >> bit) & 1 else '1\'0' for bit in reversed(range(int(width)))]


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

class Library:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, platform):
        self.cells = {}
        folder = os.path.join(platform, 'lib', 'NLDM')
        for path in sorted(glob.glob(os.path.join(folder, 'asap7sc7p5t_*_SS_*.lib*'))):
            if 'SRAM' in path or 'DFFHQN' in os.path.basename(path).split('_')[1]:
                continue
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                self.read(handle.read())
        for path in glob.glob(os.path.join(folder, 'fakeram7_*.lib')):
            with open(path) as handle:
                self.read(handle.read())

    def read(self, text):
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = cell.group(1)
            body_start = cell.end()
            depth = 1
            position = body_start
            while depth:
                next_open = text.find('{', position)
                next_close = text.find('}', position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[body_start:position]
            pins = {}
            functions = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                pins[pin.group(1)] = direction.group(1) if direction else 'input'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if function and pins[pin.group(1)] == 'output':
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)', chunk)
                pins[bus.group(1)] = direction.group(1) if direction else 'input'
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
            self.cells[name] = {'pins': pins, 'functions': functions,
                                'sequential': sequential}

    def direction(self, master, pin):
        base = pin.split('[')[0]
        return self.cells[master]['pins'].get(base, 'input')


def python_function(text, pins):
    """A liberty function as a lambda over bit-parallel integers."""
    items = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def factor():
        item = take()
        if item == '!':
            result = '(M ^ %s)' % factor()
        elif item == '(':
            result = disjunction()
            take()
        elif item == '0':
            result = '0'
        elif item == '1':
            result = 'M'
        else:
            result = item
        while peek() == "'":
            take()
            result = '(M ^ %s)' % result
        return result

    def conjunction():
        result = factor()
        while peek() in ('*', '&') or (peek() not in (None, '+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            result = '(%s & %s)' % (result, factor())
        return result

    def exclusive():
        result = conjunction()
        while peek() == '^':
            take()
            result = '(%s ^ %s)' % (result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek() in ('+', '|'):
            take()
            result = '(%s | %s)' % (result, exclusive())
        return result

    expression = disjunction()
    return eval('lambda M, %s: %s' % (', '.join(pins) or '_=0', expression))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    """A flat gate netlist: instances with their pin nets, and ports."""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        with open(path) as handle:
            self.parse(list(tokens(handle.read())))

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def expression(self, items, position):
        kind, value = items[position]
        if value == '{':
            result = []
            position += 1
            while items[position][1] != '}':
                bits, position = self.expression(items, position)
                result += bits
                if items[position][1] == ',':
                    position += 1
            return result, position + 1
        if kind == 'number':
            return constant_bits(value), position + 1
        position += 1
        if position < len(items) and items[position][1] == '[':
            high = int(items[position + 1][1])
            if items[position + 2][1] == ':':
                low = int(items[position + 3][1])
                step = -1 if high >= low else 1
                return (['%s[%d]' % (value, bit) for bit in range(high, low + step, step)],
                        position + 5)
            return ['%s[%d]' % (value, high)], position + 3
        return self.bits(value), position

    def parse(self, items):
        position = 0
        while items[position][1] != ';':
            position += 1
        position += 1
        while position < len(items):
            kind, value = items[position]
            if value == 'endmodule':
                break
            if value in ('input', 'output', 'wire', 'inout'):
                position += 1
                span = None
                if items[position][1] == '[':
                    span = (int(items[position + 1][1]), int(items[position + 3][1]))
                    position += 5
                while True:
                    name = items[position][1]
                    if span:
                        self.widths[name] = span
                    if value == 'input':
                        self.inputs += self.bits(name)
                    elif value == 'output':
                        self.outputs += self.bits(name)
                    position += 1
                    if items[position][1] == ';':
                        break
                    position += 1
                position += 1
                continue
            if value == 'assign':
                left, position = self.expression(items, position + 1)
                right, position = self.expression(items, position + 1)
                for bit, source in zip(left, right):
                    self.instances['assign:%s' % bit] = ('$buf', {'A': source, 'Y': bit})
                position += 1
                continue
            master = value
            name = items[position + 1][1]
            position += 3
            pins = {}
            while items[position][1] != ')':
                if items[position][1] == ',':
                    position += 1
                    continue
                pin = items[position + 1][1]
                position += 3
                if items[position][1] == ')':
                    position += 1
                    continue
                bits, position = self.expression(items, position)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
                position += 1
            self.instances[name] = (master, pins)
            position += 2

    # ------------------------------------------------------------------------
    # Graph
    # ------------------------------------------------------------------------

    def kind(self, master):
        if master == '$buf':
            return 'logic'
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            return 'physical'
        if master.startswith(('SDFH', 'DFFHQN', 'DFFHQ')):
            return 'flop'
        if master.startswith('ICG'):
            return 'gate'
        if master.startswith('fakeram'):
            return 'macro'
        return 'logic'

    def build(self):
        """Drivers, loads and the cut points of the combinational logic."""
        self.driver = {}
        self.loads = {}
        self.cuts = {}
        self.ends = {}
        for port in self.inputs:
            self.cuts[port] = 'port:' + port
        for port in self.outputs:
            self.ends['port:' + port] = port
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master)
            if kind == 'physical':
                continue
            for pin, net in pins.items():
                if master == '$buf':
                    output = pin == 'Y'
                else:
                    output = self.library.direction(master, pin) == 'output'
                if output:
                    self.driver[net] = (name, pin)
                    if kind == 'flop':
                        self.cuts[net] = 'flop:' + name
                    elif kind == 'macro':
                        self.cuts[net] = 'macro:%s/%s' % (name, pin)
                    elif kind == 'gate':
                        self.cuts[net] = 'clock:' + name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
                    if kind == 'flop' and pin == 'D':
                        self.ends['flop:' + name] = net
                    elif kind == 'macro':
                        self.ends['macro:%s/%s' % (name, pin)] = net
                    elif kind == 'gate' and pin in ('ENA', 'SE'):
                        self.ends['gate:%s/%s' % (name, pin)] = net
        self.order = self.topological()

    def topological(self):
        order = []
        state = {}
        for start in self.instances:
            if start in state or self.kind(self.instances[start][0]) != 'logic':
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.instances[name]
                for pin, net in pins.items():
                    if net in self.cuts or (name, pin) == self.driver.get(net):
                        continue
                    source = self.driver.get(net)
                    if source and not state.get(source[0]) and \
                            self.kind(self.instances[source[0]][0]) == 'logic':
                        stack.append((source[0], False))
        return order

    def inputs_of(self, name):
        master, pins = self.instances[name]
        if master == '$buf':
            return [pins['A']]
        return [net for pin, net in pins.items()
                if self.library.direction(master, pin) != 'output']

    def outputs_of(self, name):
        master, pins = self.instances[name]
        if master == '$buf':
            return [pins['Y']]
        return [net for pin, net in pins.items()
                if self.library.direction(master, pin) == 'output']

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    def compile(self):
        self.programs = {}
        functions = {}
        for name in self.order:
            master, pins = self.instances[name]
            if master == '$buf':
                self.programs[name] = [(lambda M, A: A, ['A'], pins['Y'])]
                continue
            cell = self.library.cells[master]
            program = []
            for output, text in cell['functions'].items():
                if output not in pins:
                    continue
                names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)))
                key = (master, output)
                if key not in functions:
                    functions[key] = python_function(text, names)
                program.append((functions[key], names, pins[output]))
            self.programs[name] = program

    def simulate(self, stimulus, width, held=None, forced=None):
        """Values of every net for the named cut points' values, with some
        nets forced to given values."""
        mask = (1 << width) - 1
        values = {"1'0": 0, "1'1": mask}
        for net, key in self.cuts.items():
            if key.startswith('flop:'):
                master = self.instances[key[5:]][0]
                state = stimulus(key)
                values[net] = state if master.startswith('DFFHQx') else mask ^ state
            else:
                values[net] = stimulus(key)
        if held:
            for net, value in held.items():
                values[net] = mask if value else 0
        forced = forced or {}
        values.update(forced)
        self.evaluate(values, self.order, mask, fixed=set(forced))
        return values

    def evaluate(self, values, order, mask, fixed=(), lookup=None):
        lookup = lookup or (lambda net: values.get(net, 0))
        for name in order:
            pins = self.instances[name][1]
            for function, names, output in self.programs[name]:
                if output in fixed:
                    continue
                values[output] = function(mask, *[lookup(pins[pin]) for pin in names])


class Stimulus:
    """Random values by cut point name, equal in every netlist."""

    def __init__(self, width, seed, held):
        self.width = width
        self.seed = seed
        self.held = held
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            if key in self.held:
                self.cache[key] = ((1 << self.width) - 1) if self.held[key] else 0
            else:
                self.cache[key] = random.Random('%s-%s' % (self.seed, key)).getrandbits(self.width)
        return self.cache[key]
