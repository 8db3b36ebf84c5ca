#!/usr/bin/env python3
"""Fail unless every per-unit register copy kept by flow/synth.sh has flops of its own."""
import json
import re
import sys


def flop_cells(top):
    return {name: cell for name, cell in top['cells'].items() if cell['type'].startswith('TRELLIS_FF')}


def copies_named(top, suffix, source):
    return [name for name, net in top['netnames'].items()
            if name.endswith(suffix) and source in net['attributes'].get('src', '')]


def check_resets(top, flops):
    # A copy's second flop is often named after its output net, so the copies
    # are counted by source rather than by name.
    copies = copies_named(top, '.stage', 'reset_local.v')
    found = sum('reset_local.v' in cell['attributes'].get('src', '') for cell in flops.values())
    print(f'reset copies: {found} flops for {len(copies)} copies of 2')
    if not copies:
        print('FAIL no reset copy in the netlist')
        return False
    if found != 2 * len(copies):
        print('FAIL reset copies merged or lost')
        return False
    return True


def check_lanes(top, flops, signal, label):
    copies = copies_named(top, '.lane.' + signal, 'solver_lane.v')
    if not copies:
        print(f'FAIL no lane {label} in the netlist')
        return False
    counts = {name: sum(f.startswith(name + '_TRELLIS_FF') for f in flops) for name in copies}
    full = max(counts.values())
    merged = [name for name in copies if counts[name] < full]
    for name in merged:
        print(f'FAIL {name} keeps {counts[name]} of {full} flops (merged with another lane)')
    print(f'lane {label}: {len(copies) - len(merged)} of {len(copies)} keep all {full} flops')
    return not merged


def check_owned(flops, copies_by_kind, width, label):
    # Every copy must be driven by flops that no other copy shares. A merged
    # copy keeps its net name as an alias of the surviving one.
    driver = {}
    for name, cell in flops.items():
        for bit in cell['connections'].get('Q', []):
            driver[bit] = name
    owner = {}
    passed = True
    for kind, copies in copies_by_kind:
        own = 0
        for name, bits in copies:
            cells = [driver.get(bit) for bit in bits]
            shared = sorted({owner[cell] for cell in cells if cell in owner})
            if len(bits) != width or None in cells or len(set(cells)) != width:
                print(f'FAIL {name} is not driven by {width} flops of its own')
                passed = False
            elif shared:
                print(f'FAIL {name} shares its flops with {", ".join(shared)}')
                passed = False
            else:
                own += 1
            for cell in cells:
                if cell is not None:
                    owner.setdefault(cell, name)
        print(f'{kind} {label}: {own} of {len(copies)} keep {width} flops of their own')
    return passed


def check_shifts(top, flops):
    kinds = [('group', re.compile(r'\.array\.group\[(\d+)\]\.shift$')),
             ('pair', re.compile(r'\.array\.pair\[(\d+)\]\.shift$')),
             ('port', re.compile(r'\.datapath\.port_shift_copy$'))]
    passed = True
    found = []
    for kind, pattern in kinds:
        copies = sorted(name for name in top['netnames'] if pattern.search(name))
        if not copies:
            print(f'FAIL no {kind} shift copy in the netlist')
            passed = False
            continue
        numbers = sorted(int(m.group(1)) for m in map(pattern.search, copies) if m.groups())
        if numbers != list(range(len(numbers))):
            print(f'FAIL {kind} shift copies {numbers} are not numbered from 0 without a gap')
            passed = False
        found.append((kind, [(name, top['netnames'][name]['bits']) for name in copies]))
    return check_owned(flops, found, 6, 'shift copies') and passed


def check_buses(top, flops):
    found = []
    passed = True
    for block in ('sched', 'supervisor', 'breaker'):
        pattern = re.compile(r'(^|\.)solver\.' + block + r'_bus$')
        copies = sorted(name for name in top['netnames'] if pattern.search(name))
        if len(copies) != 1:
            print(f'FAIL {len(copies)} nets named solver.{block}_bus in the netlist, expected 1')
            passed = False
            continue
        found.append((block, [(copies[0], top['netnames'][copies[0]]['bits'])]))
    return check_owned(flops, found, 50, 'bus copy') and passed


def check_numbered(top, flops, pattern, count, label):
    # Copies of one register per group or engine, fed by the same bus.
    copies = sorted((name for name in top['netnames'] if re.search(pattern, name)),
                    key=lambda name: int(re.search(pattern, name).group(1)))
    if len(copies) != count:
        print(f'FAIL {len(copies)} copies of the {label} in the netlist, expected {count}')
        return False
    # Bits tied to a constant have no flop to keep.
    bits = {name: [bit for bit in top['netnames'][name]['bits'] if not isinstance(bit, str)] for name in copies}
    width = len(bits[copies[0]])
    return check_owned(flops, [(label, [(name, bits[name]) for name in copies])], width, 'copies')


def check_groups(top, flops):
    passed = True
    for signal in ('inj_col', 'inj_data', 'coef_lane', 'coef_addr', 'coef_data', 'rd_lane', 'rd_pair'):
        passed &= check_numbered(top, flops, r'(?:^|\.)array\.group_' + signal + r'\[(\d+)\]$', 3,
                                 'group ' + signal.replace('_', ' '))
    return passed


def check_engines(top, flops):
    passed = True
    for signal in ('ir', 'v_waddr', 'v_wdata'):
        passed &= check_numbered(top, flops, r'(?:^|\.)engines\.engine\[(\d+)\]\.core\.' + signal + '$', 4,
                                 'engine ' + signal.replace('_', ' '))
    return passed


def check_stages(top, flops):
    passed = True
    for signal in ('element_index', 'element_value'):
        passed &= check_numbered(top, flops, r'^out_stage(\d)\.' + signal + '$', 2, 'output stage ' + signal.replace('_', ' '))
    return passed


def check_counts(flops):
    # Lanes keep the same number of flops, so a count below the others shows
    # flops merged into another lane. The late lanes (2 and 3 of each group)
    # have a stage of their own. Engines are not counted this way, because
    # some of the array's flops take the name of the engine 0 net they drive.
    passed = True
    for label, pattern, kind in (('lane', r'^solver\.datapath\.array\.lane\[(\d+)\]\.', lambda n: n % 4 >= 2),):
        counts = {}
        for name in flops:
            match = re.match(pattern, name)
            if match:
                counts[int(match.group(1))] = counts.get(int(match.group(1)), 0) + 1
        if not counts:
            print(f'FAIL no {label} flops in the netlist')
            passed = False
            continue
        for group in sorted(set(map(kind, counts))):
            members = {number: count for number, count in counts.items() if kind(number) == group}
            if len(set(members.values())) != 1:
                print(f'FAIL {label} flop counts differ: ' +
                      ', '.join(f'{number}: {count}' for number, count in sorted(members.items())))
                passed = False
        print(f'{label} flops per copy: ' + ', '.join(f'{number}: {count}' for number, count in sorted(counts.items())))
    return passed


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_kept_copies.py mirabilite.json')
    design = json.load(open(sys.argv[1]))
    top = design['modules'].get('mirabilite_top')
    if top is None:
        print('FAIL no module mirabilite_top in the netlist')
        return 1
    flops = flop_cells(top)
    passed = (check_resets(top, flops) & check_lanes(top, flops, 'write_addr', 'write addresses') &
              check_lanes(top, flops, 'write_data', 'write data') & check_shifts(top, flops) &
              check_buses(top, flops) & check_groups(top, flops) & check_engines(top, flops) &
              check_stages(top, flops) & check_counts(flops))
    print('kept copies PASS' if passed else 'kept copies FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
