#!/usr/bin/env python3
# ============================================================================
# port_loads.py : ECO partition input loads against the base views
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*(\w+)\s*;', re.M)
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-+0-9.eE]+)\s*;', re.M)


def pin_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start:index]
    sys.exit(f'port_loads: unbalanced braces after offset {start}')


def input_loads(path):
    if not Path(path).is_file():
        sys.exit(f'port_loads: no view {path}')
    text = Path(path).read_text()
    loads = {}
    for match in PIN.finditer(text):
        body = pin_body(text, match.end() - 1)
        # Only the pin's own attributes, ahead of its first timing group
        head = body.split('timing', 1)[0]
        direction = DIRECTION.search(head)
        if direction is None:
            sys.exit(f'port_loads: pin {match.group(1)} in {path} has no direction')
        if direction.group(1) != 'input':
            continue
        capacitance = CAPACITANCE.search(head)
        if capacitance is None:
            sys.exit(f'port_loads: input {match.group(1)} in {path} has no capacitance')
        loads[match.group(1)] = float(capacitance.group(1))
    if not loads:
        sys.exit(f'port_loads: no input pin read from {path}')
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, nargs='+')
    parser.add_argument('--eco', required=True, nargs='+')
    # The top repairs slew to 15% under the limit at global route, so a pin
    # may gain that share of its load. Router moves near the patch raised
    # clk by 7% and cfg_data[0] by 10% in rel-10.
    parser.add_argument('--percent', type=float, default=15.0)
    parser.add_argument('--floor', type=float, default=0.5, help='fF')
    arguments = parser.parse_args()
    if len(arguments.base) != len(arguments.eco):
        sys.exit('port_loads: give one ECO view for each base view')

    failures = 0
    for base_path, eco_path in zip(arguments.base, arguments.eco):
        base = input_loads(base_path)
        eco = input_loads(eco_path)
        if set(base) != set(eco):
            print(f'PORT LOADS FAIL {eco_path}: inputs differ from {base_path}: '
                  f'{sorted(set(base) ^ set(eco))}')
            failures += 1
            continue
        allowed = {pin: max(arguments.floor, base[pin] * arguments.percent / 100) for pin in base}
        worst = max(base, key=lambda pin: (eco[pin] - base[pin]) / allowed[pin])
        over = [pin for pin in base if eco[pin] > base[pin] + allowed[pin]]
        for pin in over:
            print(f'PORT LOADS FAIL {Path(eco_path).name} {pin}: {eco[pin]:.3f} fF against {base[pin]:.3f} fF')
        failures += len(over)
        print(f'{Path(eco_path).name}: {len(base)} inputs, largest rise {worst} '
              f'{eco[worst] - base[worst]:+.3f} fF of {base[worst]:.3f}, {len(over)} over '
              f'{arguments.percent:g}% (at least {arguments.floor:g} fF)')
    print('PORT LOADS FAIL' if failures else 'PORT LOADS PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
