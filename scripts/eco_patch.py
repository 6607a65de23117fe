#!/usr/bin/env python3
"""Functional ECO patch: the logic of the patched netlist that the routed layout lacks."""

import argparse
import random
import re
import subprocess
import sys

GROUP_BITS = 1024
REUSE_TRIES = 8
CORRECTION_TRIES = 40
# Share of ones in each group of simulation patterns. Skewed groups reach the
# corners of wide AND and OR terms that even patterns seldom hit.
ONE_SHARES = [1, 1, 2, 6, 10, 14, 15, 15]


def read_lef(paths):
    """Pin directions of every macro, and which macros are blocks."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


def read_liberty(path):
    """Boolean function of each output pin, and the cells that hold state."""
    functions = {}
    stateful = set()
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            pin = None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
            stateful.add(cell)
        match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions, stateful


def compile_function(text, mask):
    """A Liberty function as a Python function of a dict of pattern words."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "mask", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    code = compile(f"({expression}) & mask", text, "eval")
    return lambda v: eval(code, {"mask": mask}, {"v": v})


def smt_function(text, values):
    """A Liberty function in SMT-LIB, over the terms of its input pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    position = 0

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] in "+^":
            operator = "or" if tokens[position] == "+" else "xor"
            position += 1
            terms = [f"({operator} {terms[0]} {product()})"]
        return terms[0]

    def product():
        nonlocal position
        term = factor()
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            term = f"(and {term} {factor()})"
        return term

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            term = expression()
            position += 1
            return term
        if token in "01":
            return "true" if token == "1" else "false"
        return values[token]

    return expression()


class Prover:
    """Proofs on the two netlists' logic between state cells and ports, by an SMT solver."""

    def __init__(self, netlists, functions, held):
        self.netlists = netlists
        self.functions = functions
        self.held = held

    def term(self, side, net, lines, names, free):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in names:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            symbol = f"n{len(names)}"
            if re.match(r"^\d+'[bh]0+$", current):
                value = "false"
            elif re.match(r"^\d+'[bh][01]+$", current):
                value = "true"
            elif driver is None:
                if netlist.ports.get(current) == "input" and current in self.held:
                    value = "true" if self.held[current] == "1" else "false"
                elif netlist.ports.get(current) == "input":
                    value = free(("port", current))
                else:
                    value = "false"
            elif driver[0] == "=":
                if (side, driver[1]) not in names:
                    stack.append(driver[1])
                    continue
                value = names[side, driver[1]]
            else:
                name, pin = driver
                master = netlist.instances[name][0]
                function = self.functions.get(master, {}).get(pin)
                if name in netlist.anchors or function is None:
                    if function == "IQN":
                        value = f"(not {free(('state', name))})"
                    elif function == "IQ":
                        value = free(("state", name))
                    else:
                        value = free(("pin", name, pin))
                else:
                    pending = [n for _, n in netlist.inputs(name) if (side, n) not in names]
                    if pending:
                        stack.extend(pending)
                        continue
                    value = smt_function(function, {p: names[side, n] for p, n in netlist.inputs(name)})
            lines.append(f"(define-fun {symbol} () Bool {value})")
            names[side, current] = symbol
            stack.pop()
        return names[side, net]

    def equal(self, left, right_of):
        """Whether net left (side, net) equals right_of(term), for every value of the free inputs."""
        lines = []
        names = {}
        frees = {}

        def free(key):
            if key not in frees:
                frees[key] = f"f{len(frees)}"
                lines.append(f"(declare-const {frees[key]} Bool)")
            return frees[key]

        target = self.term(*left, lines, names, free)
        other = right_of(lambda side, net: self.term(side, net, lines, names, free))
        lines.append(f"(assert (not (= {target} {other})))")
        lines.append("(check-sat)")
        result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), capture_output=True, text=True)
        return result.stdout.strip() == "unsat"


def odb_name(name, prefix=""):
    """A Verilog name as the layout database spells it."""
    if name.startswith("\\"):
        return prefix + name[1:].replace("[", "\\[").replace("]", "\\]")
    return prefix + name


