"""Base nets of a metal change found by their function.

    eco_anchors.py CHANGE.eco NETLIST.v OUT.tcl

Every net of the netlist is simulated on random patterns, with registers and
ports as free inputs, and an anchor's candidates are the nets whose patterns
equal those of its expression. The result is only a guess: the equivalence
proof of the changed netlist decides.
"""
import functools
import glob
import gzip
import os
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
OUTPUTS = {'Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L', 'GCLK'}


def cell_functions():
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lib', 'NLDM')
    functions = {}
    for path in glob.glob(os.path.join(platform, 'asap7sc7p5t_*_LVT_SS_nldm_2*.lib*')):
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell, body in re.findall(r'cell \((\w+)\)(.*?)(?=\n\s*cell \(|\Z)', text, re.S):
            pins = re.findall(r'pin \((\w+)\)\s*\{(?:[^{}]|\{[^{}]*\})*?function : "([^"]*)"', body, re.S)
            functions[re.sub(r'_ASAP7_75t_L$', '', cell)] = {
                pin: compile(re.sub(r'\b([A-Z][A-Z0-9]*)\b', r'v["\1"]',
                                    expr.replace('!', '~').replace('*', '&').replace('+', '|')), cell, 'eval')
                for pin, expr in pins}
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for cell, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cells[name] = (cell, dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)))
    return cells


class Netlist:
    def __init__(self, path):
        self.functions = cell_functions()
        self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append(name)
        self.random = random.Random(1)
        # half the patterns hold most free inputs at 0, so that decodes of
        # small words and borrow chains are exercised
        self.quiet = self.random.getrandbits(WIDTH)
        self.value = {}

    def kind(self, name):
        return re.sub(r'_ASAP7_75t_\w+$', '', self.cells[name][0])

    def free(self, flop_output):
        sparse = functools.reduce(lambda a, b: a & b, (self.random.getrandbits(WIDTH) for _ in range(3)))
        bits = (self.random.getrandbits(WIDTH) & ~self.quiet) | (sparse & self.quiet)
        return (MASK ^ bits) if flop_output else bits

    def eval(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top.startswith("1'b"):
                self.value[top] = MASK if top.endswith('1') else 0
                stack.pop()
                continue
            source = self.driver.get(top)
            kind = self.kind(source[0]) if source else None
            if kind is None or kind not in self.functions or kind.startswith(('SDF', 'DFF', 'ICG')):
                self.value[top] = self.free(kind is not None and kind.startswith(('SDF', 'DFF')))
                stack.pop()
                continue
            pins = self.cells[source[0]][1]
            missing = [n for p, n in pins.items() if p not in OUTPUTS and n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.value[n] for p, n in pins.items() if p not in OUTPUTS}
            self.value[top] = eval(self.functions[kind][source[1]], {}, {'v': inputs}) & MASK
            stack.pop()
        return self.value[net]

    def support(self, net):
        """the free inputs that a net's cone reads"""
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            source = self.driver.get(top)
            kind = self.kind(source[0]) if source else None
            if kind is None or kind not in self.functions or kind.startswith(('SDF', 'DFF', 'ICG')):
                leaves.add(top)
                continue
            stack.extend(n for p, n in self.cells[source[0]][1].items() if p not in OUTPUTS)
        return leaves

    def depth(self, net):
        """cells on the longest path from a free input to the net"""
        memo = self.__dict__.setdefault('_depth', {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            kind = self.kind(source[0]) if source else None
            if kind is None or kind not in self.functions or kind.startswith(('SDF', 'DFF', 'ICG')):
                memo[top] = 0
                stack.pop()
                continue
            inputs = [n for p, n in self.cells[source[0]][1].items() if p not in OUTPUTS]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[top] = 1 + max([memo[n] for n in inputs] or [0])
            stack.pop()
        return memo[net]

    def register(self, name):
        found = [k for k in self.cells if k.lstrip('\\').split('$')[0] == name]
        if len(found) != 1:
            sys.exit('eco_anchors: %d registers named %s' % (len(found), name))
        return MASK ^ self.eval(self.cells[found[0]][1]['QN'])


def main():
    change, netlist_path, out = sys.argv[1:4]
    netlist = Netlist(netlist_path)
    N = lambda x: MASK ^ x
    AND = lambda xs: functools.reduce(lambda a, b: a & b, xs, MASK)
    OR = lambda xs: functools.reduce(lambda a, b: a | b, xs, 0)
    Q = netlist.register

    def P(port):
        if port not in netlist.loads:
            sys.exit('eco_anchors: no port %s' % port)
        return netlist.eval(port)

    # the probe buffer's lookup: a value of the group that in_data_q names
    def LOOKUP(value_of):
        group = [Q('u_probes.in_data_q[%d]' % b) for b in range(6)]
        return OR(AND(group[b] if (g >> b) & 1 else N(group[b]) for b in range(6)) & value_of(g) for g in range(64))

    names = dict(N=N, AND=AND, OR=OR, Q=Q, P=P, LOOKUP=LOOKUP)
    anchors = []
    for line in open(change):
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] == 'anchor':
            anchors.append((fields[1], eval(fields[2], names)))

    for net in list(netlist.driver):
        netlist.eval(net)
    by_value = {}
    for net, bits in netlist.value.items():
        if net in netlist.driver or net in netlist.loads:
            by_value.setdefault(bits, []).append(net)

    missing = 0
    with open(out, 'w') as tcl:
        tcl.write('# generated by scripts/eco_anchors.py from %s and %s\n' % (change, netlist_path))
        for name, bits in anchors:
            nets = by_value.get(bits, [])
            if nets:
                sizes = {net: len(netlist.support(net)) for net in nets}
                nets = sorted(n for n in nets if sizes[n] == min(sizes.values()))
            ones = bin(bits).count('1')
            if not nets or ones in (0, WIDTH):
                print('MISS anchor %s: no net (%d of %d patterns set)' % (name, ones, WIDTH))
                missing += 1
                continue
            print('anchor %-14s %2d nets: %s' % (name, len(nets), ' '.join(nets[:6])))
            tcl.write('dict set eco_anchors %s {%s}\n' % (name, ' '.join('{%s}' % n for n in nets)))
            for net in nets:
                tcl.write('dict set eco_anchor_depth {%s} %d\n' % (net, netlist.depth(net)))
    sys.exit(1 if missing else 0)


if __name__ == '__main__':
    main()
