#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains and judge their shift simulation
# ============================================================================

import argparse
import json
import re
import sys

STATEMENT = re.compile(r'(\\\S+|[^\\]+)')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$')


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return re.sub(r'\bendmodule\b', 'endmodule;', text)


def statements(text):
    """Split on semicolons that are not inside an escaped name."""
    current = []
    for token in STATEMENT.findall(text):
        if token.startswith('\\'):
            current.append(token + ' ')
            continue
        parts = token.split(';')
        current.append(parts[0])
        for part in parts[1:]:
            yield ''.join(current).strip()
            current = [part]
    rest = ''.join(current).strip()
    if rest:
        yield rest


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return re.sub(r'\s+', '', text)


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith('{'):
        inner = expression[1:expression.rindex('}')]
        return [net_name(part) for part in inner.split(',')]
    return [net_name(expression)] if expression else []


# ----------------------------------------------------------------------------
# Cell directions
# ----------------------------------------------------------------------------
def cell_outputs(paths):
    outputs = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for statement in statements(text):
            words = statement.split()
            if not words:
                continue
            if words[0] == 'module':
                module = words[1].split('(')[0]
                outputs.setdefault(module, set())
                header = statement[statement.find('(') + 1:]
                for match in re.finditer(r'output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)', header):
                    outputs[module].add(match.group(1))
            elif module and words[0] == 'output':
                body = DECLARATION.match(statement).group(5)
                body = re.sub(r'^(reg|wire)\s+', '', body)
                for name in body.split(','):
                    outputs[module].add(name.strip())
            if words[0] == 'endmodule':
                module = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    netlist = {'module': None, 'ports': {}, 'instances': [], 'alias': {}}
    for statement in statements(text):
        if not statement or statement == 'endmodule':
            continue
        words = statement.split(None, 2)
        if words[0] == 'module':
            netlist['module'] = words[1].split('(')[0]
        elif words[0] in ('input', 'output', 'inout'):
            match = DECLARATION.match(statement)
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            for name in match.group(5).split(','):
                netlist['ports'][net_name(name)] = (match.group(1), width)
        elif words[0] == 'assign':
            left, right = statement[len('assign'):].split('=', 1)
            netlist['alias'][net_name(left)] = net_name(right)
        elif words[0] != 'wire' and len(words) == 3 and words[2].lstrip().startswith('('):
            pins = {pin: bits(expression) for pin, expression in CONNECTION.findall(words[2])}
            netlist['instances'].append((words[0], net_name(words[1]), pins))
    return netlist


