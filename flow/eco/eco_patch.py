#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of a routed netlist, as odb edits
# ============================================================================

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Library, Netlist, Stimulus  # noqa: E402

WIDTH = 32768
MIN_GROUP = 3
PAIRS_BELOW = 60
MAX_BROKEN = 8
SEED = 20261226


class Patch:

    def __init__(self, options):
        self.options = options
        self.library = Library(options.platform)
        self.base = Netlist(options.base, self.library)
        self.eco = Netlist(options.eco, self.library)
        for netlist in (self.base, self.eco):
            netlist.build()
            netlist.compile()
        self.places = {}
        with open(options.places) as handle:
            for line in handle:
                name, master, x, y, status = line.split()
                self.places[name.replace('\\', '')] = (int(x), int(y))
        self.mask = (1 << WIDTH) - 1
        self.log = []

    def say(self, text):
        print(text)
        self.log.append(text)

    # ------------------------------------------------------------------------
    # Differing points
    # ------------------------------------------------------------------------

    def simulate(self):
        held = {'port:%s' % port: 0 for port in self.options.hold}
        self.stimulus = Stimulus(WIDTH, SEED, held)
        self.base_values = self.base.simulate(self.stimulus, WIDTH)
        self.eco_values = self.eco.simulate(self.stimulus, WIDTH)
        self.merge_registers()

    def merge_registers(self):
        """Registers that synthesis merged differently get one stimulus."""
        def flops(netlist):
            return {key for key in netlist.cuts.values() if key.startswith('flop:')}
        only_base = flops(self.base) - flops(self.eco)
        only_eco = flops(self.eco) - flops(self.base)
        only_base = {key for key in only_base if not self.spare(key[5:])}
        self.partners = {}
        by_value = {}
        for key in only_eco:
            by_value.setdefault(self.eco_values[self.eco.ends[key]], []).append(key)
        for key in sorted(only_base):
            value = self.base_values[self.base.ends[key]]
            if by_value.get(value):
                partner = by_value[value].pop()
                self.stimulus.cache[partner] = self.stimulus(key)
                self.partners[partner[5:]] = key[5:]
                self.say('register %s matches %s' % (key[5:], partner[5:]))
            else:
                self.say('register %s has no partner' % key[5:])
        self.base_values = self.base.simulate(self.stimulus, WIDTH)
        self.eco_values = self.eco.simulate(self.stimulus, WIDTH)

    def spare(self, name):
        return name.startswith(self.options.spare_prefix)

    def compared(self):
        keys = set(self.base.ends) & set(self.eco.ends)
        return sorted(key for key in keys
                      if not any(key.startswith('port:' + port) for port in self.options.ignore))

    def differing(self, values=None):
        values = values or self.base_values
        return [key for key in self.compared()
                if values.get(self.base.ends[key], 0) != self.eco_values.get(self.eco.ends[key], 0)]

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    def logic(self, netlist, name):
        return netlist.kind(netlist.instances[name][0]) == 'logic'

    def fanin_nets(self, netlist, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.cuts:
                continue
            source = netlist.driver.get(net)
            if source and self.logic(netlist, source[0]):
                stack += netlist.inputs_of(source[0])
        return seen

    def fanout(self, net):
        """Logic instances and end points behind a base net."""
        base = self.base
        instances = set()
        ends = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if 'port:' + current in base.ends:
                ends.add('port:' + current)
            for name, pin in base.loads.get(current, []):
                if self.logic(base, name):
                    if name not in instances:
                        instances.add(name)
                        stack += base.outputs_of(name)
                else:
                    ends |= self.end_keys(name, pin)
        return instances, ends, seen

    def end_keys(self, name, pin):
        master = self.base.instances[name][0]
        kind = self.base.kind(master)
        if kind == 'flop' and pin == 'D':
            return {'flop:' + name}
        if kind == 'macro':
            return {'macro:%s/%s' % (name, pin)}
        if kind == 'gate' and pin in ('ENA', 'SE'):
            return {'gate:%s/%s' % (name, pin)}
        return set()

    def resimulate(self, instances, overrides):
        """Values of a base cone with some nets forced."""
        local = dict(overrides)
        order = sorted(instances, key=self.base_rank.__getitem__)
        values = self.base_values

        def lookup(net):
            if net in local:
                return local[net]
            return values.get(net, 0)

        self.base.evaluate(local, order, self.mask, fixed=set(overrides), lookup=lookup)
        return lambda net: lookup(net)

    # ------------------------------------------------------------------------
    # Rectification points
    # ------------------------------------------------------------------------

    def find_targets(self, differing):
        """Groups of base nets that, driven together by one new function,
        give the ECO netlist's values at every compared point."""
        self.base_rank = {name: index for index, name in enumerate(self.base.order)}
        eco_values = set()
        for value in self.eco_values.values():
            eco_values.add(value)
            eco_values.add(self.mask ^ value)
        wanted = {key: self.eco_values.get(self.eco.ends[key], 0) for key in self.compared()}
        cone = self.fanin_nets(self.base, [self.base.ends[key] for key in differing])
        candidates = {net for net in cone
                      if net not in self.base.cuts and net in self.base.driver
                      and self.logic(self.base, self.base.driver[net][0])
                      and self.base_values.get(net, 0) not in eco_values}
        self.say('%d unmatched base nets in the cones of the differing points' % len(candidates))

        # Synthesis folds a signal into its loads and copies it, so the
        # pieces that one gate combines, and the nets that carry one
        # function or its complement, are also tried as a group that
        # carries one value.
        classes = {}
        for net in sorted(candidates):
            value = self.base_values[net]
            canonical = min(value, self.mask ^ value)
            classes.setdefault(canonical, []).append((net, value != canonical))

        def mates(net, inverted):
            value = self.base_values[net]
            canonical = min(value, self.mask ^ value)
            own = value != canonical
            return {(other, flipped != own if not inverted else flipped == own)
                    for other, flipped in classes[canonical]}

        groups = {frozenset([(net, False)]) for net in candidates}
        for members in classes.values():
            if len(members) >= 2:
                groups.add(frozenset(mates(*members[0])))
        for name in self.base.order:
            pieces = [net for net in self.base.inputs_of(name) if net in candidates]
            if len(pieces) >= 2:
                groups.add(frozenset((net, False) for net in pieces))
                expanded = set()
                for net in pieces:
                    expanded |= mates(net, False)
                groups.add(frozenset(expanded))

        # Once few nets are left, every pair of them is tried too
        if len(candidates) <= PAIRS_BELOW:
            ordered = sorted(candidates)
            for first in range(len(ordered)):
                for second in range(first + 1, len(ordered)):
                    for inverted in (False, True):
                        groups.add(frozenset([(ordered[first], False),
                                              (ordered[second], inverted)]))

        fanouts = {}
        valid = []
        for group in sorted(groups, key=sorted):
            if len({net for net, _ in group}) != len(group):
                continue
            instances = set()
            ends = set()
            nets = set()
            for net, _ in group:
                if net not in fanouts:
                    fanouts[net] = self.fanout(net)
                instances |= fanouts[net][0]
                ends |= fanouts[net][1]
                nets |= fanouts[net][2]
            covers = ends & set(differing)
            if not covers:
                continue
            ones = 0
            zeros = 0
            outcomes = [self.resimulate(instances, {net: (self.mask ^ forced) if inverted else forced
                                                    for net, inverted in group})
                        for forced in (0, self.mask)]
            # A point that no value of the group mends keeps the ECO
            # netlist's own cone, and is left out of the group's function.
            broken = set()
            for key in ends:
                if key not in wanted:
                    continue
                end_net = self.base.ends[key]
                low = outcomes[0](end_net) ^ wanted[key]
                high = outcomes[1](end_net) ^ wanted[key]
                if low & high:
                    broken.add(key)
                    continue
                ones |= low & ~high
                zeros |= high & ~low
            if ones & zeros or len(broken) > MAX_BROKEN:
                continue
            members = sorted(group, key=lambda item: (item[1], self.rank_of(item[0])))
            valid.append((members, ones, ones | zeros, covers - broken, nets, broken))
        self.say('%d groups rectify alone' % len(valid))

        targets = []
        left = set(differing)
        while left:
            best = max(valid, key=lambda item: (len(item[3] & left), -len(item[0]),
                                                -min(self.rank_of(n) for n, _ in item[0])),
                       default=None)
            if best is None or not best[3] & left:
                break
            targets.append(best)
            left -= best[3]
        return targets

    def rank_of(self, net):
        return self.base_rank[self.base.driver[net][0]]

    # ------------------------------------------------------------------------
    # New logic
    # ------------------------------------------------------------------------

    def find_source(self, need, care):
        best = None
        for net, value in self.eco_values.items():
            if net in self.eco.cuts or net not in self.eco.driver:
                continue
            for inverted in (False, True):
                candidate = (self.mask ^ value) if inverted else value
                if (candidate ^ need) & care == 0:
                    cost = self.cost(net, set()) + (1 if inverted else 0)
                    if best is None or cost < best[2]:
                        best = (net, inverted, cost)
        return best

    def cost(self, net, seen):
        """New cells that a copy of an ECO net would take."""
        if net in seen or net in self.copies:
            return 0
        seen.add(net)
        if self.eco_values.get(net, 0) in self.usable:
            return 0
        if net in self.eco.cuts or net not in self.eco.driver:
            return 10 ** 6
        name = self.eco.driver[net][0]
        return 1 + sum(self.cost(source, seen) for source in self.eco.inputs_of(name))

    def plan(self):
        """Groups in turn, each judged on the netlist that the groups before
        it left, then the ECO cones for what is left."""
        self.differing_points = self.differing()
        self.say('differing points: %d' % len(self.differing_points))
        self.created = []
        self.created_values = {}
        self.copies = {}
        self.edits = []
        self.tainted = set()
        self.forced = {}
        refused = set()
        while True:
            differing = self.differing()
            targets = [target for target in self.find_targets(differing)
                       if frozenset(target[0]) not in refused]
            if not targets:
                break
            group, need, care, covers, nets, broken = targets[0]
            self.tainted |= nets
            self.usable_nets()
            self.set_divisors(group)
            before = len(self.created)
            new = self.existing(need, care)
            if new is None and len(covers) < MIN_GROUP:
                found = self.resubstitute(need, care)
                if found:
                    master, inputs = found
                    function = dict(self.GATES)[master]
                    values = {net: value for value, net in self.divisors}
                    new = self.add_cell(master, inputs, 'Y', function(
                        values[inputs['A']], values[inputs['B']], self.mask))
            if new is None and len(covers) < MIN_GROUP:
                refused.add(frozenset(group))
                self.tainted -= nets
                continue
            if new is None and self.rule:
                new = self.rule.build(group, need, care)
            if new is None:
                found = self.find_source(need, care)
                if found is None:
                    refused.add(frozenset(group))
                    self.tainted -= nets
                    continue
                source, inverted, cost = found
                new = self.copy(source)
                if inverted:
                    new = self.add_cell('INVx1_ASAP7_75t_R', {'A': new}, 'Y',
                                        self.mask ^ self.eco_values[source])
            value = self.created_values.get(new, self.base_values.get(new))
            self.say('group %s: %d points, %d cells'
                     % (' '.join(('~' if i else '') + n for n, i in group), len(covers),
                        len(self.created) - before))
            self.edits.append((group, new))
            for net, inverted in group:
                self.forced[net] = (self.mask ^ value) if inverted else value
            self.base_values = self.base.simulate(self.stimulus, WIDTH, forced=self.forced)
        self.say('%d cells give the new function at the groups' % len(self.created))

        # The rest take the ECO netlist's own input cone
        self.pins = []
        self.usable_nets()
        for key in self.differing():
            kind, point = key.split(':', 1)
            if kind == 'flop':
                instance, pin = point, 'D'
            elif kind == 'macro':
                instance, pin = point.split('/', 1)
            else:
                raise SystemExit('no patch for the output %s' % key)
            self.set_divisors([(self.base.ends[key], False)])
            for net, value in self.created_values.items():
                self.divisors.append((value, net))
            before = len(self.created)
            new = self.copy(self.eco.ends[key])
            self.say('input %s/%s from the ECO cone, %d cells'
                     % (instance, pin, len(self.created) - before))
            self.pins.append((instance, pin, new))

    def existing(self, need, care):
        """A net of the patch, or its complement, that gives a needed value."""
        for net, value in self.created_values.items():
            if (value ^ need) & care == 0:
                return net
        for net, value in self.created_values.items():
            if (self.mask ^ value ^ need) & care == 0:
                return self.add_cell('INVx1_ASAP7_75t_R', {'A': net}, 'Y', self.mask ^ value)
        return None

    def usable_nets(self):
        """Base nets that keep their function after the patch, by value."""
        tainted = self.tainted
        self.usable = {}
        self.divisors = []
        for net, value in self.created_values.items():
            self.usable.setdefault(value, net)
        for net, value in self.base_values.items():
            if net in tainted or net.startswith("1'"):
                continue
            source = self.base.driver.get(net)
            if net not in self.base.cuts and not (source and self.logic(self.base, source[0])):
                continue
            if source and (self.spare(source[0]) or
                           self.base.instances[source[0]][0].startswith('TIE')):
                continue
            self.usable.setdefault(value, net)

    def copy(self, net):
        if net in self.copies:
            return self.copies[net]
        value = self.eco_values.get(net, 0)
        if value in self.usable:
            result = self.usable[value]
        elif net in self.eco.cuts or net not in self.eco.driver:
            raise SystemExit('ECO cut point %s has no base equal' % net)
        else:
            found = None
            if self.cost(net, set()) > 1:
                found = self.resubstitute(value) or self.resubstitute_select(value)
            if found:
                master, inputs = found
                result = self.add_cell(master, inputs, 'Y', value)
            else:
                name, output = self.eco.driver[net]
                master, pins = self.eco.instances[name]
                inputs = {pin: self.copy(source) for pin, source in pins.items()
                          if self.library.direction(master, pin) != 'output'}
                result = self.add_cell(master, inputs, output, value)
        self.copies[net] = result
        return result

    # Two-input gates that may stand for a whole ECO cone
    GATES = [
        ('NAND2x1_ASAP7_75t_R', lambda a, b, m: m ^ (a & b)),
        ('NOR2x1_ASAP7_75t_R', lambda a, b, m: m ^ (a | b)),
        ('XOR2x1_ASAP7_75t_R', lambda a, b, m: a ^ b),
        ('XNOR2x1_ASAP7_75t_R', lambda a, b, m: m ^ a ^ b),
        ('AND2x2_ASAP7_75t_R', lambda a, b, m: a & b),
        ('OR2x2_ASAP7_75t_R', lambda a, b, m: a | b),
    ]

    def resubstitute(self, value, care=None):
        """One gate over nets of the old cone that gives an ECO net's value."""
        divisors = self.divisors
        care = self.mask if care is None else care
        for master, function in self.GATES:
            for first in range(len(divisors)):
                a, a_net = divisors[first]
                for second in range(first + 1, len(divisors)):
                    b, b_net = divisors[second]
                    if (function(a, b, self.mask) ^ value) & care == 0:
                        return master, {'A': a_net, 'B': b_net}
        return None

    def resubstitute_select(self, value):
        """A two-way select, AO22 or AOI22, between two divisors by a third
        one whose complement is a net too."""
        mask = self.mask
        nets = {v: net for v, net in self.divisors}
        for select, select_net in list(self.divisors):
            for target, master in ((value, 'AO22x1_ASAP7_75t_R'), (mask ^ value, 'AOI22x1_ASAP7_75t_R')):
                high = next((net for v, net in self.divisors if (v ^ target) & select == 0), None)
                low = next((net for v, net in self.divisors if (v ^ target) & ~select & mask == 0),
                           None)
                if high and low:
                    other = nets.get(mask ^ select)
                    if other is None:
                        other = self.add_cell('INVx1_ASAP7_75t_R', {'A': select_net}, 'Y',
                                              mask ^ select)
                    return master, {'A1': select_net, 'A2': high, 'B1': other, 'B2': low}
        return None

    def set_divisors(self, group):
        """Nets of the old cone that the new logic may read."""
        seen = self.fanin_nets(self.base, [net for net, _ in group])
        self.divisors = []
        values = set()
        for net in sorted(seen):
            value = self.base_values.get(net, 0)
            if self.usable.get(value) == net and value not in values:
                values.add(value)
                self.divisors.append((value, net))

    def add_cell(self, master, inputs, output, value=None):
        index = len(self.created)
        net = 'eco_net_%d' % index
        self.created.append({'name': 'eco_%d' % index, 'master': master,
                             'inputs': inputs, 'output': output, 'net': net})
        if value is not None:
            self.usable.setdefault(value, net)
            self.divisors.append((value, net))
            self.created_values[net] = value
        return net

    # ------------------------------------------------------------------------
    # Liberty of the cells in use
    # ------------------------------------------------------------------------

    def write_library(self, path, masters):
        """A Liberty file with the named cells of the slow corner alone."""
        folder = os.path.join(self.options.platform, 'lib', 'NLDM')
        blocks = []
        header = None
        for path_in in sorted(glob.glob(os.path.join(folder, 'asap7sc7p5t_*_SS_*.lib*'))):
            if 'SRAM' in path_in or 'DFFHQN' in os.path.basename(path_in).split('_')[1]:
                continue
            opener = gzip.open if path_in.endswith('.gz') else open
            with opener(path_in, 'rt') as handle:
                text = handle.read()
            starts = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text))
            if header is None and starts:
                header = text[:starts[0].start()]
            for index, match in enumerate(starts):
                if match.group(1) in masters:
                    end = starts[index + 1].start() if index + 1 < len(starts) else text.rindex('}')
                    blocks.append(text[match.start():end])
        with open(path, 'w') as handle:
            handle.write(header + ''.join(blocks) + '\n}\n')

    # ------------------------------------------------------------------------
    # Edits of the netlist
    # ------------------------------------------------------------------------

    def apply(self):
        """The patched netlist in memory, its dead cells swept."""
        base = self.base
        self.removed = []
        self.moves = []
        creators = {cell['net']: cell for cell in self.created}
        renamed = {}
        for group, new in self.edits:
            for net, _ in group:
                name, pin = base.driver[net]
                base.instances[name][1][pin] = 'eco_dead_%s' % name
            target = group[0][0]
            new = renamed.get(new, new)
            if new in creators and new.startswith('eco_net_'):
                creators[new]['net'] = target
                renamed[new] = target
                for cell in self.created:
                    for input_pin, input_net in cell['inputs'].items():
                        if input_net == new:
                            cell['inputs'][input_pin] = target
            else:
                self.moves.append((target, new))
                for load, load_pin in base.loads.get(target, []):
                    base.instances[load][1][load_pin] = new
                target = new
            inverse = None
            for net, inverted in group[1:]:
                if inverted and inverse is None:
                    inverse = self.add_cell('INVx1_ASAP7_75t_R', {'A': target}, 'Y')
                    creators[inverse] = self.created[-1]
                source = inverse if inverted else target
                self.moves.append((net, source))
                for load, load_pin in base.loads.get(net, []):
                    base.instances[load][1][load_pin] = source
        for instance, pin, new in self.pins:
            base.instances[instance][1][pin] = renamed.get(new, new)
        for cell in self.created:
            pins = dict(cell['inputs'])
            pins[cell['output']] = cell['net']
            base.instances[cell['name']] = (cell['master'], pins)
        base.build()
        while True:
            dead = []
            for name, (master, pins) in base.instances.items():
                if not self.logic(base, name) or self.spare(name) or name.startswith('assign:'):
                    continue
                outputs = base.outputs_of(name)
                if outputs and all(not base.loads.get(net) and net not in base.outputs
                                   for net in outputs):
                    dead.append(name)
            if not dead:
                break
            for name in dead:
                if name.startswith('eco_'):
                    self.created = [cell for cell in self.created if cell['name'] != name]
                else:
                    self.removed.append((name, base.instances[name][0]))
                del base.instances[name]
            base.build()
        base.compile()

    def check(self):
        values = self.base.simulate(self.stimulus, WIDTH)
        left = self.differing(values)
        self.say('after the patch: %d of %d compared points differ' % (len(left), len(self.compared())))
        return left

    # ------------------------------------------------------------------------
    # Spares and places
    # ------------------------------------------------------------------------

    def function(self, master):
        cell = self.library.cells[master]
        return tuple(sorted(cell['functions'].items())), tuple(sorted(cell['pins']))

    def place(self):
        spares = {}
        for name, (master, pins) in self.base.instances.items():
            if self.spare(name) and self.base.kind(master) == 'logic' \
                    and not master.startswith('TIE'):
                spares.setdefault(self.function(master), []).append(name)
        positions = {}
        self.spare_used = {}
        for cell in self.created:
            points = []
            for net in list(cell['inputs'].values()) + [cell['net']]:
                source = self.base.driver.get(net)
                if source and source[0] in self.places:
                    points.append(self.places[source[0]])
                elif source and source[0] in positions:
                    points.append(positions[source[0]])
                for load, _ in self.base.loads.get(net, []):
                    if load in self.places and load != cell['name']:
                        points.append(self.places[load])
            x = int(sum(p[0] for p in points) / len(points))
            y = int(sum(p[1] for p in points) / len(points))
            choices = spares.get(self.function(cell['master']), [])
            if choices:
                spare = min(choices, key=lambda s: math.hypot(self.places[s][0] - x,
                                                              self.places[s][1] - y))
                choices.remove(spare)
                cell['spare'] = spare
                self.spare_used[cell['name']] = spare
                positions[cell['name']] = self.places[spare]
            else:
                positions[cell['name']] = (x, y)
                cell['place'] = (x, y)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def write_tcl(self, path, removals_path):
        touched = set()
        gained = set()
        lines = ['# Cells that the patch leaves without load']
        for name, master in self.removed:
            lines.append('eco_remove {%s}' % name)
            touched |= set(self.original_pins[name].values())
        with open(removals_path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        lines = ['# New nets']
        new_nets = sorted({cell['net'] for cell in self.created if cell['net'].startswith('eco_net_')})
        for net in new_nets:
            lines.append('eco_net {%s}' % net)
        lines.append('')
        lines.append('# Patch cells, on spares where the function matches')
        for cell in self.created:
            pins = dict(cell['inputs'])
            pins[cell['output']] = cell['net']
            gained |= set(pins.values())
            connections = ' '.join('%s {%s}' % item for item in sorted(pins.items()))
            if 'spare' in cell:
                lines.append('eco_reuse {%s} %s' % (cell['spare'], connections))
                touched |= set(self.original_pins[cell['spare']].values())
            else:
                x, y = cell['place']
                lines.append('eco_create {%s} %s %d %d %s' % (
                    cell['name'], cell['master'], x, y, connections))
        for target, new in self.moves:
            lines.append('eco_move_loads {%s} {%s}' % (target, new))
            touched.add(target)
            gained.add(new)
        for instance, pin, new in self.pins:
            lines.append('eco_connect {%s} %s {%s}' % (instance, pin, new))
            touched.add(self.original_pins[instance][pin])
            gained.add(new)

        # A net that only loses pins keeps its route: eco.tcl cuts the
        # branches to the pins that left.
        def listed(nets):
            return sorted(net for net in nets
                          if not net.startswith("1'") and not net.startswith('eco_dead_'))
        lines.append('')
        lines.append('set eco_touched_nets {')
        lines += ['  {%s}' % net for net in listed(gained)]
        lines.append('}')
        lines.append('')
        lines.append('set eco_kept_nets {')
        lines += ['  {%s}' % net for net in listed(touched - gained)]
        lines.append('}')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    def summary(self, path):
        created = [cell for cell in self.created if 'spare' not in cell]
        data = {
            'differing_points': self.differing_points,
            'targets': [[('~' if i else '') + n for n, i in group] for group, _ in self.edits],
            'cells_added': [{'name': c['name'], 'master': c['master']} for c in created],
            'spares_used': [{'name': c['name'], 'spare': c['spare'], 'master': c['master']}
                            for c in self.created if 'spare' in c],
            'cells_removed': [{'name': n, 'master': m} for n, m in self.removed],
            'log': self.log,
        }
        with open(path, 'w') as handle:
            json.dump(data, handle, indent=1)

    def write_verilog(self, path):
        """The patched netlist, for the equivalence check."""
        base = self.base
        nets = set()
        for master, pins in base.instances.values():
            nets |= set(pins.values())
        lines = ['module %s(%s);' % (self.options.top, ', '.join(
            '\\%s ' % port for port in base.inputs + base.outputs))]
        for port in base.inputs:
            lines.append('  input \\%s ;' % port)
        for port in base.outputs:
            lines.append('  output \\%s ;' % port)
        for net in sorted(nets - set(base.inputs) - set(base.outputs)):
            if not net.startswith("1'"):
                lines.append('  wire \\%s ;' % net)
        for name, (master, pins) in base.instances.items():
            if base.kind(master) == 'physical':
                continue
            if master == '$buf':
                lines.append('  assign \\%s  = \\%s ;' % (pins['Y'], pins['A']))
                continue
            groups = {}
            for pin, net in pins.items():
                text = "1'b%s" % net[-1] if net.startswith("1'") else '\\%s ' % net
                if '[' in pin:
                    bus, index = pin[:-1].split('[')
                    groups.setdefault(bus, {})[int(index)] = text
                else:
                    groups[pin] = text
            connections = []
            for pin, text in sorted(groups.items()):
                if isinstance(text, dict):
                    text = '{%s}' % ', '.join(text[i] for i in sorted(text, reverse=True))
                connections.append('.%s(%s)' % (pin, text))
            lines.append('  %s \\%s  (%s);' % (master, name, ', '.join(connections)))
        lines.append('endmodule')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Functional patch of a routed netlist.')
    parser.add_argument('--base', required=True, help='netlist of the routed database')
    parser.add_argument('--eco', required=True, help='netlist synthesised from the new RTL')
    parser.add_argument('--places', required=True, help='instance places of the database')
    parser.add_argument('--platform', default=os.path.join(
        os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7'))
    parser.add_argument('--top', default='bconv_xpose')
    parser.add_argument('--hold', nargs='*', default=['scan_en'])
    parser.add_argument('--ignore', nargs='*', default=['scan_out'])
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--removals', required=True, help='removal of dead cells, in Tcl')
    parser.add_argument('--summary', required=True)
    parser.add_argument('--verilog', help='patched netlist for the equivalence check')
    parser.add_argument('--rule', help='module that builds the new function over base nets')
    options = parser.parse_args()

    patch = Patch(options)
    patch.rule = None
    patch.original_pins = {name: dict(pins) for name, (master, pins) in patch.base.instances.items()}
    patch.simulate()
    if options.rule:
        patch.rule = __import__(options.rule).Rule(patch)
    patch.plan()
    patch.apply()
    left = patch.check()
    patch.place()
    patch.write_tcl(options.tcl, options.removals)
    patch.summary(options.summary)
    if options.verilog:
        patch.write_verilog(options.verilog)
    if left:
        raise SystemExit('the patched netlist still differs at %s' % left[:5])


if __name__ == '__main__':
    main()
