"""The changed block's DEF against its base: cells added, removed, resized
and moved, nets whose connections or wires changed, and the outline, pins
and supply wiring. Passes only with no cell added, removed, resized or
moved and no net changed outside the change's list.

    eco_compare.py [--plant] BASE.def CHANGED.def NETS.txt

--plant moves one cell of the changed layout by one site first, which
must fail.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from eco_route_def import net_name, sections  # noqa: E402


def components(text):
    block = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    cells = {}
    for name, master, rest in re.findall(r'^\s*- (\S+) (\S+)(.*?);', block, re.M | re.S):
        cells[name] = (master, ' '.join(rest.split()))
    return cells


def part(text, start, end):
    match = re.search(r'^%s.*?^%s' % (start, end), text, re.M | re.S)
    return match.group(0) if match else ''


def main():
    args = sys.argv[1:]
    plant = args[0] == '--plant'
    if plant:
        args = args[1:]
    base_path, changed_path, nets_path = args
    base = open(base_path).read()
    changed = open(changed_path).read()
    listed = set(open(nets_path).read().split())

    base_cells = components(base)
    changed_cells = components(changed)
    if plant:
        name = sorted(changed_cells)[0]
        master, place = changed_cells[name]
        x = re.search(r'\( (-?\d+) ', place)
        changed_cells[name] = (master, place.replace(x.group(0), '( %d ' % (int(x.group(1)) + 54), 1))

    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    common = set(base_cells) & set(changed_cells)
    resized = sorted(n for n in common if base_cells[n][0] != changed_cells[n][0])
    moved = sorted(n for n in common if base_cells[n][1] != changed_cells[n][1])

    base_nets = {net_name(b): ' '.join(b.split()) for b in sections(base)[1]}
    changed_nets = {net_name(b): ' '.join(b.split()) for b in sections(changed)[1]}
    rerouted = sorted(n for n in changed_nets if base_nets.get(n) != changed_nets[n])
    lost = sorted(set(base_nets) - set(changed_nets))
    outside = [n for n in rerouted + lost if n not in listed]

    fixed = {}
    for label, start, end in (('outline and rows', 'DIEAREA', 'TRACKS'), ('pins', 'PINS', 'END PINS'),
                              ('supply wiring', 'SPECIALNETS', 'END SPECIALNETS')):
        fixed[label] = part(base, start, end) == part(changed, start, end) and part(base, start, end) != ''

    print('cells_added %d' % len(added))
    print('cells_removed %d' % len(removed))
    print('cells_resized %d' % len(resized))
    print('cells_moved %d' % len(moved))
    print('nets_rerouted %d (%d listed by the change, %d outside the list)' % (len(rerouted), len(listed), len(outside)))
    failed = False
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved),
                         ('rerouted outside the change', outside)):
        if names:
            print('MISS cells or nets %s: %s' % (label, ' '.join(names[:8])))
            failed = True
    unrouted = sorted(listed - set(rerouted))
    if unrouted:
        print('note: listed nets whose wires came out as before: %s' % ' '.join(unrouted[:8]))
    for label, same in fixed.items():
        print('%s %s' % ('ok' if same else 'MISS', label + (' unchanged' if same else ' changed')))
        failed = failed or not same
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