def trace(netlist, outputs, chains):
    drivers = {}
    for cell, name, pins in netlist['instances']:
        for pin in outputs.get(cell, ()):
            for net in pins.get(pin, []):
                drivers[net] = (cell, name, pin, pins)

    result = []
    for chain in range(chains):
        source = f'scan_in[{chain}]'
        net = f'scan_out[{chain}]'
        length = 0
        parity = 0
        inverters = 0
        flops = []
        visited = set()
        error = None
        while net != source:
            if net in visited:
                error = f'loop at net {net}'
                break
            visited.add(net)
            if net in netlist['alias']:
                net = netlist['alias'][net]
                continue
            if net not in drivers:
                error = f'net {net} has no cell driver'
                break
            cell, name, pin, pins = drivers[net]
            if cell.startswith(('BUF', 'HB')) and pin == 'Y':
                following = pins.get('A', [])
            elif cell.startswith('INV') and pin == 'Y':
                following = pins.get('A', [])
                parity ^= 1
                inverters += 1
            elif cell.startswith('SDFH') and pin == 'QN':
                following = pins.get('SI', [])
                parity ^= 1
                length += 1
                flops.append(name)
            else:
                error = f'net {net} is driven by {cell} {name} pin {pin}'
                break
            if len(following) != 1 or re.match(r"^\d+'", following[0]):
                error = f'{cell} {name} has no net on its chain input'
                break
            net = following[0]
        result.append({'chain': chain, 'length': length, 'parity': parity,
                       'inverters': inverters, 'error': error, 'flops': flops[::-1]})
    return result


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(netlist, chains, cycles, dump):
    ports = netlist['ports']
    width = ports['scan_in'][1]
    lines = [
        'module scan_tb;',
        '',
        '  logic clk = 1\'b0;',
        f'  logic [{width - 1}:0] scan_in;',
        f'  wire  [{width - 1}:0] scan_out;',
        '  integer cycle;',
        '  integer file;',
        '',
        f'  {netlist["module"]} dut (',
        '    .clk      (clk),',
    ]
    if 'rst_n' in ports:
        lines.append('    .rst_n    (1\'b1),')
    lines += [
        '    .scan_en  (1\'b1),',
        '    .scan_in  (scan_in),',
        '    .scan_out (scan_out)',
        '  );',
        '',
        '  initial begin',
        f'    file = $fopen("{dump}", "w");',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        f'      scan_in = {width}\'($urandom);',
        '      #4;',
        f'      $fwrite(file, "%b %b\\n", scan_in[{chains - 1}:0], scan_out[{chains - 1}:0]);',
        '      #1 clk = 1\'b1;',
        '      #5 clk = 1\'b0;',
        '    end',
        '    $fclose(file);',
        '    $finish;',
        '  end',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def stub(path):
    """Port list of a partition netlist, as an empty module."""
    netlist = read_netlist(path)
    names = list(netlist['ports'])
    lines = [f'module {netlist["module"]} ({", ".join(names)});']
    for name in names:
        direction, width = netlist['ports'][name]
        range_text = f'[{width - 1}:0] ' if width > 1 else ''
        lines.append(f'  {direction} {range_text}{name};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def judge(chains, dump):
    streams_in = []
    streams_out = []
    with open(dump) as handle:
        for line in handle:
            left, right = line.split()
            streams_in.append(left[::-1])
            streams_out.append(right[::-1])
    cycles = len(streams_in)
    failures = 0
    print(f'{"chain":>5} {"flops":>6} {"invert":>6} {"seen":>6}  result')
    for chain in chains:
        index = chain['chain']
        length = chain['length']
        parity = chain['parity']
        seen = observed(streams_in, streams_out, index, cycles)
        if chain['error']:
            verdict = f'FAIL  broken in the netlist: {chain["error"]}'
        elif length == 0 or 2 * length + 64 > cycles:
            verdict = 'FAIL  too few cycles for this length'
        else:
            wrong = 0
            for cycle in range(length, cycles):
                expected = int(streams_in[cycle - length][index]) ^ parity
                if streams_out[cycle][index] != str(expected):
                    wrong += 1
            if wrong:
                verdict = f'FAIL  {wrong} of {cycles - length} bits differ'
            else:
                verdict = 'PASS'
        if not verdict.startswith('PASS'):
            failures += 1
        print(f'{index:>5} {length:>6} {parity:>6} {seen:>6}  {verdict}')
    return failures


def observed(streams_in, streams_out, index, cycles):
    """Delay and sense at which the output copies the input, if any."""
    for delay in range(1, cycles - 64):
        for sense in (0, 1):
            if all(streams_out[cycle][index] in '01'
                   and int(streams_out[cycle][index]) == int(streams_in[cycle - delay][index]) ^ sense
                   for cycle in range(delay, cycles)):
                return f'{delay}{"~" if sense else ""}'
    return 'none'


def main():
    parser = argparse.ArgumentParser(description='Scan chains of a placed netlist.')
    parser.add_argument('command', choices=['prepare', 'judge', 'stub'])
    parser.add_argument('--netlist')
    parser.add_argument('--cells', nargs='*', default=[])
    parser.add_argument('--chains', type=int)
    parser.add_argument('--out')
    parser.add_argument('--dump')
    parser.add_argument('--trace')
    arguments = parser.parse_args()

    if arguments.command == 'stub':
        with open(arguments.out, 'w') as handle:
            handle.write(stub(arguments.netlist))
        return 0

    if arguments.command == 'prepare':
        netlist = read_netlist(arguments.netlist)
        for port in ('clk', 'scan_en', 'scan_in', 'scan_out'):
            if port not in netlist['ports']:
                print(f'scan: {netlist["module"]} has no port {port}')
                return 1
        chains = trace(netlist, cell_outputs(arguments.cells), arguments.chains)
        longest = max(chain['length'] for chain in chains)
        cycles = 2 * longest + 200
        with open(arguments.trace, 'w') as handle:
            json.dump(chains, handle, indent=1)
        with open(arguments.out, 'w') as handle:
            handle.write(testbench(netlist, arguments.chains, cycles, arguments.dump))
        for chain in chains:
            state = chain['error'] or 'complete'
            print(f'chain {chain["chain"]}: {chain["length"]} flops, '
                  f'{chain["inverters"]} inverters, parity {chain["parity"]}, {state}')
        return 0

    with open(arguments.trace) as handle:
        chains = json.load(handle)
    failures = judge(chains, arguments.dump)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
