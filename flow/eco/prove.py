#!/usr/bin/env python3
# ============================================================================
# prove.py : register-by-register equivalence of two netlists in Yosys
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import Patch  # noqa: E402


def port_name(key):
    return 'p_' + re.sub(r'[^A-Za-z0-9_]', '_', key)


def cut_keys(netlist, rename):
    keys = set()
    for net, key in netlist.cuts.items():
        if key.startswith('flop:'):
            key = 'flop:' + rename.get(key[5:], key[5:])
        keys.add(key)
    return keys


def write_everted(netlist, path, keys, inputs, rename, hold, library_cells):
    """The netlist's logic between registers, with every register, macro
    and port as a port of its own."""
    prefix = os.path.splitext(os.path.basename(path))[0]
    cut_ports = {}
    for net, key in netlist.cuts.items():
        if key.startswith('flop:'):
            key = 'flop:' + rename.get(key[5:], key[5:])
        cut_ports[net] = key
    lines = []
    outputs = sorted(keys)
    names = {}
    lines.append('module %s(%s);' % (
        os.path.splitext(os.path.basename(path))[0],
        ', '.join(port_name(k) for k in inputs) + ', ' +
        ', '.join(port_name('end:' + k) for k in outputs)))
    for key in inputs:
        lines.append('  input %s;' % port_name(key))
    for key in outputs:
        lines.append('  output %s;' % port_name('end:' + key))
    nets = set()
    for name in netlist.order:
        master, pins = netlist.instances[name]
        nets |= set(pins.values())
    for net in sorted(nets | set(cut_ports) | {netlist.ends[k] for k in outputs}):
        if net.startswith("1'"):
            continue
        names[net] = '%s_n%d' % (prefix, len(names))
        lines.append('  wire %s;' % names[net])

    def ref(net):
        if net.startswith("1'"):
            return "1'b" + net[-1]
        return names[net]

    for net, key in cut_ports.items():
        if key.startswith('flop:'):
            master = netlist.instances[netlist.cuts[net][5:]][0]
            inverted = not master.startswith('DFFHQx')
            lines.append('  assign %s = %s%s;' % (ref(net), '~' if inverted else '', port_name(key)))
        elif key.startswith('port:') and key[5:] in hold:
            lines.append("  assign %s = 1'b%d;" % (ref(net), hold[key[5:]]))
        else:
            lines.append('  assign %s = %s;' % (ref(net), port_name(key)))
    for name in netlist.order:
        master, pins = netlist.instances[name]
        if master == '$buf':
            lines.append('  assign %s = %s;' % (ref(pins['Y']), ref(pins['A'])))
            continue
        library_cells.add(master)
        connections = ', '.join('.%s(%s)' % (pin, ref(net)) for pin, net in sorted(pins.items()))
        lines.append('  %s %s_u%d (%s);' % (master, prefix, len(lines), connections))
    for key in outputs:
        lines.append('  assign %s = %s;' % (port_name('end:' + key), ref(netlist.ends[key])))
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Equivalence of two netlists, cut at registers.')
    parser.add_argument('--gold', required=True)
    parser.add_argument('--gate', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--platform', default=os.path.join(
        os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7'))
    parser.add_argument('--hold', nargs='*', default=['scan_en'])
    parser.add_argument('--ignore', nargs='*', default=['scan_out'])
    parser.add_argument('--list', help='file for the points that differ')
    options = parser.parse_args()

    patch_options = argparse.Namespace(
        base=options.gold, eco=options.gate, places=os.devnull, platform=options.platform,
        top='gold', hold=options.hold, ignore=options.ignore, spare_prefix='spare_')
    patch = Patch(patch_options)
    patch.simulate()
    keys = patch.compared()
    hold = {port: 0 for port in options.hold}
    cells = set()
    os.makedirs(options.work, exist_ok=True)
    gold = os.path.join(options.work, 'gold.v')
    gate = os.path.join(options.work, 'gate.v')
    inputs = sorted(cut_keys(patch.base, {}) | cut_keys(patch.eco, patch.partners))
    write_everted(patch.base, gold, keys, inputs, {}, hold, cells)
    write_everted(patch.eco, gate, keys, inputs, patch.partners, hold, cells)
    library = os.path.join(options.work, 'cells.lib')
    patch.write_library(library, cells)

    script = os.path.join(options.work, 'prove.ys')
    with open(script, 'w') as handle:
        handle.write('read_liberty -ignore_miss_func %s\n' % library)
        handle.write('read_verilog %s %s\n' % (gold, gate))
        handle.write('flatten\nopt_clean\n')
        handle.write('equiv_make gold gate equiv\nhierarchy -top equiv\n')
        handle.write('equiv_simple\nequiv_status\n')
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(options.work, 'prove.log'),
                             '-s', script], capture_output=True, text=True)
    log = open(os.path.join(options.work, 'prove.log')).read()
    found = re.search(r'Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are '
                      r'proven and (\d+) are unproven', log)
    if result.returncode or not found:
        print(log[-3000:])
        raise SystemExit('prove: yosys failed')
    names = {port_name('end:' + key): key for key in keys}
    unproven = sorted({names[name[1:-5]] for name in re.findall(r'Unproven \$equiv \S+ (\S+)', log)
                       if name[1:-5] in names})
    total, proven, open_points = map(int, found.groups())
    print('prove: %d points, %d proven, %d differ' % (total, proven, open_points))
    if options.list:
        with open(options.list, 'w') as handle:
            for key in unproven:
                handle.write('%s\n' % key)
    if open_points and not options.list:
        raise SystemExit('prove: the netlists differ')


if __name__ == '__main__':
    main()
