"""DEF steps of routing a metal change with every other net held.

    eco_route_def.py hold PATCHED.def NETS.txt OUT.def
        every net but those in NETS.txt becomes special, its wires special
        wires, so that the router takes them as fixed shapes; the listed
        nets lose their wires
    eco_route_def.py splice PATCHED.def ROUTED.def NETS.txt OUT.def
        the listed nets' wires from ROUTED.def replace theirs in PATCHED.def
    eco_route_def.py blame ROUTED.def DRC.rpt
        the spares on which the router's violations meet, one a line
"""
import re
import sys

# default wire widths of the kit's routing layers, in DEF units
WIDTHS = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32, 'M8': 40, 'M9': 40}


def sections(text):
    """text before NETS, the net blocks, text after END NETS"""
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    body = text[start.end():end.start()]
    blocks = re.findall(r'^    - .*?;\n(?=    - |\Z)', body, re.M | re.S)
    if ''.join(blocks) != body:
        sys.exit('eco_route_def: NETS section not read whole')
    return text[:start.start()], blocks, text[end.end():]


def net_name(block):
    return block.split(None, 2)[1]


def split_wiring(block):
    """connections and options, and the wiring statements"""
    at = block.find('+ ROUTED')
    if at < 0:
        return block.rstrip().rstrip(';').rstrip(), ''
    return block[:at].rstrip(), block[at:].rstrip().rstrip(';').rstrip()


def special_wiring(wiring):
    """regular wiring as special wires of the layers' widths, with RECT
    patches as special rectangles"""
    paths = []
    rects = []
    for statement in re.split(r'\+ ROUTED|\bNEW\b', wiring):
        tokens = statement.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        width = WIDTHS[layer]
        items = []
        last = None
        k = 1
        while k < len(tokens):
            token = tokens[k]
            if token in ('TAPER', 'VIRTUAL'):
                k += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK'):
                k += 2
            elif token == '(':
                close = tokens.index(')', k)
                values = tokens[k + 1:close]
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                last = (x, y)
                items.append(('point', x, y))
                k = close + 1
            elif token == 'RECT':
                close = tokens.index(')', k + 2)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[k + 2:close])
                rects.append('+ RECT %s ( %d %d ) ( %d %d )' % (layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                k = close + 1
            else:
                items.append(('via', token))
                k += 1
        points = [i for i in items if i[0] == 'point']
        vias = [i for i in items if i[0] == 'via']
        if len(points) >= 2:
            # a regular wire reaches half its width past its end points
            half = width // 2
            paths.append('%s %d %s' % (layer, width, ' '.join('( %d %d %d )' % (p[1], p[2], half) for p in points)))
        for via in vias:
            paths.append('%s 0 ( %d %d ) %s' % (layer, points[-1][1], points[-1][2], via[1]))
    out = []
    for n, path in enumerate(paths):
        out.append(('      + ROUTED ' if n == 0 else '      NEW ') + path)
    return out + ['      ' + r for r in rects]


def hold(patched, nets_file, out):
    text = open(patched).read()
    keep = set(open(nets_file).read().split())
    head, blocks, tail = sections(text)
    regular = []
    special = []
    found = set()
    for block in blocks:
        name = net_name(block)
        head_part, wiring = split_wiring(block)
        if name in keep:
            found.add(name)
            regular.append(head_part + ' ;\n')
        else:
            # a special net takes no non-default rule: its wires are fixed
            head_part = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', head_part)
            special.append('\n'.join([head_part] + special_wiring(wiring)) + ' ;\n')
    missing = keep - found
    if missing:
        sys.exit('eco_route_def: nets not in the DEF: ' + ' '.join(sorted(missing)[:10]))
    match = re.search(r'^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n', head, re.M | re.S)
    count = int(match.group(1)) + len(special)
    head = head[:match.start()] + 'SPECIALNETS %d ;\n' % count + match.group(2) + ''.join(special) + 'END SPECIALNETS\n' + head[match.end():]
    with open(out, 'w') as f:
        f.write(head + 'NETS %d ;\n' % len(regular) + ''.join(regular) + 'END NETS\n' + tail)
    print('held %d nets as special wiring; %d nets to route' % (len(special), len(regular)))


def splice(patched, routed, nets_file, out):
    keep = set(open(nets_file).read().split())
    head, blocks, tail = sections(open(patched).read())
    routed_blocks = {net_name(b): b for b in sections(open(routed).read())[1] if net_name(b) in keep}
    result = []
    unrouted = []
    for block in blocks:
        name = net_name(block)
        if name not in keep:
            result.append(block)
            continue
        new = routed_blocks.get(name)
        old_head, _ = split_wiring(block)
        new_head, wiring = split_wiring(new) if new else ('', '')
        if new is None or old_head.split() != new_head.split():
            sys.exit('eco_route_def: %s differs between the patched and the routed DEF' % name)
        if not wiring and block.count('(') > 2:
            unrouted.append(name)
        result.append(new)
    with open(out, 'w') as f:
        f.write(head + 'NETS %d ;\n' % len(result) + ''.join(result) + 'END NETS\n' + tail)
    print('spliced the wires of %d nets' % len(routed_blocks))
    if unrouted:
        sys.exit('eco_route_def: nets left without wires: ' + ' '.join(unrouted[:10]))


def blame(routed, report):
    pins = {}
    for block in sections(open(routed).read())[1]:
        head, _ = split_wiring(block)
        pins[net_name(block)] = set(re.findall(r'\( (\S+) \S+ \)', head))
    blamed = []
    for srcs in re.findall(r'srcs: (.*)', open(report).read()):
        nets = [s[4:] for s in srcs.split() if s.startswith('net:')]
        count = {}
        for net in nets:
            for inst in pins.get(net, ()):
                if inst.startswith('spare'):
                    count[inst] = count.get(inst, 0) + 1
        if count:
            best = max(sorted(count), key=lambda i: count[i])
            if best not in blamed:
                blamed.append(best)
    if not blamed:
        sys.exit('eco_route_def: no spare to blame in ' + report)
    print('\n'.join(blamed))


if __name__ == '__main__':
    if sys.argv[1] == 'hold':
        hold(*sys.argv[2:5])
    elif sys.argv[1] == 'blame':
        blame(*sys.argv[2:4])
    elif sys.argv[1] == 'splice':
        splice(*sys.argv[2:6])
    else:
        sys.exit(__doc__)