def plain(name):
    """One spelling for a name that Verilog may write escaped or not."""
    name = name.strip()
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


class Netlist:
    """A flat gate-level netlist: instances, ports, drivers and loads."""

    def __init__(self, path, directions, blocks, stateful):
        text = open(path).read()
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        body = text[header.end():]
        self.ports = {}
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
            kind, high, low, name = match.groups()
            if high is None:
                self.ports[name] = kind
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
        self.instances = {}
        self.driver = {}
        self.loads = {}
        cell = r"(\w+)\s+(\\\S+\s|[\w$.]+)\s*\((.*?)\)\s*;"
        for match in re.finditer(r"^\s*" + cell, body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign") or master not in directions:
                continue
            name = plain(name)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = plain(pin.group(2))
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.driver[plain(match.group(1))] = ("=", plain(match.group(2)))
        self.directions = directions
        self.anchors = {name for name, (master, _) in self.instances.items() if master in blocks or master in stateful}
        self.values = {}

    def inputs(self, name):
        master, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[master].get(pin) != "OUTPUT"]


def simulate(netlist, functions, sources, mask):
    """Pattern words of every net, from the words of ports and state outputs."""
    compiled = {}
    values = netlist.values
    for net in list(netlist.driver) + list(netlist.loads):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if re.match(r"^\d+'[bh]0+$", current):
                value = 0
            elif re.match(r"^\d+'[bh][01]+$", current):
                value = mask
            elif driver is None:
                value = sources(("port", current)) if netlist.ports.get(current) == "input" else 0
            elif driver[0] == "=":
                if driver[1] not in values:
                    stack.append(driver[1])
                    continue
                value = values[driver[1]]
            else:
                name, pin = driver
                master = netlist.instances[name][0]
                function = functions.get(master, {}).get(pin)
                if name in netlist.anchors or function is None:
                    if function == "IQN":
                        value = mask ^ sources(("state", name))
                    elif function == "IQ":
                        value = sources(("state", name))
                    else:
                        value = sources(("pin", name, pin))
                else:
                    pending = [net for _, net in netlist.inputs(name) if net not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    if (master, pin) not in compiled:
                        compiled[master, pin] = compile_function(function, mask)
                    value = compiled[master, pin]({p: values[n] for p, n in netlist.inputs(name)})
            values[current] = value
            stack.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the layout's functional mode")
    parser.add_argument("--points", help="state cell pins that the equivalence tool found changed, one 'CELL PIN' a line")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    functions, stateful = read_liberty(args.liberty)
    layout = Netlist(args.layout, directions, blocks, stateful)
    patched = Netlist(args.patched, directions, blocks, stateful)

    # Simulation
    # Ports and state outputs of the same name get the same words in both
    # netlists, so equal words mark logic that is, in all likelihood, equal.
    # The routed layout is then proved against the patched netlist.
    width = GROUP_BITS * len(ONE_SHARES)
    mask = (1 << width) - 1
    generator = random.Random(args.seed)
    held = dict(item.split("=") for item in args.hold)
    words = {}

    def sources(key):
        if key not in words:
            if key[0] == "port" and key[1] in held:
                words[key] = mask if held[key[1]] == "1" else 0
            else:
                word = 0
                for group, share in enumerate(ONE_SHARES):
                    # ones where a random four-bit number is below share
                    below = 0
                    equal = (1 << GROUP_BITS) - 1
                    for bit in (3, 2, 1, 0):
                        plane = generator.getrandbits(GROUP_BITS)
                        if (share >> bit) & 1:
                            below |= equal & ~plane
                            equal &= plane
                        else:
                            equal &= ~plane
                    word |= (below & ((1 << GROUP_BITS) - 1)) << (group * GROUP_BITS)
                words[key] = word
        return words[key]

    simulate(patched, functions, sources, mask)
    simulate(layout, functions, sources, mask)

    # Layout nets by pattern word, for reuse; a driver that is a kept
    # register or a logic gate is preferred over a port buffer
    reusable = {}
    drivers = [net for net, driver in layout.driver.items() if driver[0] != "="]
    inputs = [port for port, kind in layout.ports.items() if kind == "input" and port in layout.loads]
    for net in inputs + drivers:
        value = layout.values.get(net)
        if value is None or value == 0 or value == mask:
            continue
        reusable.setdefault(value, []).append(net)

    # Changed end points: data and reset pins of state cells and macros, and
    # outputs. Clock pins are left to the clock tree.
    changed = []
    for name, (master, pins) in sorted(patched.instances.items()):
        if name not in patched.anchors:
            continue
        if name not in layout.instances:
            sys.exit(f"eco_patch: {name} ({master}) is new; new state cells need a clock and scan connection")
        layout_pins = layout.instances[name][1]
        for pin, net in patched.inputs(name):
            if pin in ("CLK", "A_CLK", "A_BIST_CLK"):
                continue
            layout_net = layout_pins.get(pin)
            if layout_net is None or layout.values[layout_net] != patched.values[net]:
                changed.append((name, pin, net))
    # Simulation seldom reaches a difference behind a wide condition, so the
    # points that the equivalence tool found are added.
    if args.points:
        for line in open(args.points):
            if not line.strip():
                continue
            name, pin = line.split()
            name = plain(name if name in patched.instances else "\\" + name + " ")
            if name not in patched.instances or pin not in patched.instances[name][1]:
                sys.exit(f"eco_patch: point {line.strip()} is no pin of the patched netlist")
            if not any(item[:2] == (name, pin) for item in changed):
                changed.append((name, pin, patched.instances[name][1][pin]))
    changed.sort()
    if not changed:
        sys.exit("eco_patch: no state cell of the layout changes its inputs; the patch has no effect")
    removed = sorted(name for name in layout.anchors if name not in patched.instances
                     and layout.instances[name][0] not in ("sg13g2_dllrq_1",))
    if removed:
        sys.exit(f"eco_patch: state cells gone in the patched netlist: {removed[:5]}")
    for port, kind in sorted(patched.ports.items()):
        if kind == "output" and port in layout.values and port in patched.values:
            if layout.values[port] != patched.values[port] and not port.startswith("scan_out"):
                sys.exit(f"eco_patch: output {port} changes; its driver would have to be rewired")

    # New gates, from each changed pin back to layout nets of equal words
    prover = Prover({"layout": layout, "patched": patched}, functions, held)

    gates = {}
    order = []
    proofs = {}

    def reused(net):
        """Layout nets of equal words that are proved equal to a patched net."""
        if net not in proofs:
            proofs[net] = [candidate for candidate in reusable[patched.values[net]][:REUSE_TRIES]
                           if prover.equal(("patched", net), lambda term: term("layout", candidate))]
        return proofs[net]

    def needed(net, found):
        """Gates of the patched netlist that a net would need, by name."""
        value = patched.values[net]
        if value in (0, mask) or (value in reusable and reused(net)):
            return found
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"eco_patch: input {net} has no equal net in the layout")
        if driver[0] == "=":
            return needed(driver[1], found)
        name, pin = driver
        if name in patched.anchors:
            sys.exit(f"eco_patch: {name}/{pin} has no equal net in the layout")
        if name in found:
            return found
        if not patched.instances[name][0].startswith("sg13g2_buf_"):
            found.add(name)
        for _, input_net in patched.inputs(name):
            needed(input_net, found)
        return found

    def source(net):
        value = patched.values[net]
        if value == 0:
            return "const:0"
        if value == mask:
            return "const:1"
        if value in reusable:
            proven = reused(net)
            if proven:
                return "net:" + "|".join(odb_name(candidate) for candidate in proven)
        driver = patched.driver[net]
        if driver[0] == "=":
            return source(driver[1])
        name, pin = driver
        master = patched.instances[name][0]
        if name in patched.anchors:
            sys.exit(f"eco_patch: {name}/{pin} has no proved equal net in the layout")
        if master.startswith("sg13g2_buf_"):
            return source(patched.inputs(name)[0][1])
        if name not in gates:
            gates[name] = None
            connections = [(input_pin, source(input_net)) for input_pin, input_net in patched.inputs(name)]
            gates[name] = (master, pin, connections)
            order.append(name)
        return "gate:" + odb_name(name, "eco_")

    def cone(netlist, net, found):
        """Nets behind a net, up to state cells and ports."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "=" or driver[0] in netlist.anchors:
                continue
            stack.extend(input_net for _, input_net in netlist.inputs(driver[0]))
        return found

    def fanin(net, found):
        return cone(patched, net, found)

    def layout_fanin(net, found):
        return cone(layout, net, found)

    # Corrections of the present net by one gate: new = old OP m, where m is
    # a net of the new cone. The pins of each gate are (old, m).
    corrections = [
        ("sg13g2_and2_1", "X", ("A", "B"), lambda old, m: old & m, "(and {} {})"),
        ("sg13g2_nor2b_1", "Y", ("B_N", "A"), lambda old, m: old & (mask ^ m), "(and {} (not {}))"),
        ("sg13g2_or2_1", "X", ("A", "B"), lambda old, m: old | m, "(or {} {})"),
        ("sg13g2_nand2b_1", "Y", ("A_N", "B"), lambda old, m: old | (mask ^ m), "(or {} (not {}))"),
        ("sg13g2_xor2_1", "X", ("A", "B"), lambda old, m: old ^ m, "(xor {} {})"),
        ("sg13g2_xnor2_1", "Y", ("A", "B"), lambda old, m: mask ^ old ^ m, "(not (xor {} {}))"),
    ]


    sys.setrecursionlimit(100000)
    edits = []
    for name, pin, net in changed:
        target = patched.values[net]
        present = layout.instances[name][1][pin]
        old = layout.values[present]
        # The words only rank the candidates; each is proved before use.
        # Signals that the present logic does not read yet come first.
        known = {layout.values[item] for item in layout_fanin(present, set())}
        ranked = []
        for candidate in sorted(fanin(net, set())):
            word = patched.values[candidate]
            for correction in corrections:
                if correction[3](old, word) == target:
                    ranked.append((1 + len(needed(candidate, set())), word in known, candidate, correction))
        best = (len(needed(net, set())), None, None)
        for cost, _, candidate, correction in sorted(ranked, key=lambda item: item[:2])[:CORRECTION_TRIES]:
            if cost >= best[0]:
                break
            proved = prover.equal(("patched", net), lambda term: correction[4].format(
                term("layout", present), term("patched", candidate)))
            print(f"eco_patch: {name}/{pin} as {correction[0]} of {candidate}: {'proved' if proved else 'refuted'}")
            if proved:
                best = (cost, correction, candidate)
                break
        if best[1] is None:
            edits.append((name, pin, source(net)))
            continue
        master, output, (old_pin, new_pin) = best[1][:3]
        gate = odb_name(f"{name}_{pin}", "eco_").replace("$", "_")
        gates[gate] = (master, output, [(old_pin, "net:" + odb_name(present)), (new_pin, source(best[2]))])
        order.append(gate)
        edits.append((name, pin, "gate:" + gate))

    with open(args.output, "w") as file:
        file.write("# generated by scripts/eco_patch.py\n")
        file.write(f"# layout {args.layout}\n# patched {args.patched}\n")
        for name in order:
            master, output, connections = gates[name]
            pins = " ".join(f"{pin}={value}" for pin, value in connections)
            label = name if name.startswith("eco_") else odb_name(name, "eco_")
            file.write(f"gate {label} {master} {output} {pins}\n")
        for name, pin, value in edits:
            file.write(f"connect {odb_name(name)} {pin} {value}\n")
    print(f"eco_patch: {len(changed)} changed pins, {len(order)} new gates, written to {args.output}")
    for name, pin, value in edits:
        print(f"eco_patch: {name}/{pin} <- {value[:120]}")


if __name__ == "__main__":
    main()
