# ============================================================================
# oldest_first.py : oldest-block-first read grant over the base netlist
# ============================================================================

import re

PORTS = 8
LANES = 4


class Rule:
    """Builds a port's new read grant from nets that the base netlist has.

    A rival wins a contested bank if its block is the older one, and by
    rotation if both ports read the same block:
        rival_first = buffer[r] ^ buffer[rival] ? buffer[r] ^ oldest : rotation_first
    """

    def __init__(self, patch):
        self.patch = patch
        self.mask = patch.mask
        self.inverters = {}
        flops = {}
        for net, key in patch.base.cuts.items():
            if key.startswith('flop:'):
                flops[key[5:]] = net
        self.flops = flops

    # ------------------------------------------------------------------------
    # Registers and their output nets
    # ------------------------------------------------------------------------

    def register(self, pattern):
        names = [name for name in self.flops if re.fullmatch(pattern + r'(\$.*)?', name)]
        if len(names) != 1:
            raise SystemExit('register %s: %d matches' % (pattern, len(names)))
        return names[0]

    def state(self, pattern):
        return self.patch.stimulus('flop:' + self.register(pattern))

    def inverted_output(self, pattern):
        """The QN net of an SDFH flop, which carries the inverted state."""
        return self.flops[self.register(pattern)]

    def port(self, r):
        return re.escape('u_sched.g_port[%d].' % r)

    # ------------------------------------------------------------------------
    # Values of the RTL's terms
    # ------------------------------------------------------------------------

    def values(self, r):
        mask = self.mask
        lane, parity = divmod(r, 2)
        rot = [self.state(re.escape('u_sched.rot[%d]' % bit)) for bit in range(2)]
        bank = [self.state(self.port(r) + re.escape('bank[%d]' % bit)) for bit in range(8)]
        terms = []
        for other in range(LANES):
            if other == lane:
                continue
            rival = 2 * other + parity
            rival_bank = [self.state(self.port(rival) + re.escape('bank[%d]' % bit))
                          for bit in range(8)]
            overlap = 0
            for bit in range(8):
                overlap |= bank[bit] & rival_bank[bit]
            rotation_first = 0
            for value in range(4):
                select = (rot[0] if value & 1 else mask ^ rot[0]) & \
                         (rot[1] if value & 2 else mask ^ rot[1])
                if (other - value) % 4 < (lane - value) % 4:
                    rotation_first |= select
            terms.append((rival, overlap, rotation_first))
        return terms

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------

    def net_of(self, value, build=None):
        """A base or new net of a value, through an inverter if need be."""
        patch = self.patch
        if value in patch.usable:
            return patch.usable[value]
        if (self.mask ^ value) in patch.usable:
            source = patch.usable[self.mask ^ value]
            if source not in self.inverters:
                self.inverters[source] = patch.add_cell('INVx1_ASAP7_75t_R', {'A': source},
                                                        'Y', value)
            return self.inverters[source]
        if build:
            return build()
        raise SystemExit('no net carries a term of the oldest-first grant')

    def gate(self, master, inputs, value):
        if value in self.patch.usable:
            return self.patch.usable[value]
        return self.patch.add_cell(master, inputs, 'Y', value)

    def rotation(self, value):
        """A rotation term that the base lacks, from the rot registers."""
        rot = [self.inverted_output(re.escape('u_sched.rot[%d]' % bit)) for bit in range(2)]
        self.patch.divisors = [(self.patch.base_values[net], net) for net in rot]
        found = self.patch.resubstitute(value)
        if found is None:
            raise SystemExit('rotation term not found')
        master, inputs = found
        return self.patch.add_cell(master, inputs, 'Y', value)

    # ------------------------------------------------------------------------
    # Grant
    # ------------------------------------------------------------------------

    def build(self, group, need, care):
        """The new grant of the port whose old grant the group carried."""
        patch = self.patch
        mask = self.mask
        oldest = self.state(re.escape('u_sched.oldest'))
        oldest_net = self.inverted_output(re.escape('u_sched.oldest'))
        for r in range(PORTS):
            buffer = self.state(self.port(r) + 'buffer')
            buffer_net = self.inverted_output(self.port(r) + 'buffer')
            request = self.state(self.port(r) + 'request')
            keep = mask
            pieces = []
            for rival, overlap, rotation_first in self.values(r):
                rival_buffer = self.state(self.port(rival) + 'buffer')
                rival_request = self.state(self.port(rival) + 'request')
                differ = buffer ^ rival_buffer
                rival_first = (differ & (buffer ^ oldest)) | (~differ & mask & rotation_first)
                lost = rival_request & overlap & rival_first
                keep &= mask ^ lost
                pieces.append((rival, overlap, rotation_first, differ, lost))
            for inverted in (False, True):
                wanted = (mask ^ need) if inverted else need
                if (wanted & ~keep) & care == 0:
                    break
            else:
                continue

            # The rest of the grant (request, no write of the parity) comes
            # from the old cone: one net, or two nets of it together.
            choices = []
            for value, net in patch.divisors:
                choices += [value, mask ^ value]
            rest = None
            for candidate in choices:
                if ((candidate & keep) ^ wanted) & care == 0:
                    rest = [candidate]
                    break
            if rest is None:
                for first in range(len(choices)):
                    for second in range(first + 1, len(choices)):
                        candidate = choices[first] & choices[second]
                        if ((candidate & keep) ^ wanted) & care == 0:
                            rest = [choices[first], choices[second]]
                            break
                    if rest:
                        break
            if rest is None:
                for value in patch.usable:
                    for candidate in (value, mask ^ value):
                        if ((candidate & request & keep) ^ wanted) & care == 0:
                            rest = [request, candidate]
                            break
                    if rest:
                        break
            if rest is None:
                patch.say('port %d: the grant matches, but no net of the old cone gives the rest' % r)
                continue

            # Terms
            own_old = buffer ^ oldest
            own_net = self.gate('XOR2x1_ASAP7_75t_R', {'A': buffer_net, 'B': oldest_net}, own_old)
            keeps = []
            for rival, overlap, rotation_first, differ, lost in pieces:
                rival_net = self.inverted_output(self.port(rival) + 'buffer')
                differ_net = self.gate('XOR2x1_ASAP7_75t_R', {'A': buffer_net, 'B': rival_net},
                                       differ)
                same_net = self.gate('XNOR2x1_ASAP7_75t_R', {'A': buffer_net, 'B': rival_net},
                                     mask ^ differ)
                rotation_net = self.net_of(rotation_first, lambda: self.rotation(rotation_first))
                rival_first = (differ & own_old) | ((mask ^ differ) & rotation_first)
                not_first = self.gate('AOI22x1_ASAP7_75t_R',
                                      {'A1': differ_net, 'A2': own_net,
                                       'B1': same_net, 'B2': rotation_net},
                                      mask ^ rival_first)
                free_net = self.net_of(mask ^ overlap)
                idle_net = self.inverted_output(self.port(rival) + 'request')
                keeps.append(self.gate('NOR3x1_ASAP7_75t_R' if inverted else 'OR3x1_ASAP7_75t_R',
                                       {'A': idle_net, 'B': free_net, 'C': not_first},
                                       lost if inverted else mask ^ lost))
            grant = keep
            for value in rest:
                grant &= value
            patch.say('port %d: new grant over %d nets of the old cone' % (r, len(rest)))
            if inverted:
                pins = {'A': keeps[0], 'B': keeps[1], 'C': keeps[2]}
                for pin, value in zip('DE', rest):
                    pins[pin] = self.net_of(mask ^ value)
                master = 'OR4x1_ASAP7_75t_R' if len(rest) == 1 else 'OR5x1_ASAP7_75t_R'
                return self.gate(master, pins, mask ^ grant)
            pins = {'A': keeps[0], 'B': keeps[1], 'C': keeps[2]}
            for pin, value in zip('DE', rest):
                pins[pin] = self.net_of(value)
            master = 'AND4x1_ASAP7_75t_R' if len(rest) == 1 else 'AND5x1_ASAP7_75t_R'
            return self.gate(master, pins, grant)
        return None
