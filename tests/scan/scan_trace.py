#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_trace.py   Scan chain lengths and inversions traced in a netlist
# ----------------------------------------------------------------------------
"""usage: scan_trace.py TOP_MODULE NETLIST [NETLIST ...]

Prints "chain <c> flops <n> inversions <k>" for every chain, and an "error"
line, with status 1, for a chain that ends, forks, loops or reaches another
output, and for a scan flop on no chain.
"""

import re
import sys

HOP_MODULE = "nxr_hop"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
TEST_MODE = "test_mode"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.wires = {}       # name -> (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits, msb first]})
        self.loads = {}       # bit -> [(instance index, pin bit)]
        self.aliases = {}     # bit -> [bit] from assign statements

    def bus_range(self, name):
        if name in self.ports and self.ports[name][1] is not None:
            return self.ports[name][1:]
        if name in self.wires and self.wires[name][0] is not None:
            return self.wires[name]
        return None

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        span = self.bus_range(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(module, tokens, position):
    """Bits of one connection expression, msb first; constants give None."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    if token[0].isdigit():
        return [None], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return module.bits(name, (msb, lsb)), position + 5
        return module.bits(name, (msb, msb)), position + 3
    return module.bits(name), position


def parse_declaration(tokens, position):
    """Range and names of an input, output or wire statement."""
    msb = lsb = None
    if tokens[position] == "[":
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
    names = []
    while tokens[position] != ";":
        if tokens[position] != ",":
            names.append(name_of(tokens[position]))
        position += 1
    return msb, lsb, names, position + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout"):
                msb, lsb, names, position = parse_declaration(tokens, position + 1)
                for name in names:
                    module.ports[name] = (token, msb, lsb)
            elif token in ("wire", "tri", "supply0", "supply1"):
                msb, lsb, names, position = parse_declaration(tokens, position + 1)
                for name in names:
                    module.wires[name] = (msb, lsb)
            elif token == "assign":
                left, position = parse_expression(module, tokens, position + 1)
                right, position = parse_expression(module, tokens, position + 1)
                for target, source in zip(left, right):
                    if source is not None:
                        module.aliases.setdefault(source, []).append(target)
                position += 1
            else:
                cell = name_of(token)
                instance = name_of(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    raise SyntaxError(f"{path}: parameters on {instance} are not read")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = name_of(tokens[position + 1])
                        position += 3
                        bits = []
                        if tokens[position] != ")":
                            bits, position = parse_expression(module, tokens, position)
                        pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                module.instances.append((cell, instance, pins))
                position += 2
    for module in modules.values():
        for index, (_, _, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    if bit is not None:
                        module.loads.setdefault(bit, []).append((index, pin, len(bits) - 1 - offset))
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
def pin_bit(pins, pin, index=0):
    bits = pins.get(pin, [])
    if not bits:
        return None
    return bits[len(bits) - 1 - index]


def from_port(module, bit, port):
    """True when a net bit is the input port, or is driven from it through buffers."""
    if not hasattr(module, "drivers"):
        module.drivers = {}
        for index, (cell, _, pins) in enumerate(module.instances):
            output = pin_bit(pins, "Y")
            if output is not None:
                module.drivers[output] = index
        module.alias_sources = {}
        for source, targets in module.aliases.items():
            for target in targets:
                module.alias_sources[target] = source
    seen = set()
    while bit is not None and bit not in seen:
        seen.add(bit)
        if bit == port and module.ports.get(port, ("",))[0] == "input":
            return True
        if bit in module.alias_sources:
            bit = module.alias_sources[bit]
            continue
        index = module.drivers.get(bit)
        if index is None or not BUFFER.match(module.instances[index][0]):
            return False
        bit = pin_bit(module.instances[index][2], "A")
    return False


def chain_ends(module, bit, hop_chains):
    """Next chain elements reached from a net bit through buffers, inverters and
    AND gates whose other input is the test mode port (test mode is high in a
    shift)."""
    found = []
    stack = [(bit, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for alias in module.aliases.get(net, []):
            stack.append((alias, inversions))
        if net.startswith("scan_out[") and module.ports.get("scan_out", ("",))[0] == "output":
            found.append(("port", net, None, inversions))
        for index, pin, pin_index in module.loads.get(net, []):
            cell, name, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, None, inversions))
            elif cell == HOP_MODULE and hop_chains is not None and pin == "scan_in":
                found.append(("hop", index, pin_index, inversions))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = pin_bit(pins, "Y")
                if output is not None:
                    stack.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
            elif AND_GATE.match(cell) and pin in ("A", "B"):
                other = pin_bit(pins, "B" if pin == "A" else "A")
                output = pin_bit(pins, "Y")
                if output is not None and from_port(module, other, TEST_MODE):
                    stack.append((output, inversions))
    return found


def trace(module, chains, hop_chains):
    results = {}
    errors = []
    flops_used = set()
    hop_used = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        while True:
            ends = chain_ends(module, net, hop_chains)
            if len(ends) != 1:
                what = "ends" if not ends else "forks"
                errors.append(f"chain {chain} {what} after {flops} flops at net {net}")
                break
            kind, index, pin_index, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                if index != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} reaches output {index} after {flops} flops")
                else:
                    results[chain] = (flops, inversions)
                break
            cell, name, pins = module.instances[index]
            if kind == "flop":
                if index in flops_used:
                    errors.append(f"chain {chain} loops at flop {name}")
                    break
                flops_used.add(index)
                flops += 1
                inversions += 1
                net = pin_bit(pins, "QN")
            else:
                if (index, pin_index) in hop_used:
                    errors.append(f"chain {chain} loops at {name} chain {pin_index}")
                    break
                hop_used.add((index, pin_index))
                if pin_index not in hop_chains:
                    errors.append(f"chain {chain} enters {name} chain {pin_index}, which has no trace")
                    break
                flops += hop_chains[pin_index][0]
                inversions += hop_chains[pin_index][1]
                net = pin_bit(pins, "scan_out", pin_index)
            if net is None:
                errors.append(f"chain {chain} ends at an unconnected output of {name}")
                break

    scan_flops = [index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
    missed = [module.instances[index][1] for index in scan_flops if index not in flops_used]
    if missed:
        errors.append(f"{len(missed)} scan flops of {module.name} on no chain, first {missed[0]}")
    hops = [index for index, (cell, _, _) in enumerate(module.instances) if cell == HOP_MODULE]
    for index in hops:
        for hop_chain in (hop_chains or {}):
            if (index, hop_chain) not in hop_used:
                errors.append(f"chain {hop_chain} of {module.instances[index][1]} is on no chain")
    return results, errors, len(scan_flops)


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    top = sys.argv[1]
    modules = read_netlists(sys.argv[2:])
    if top not in modules:
        print(f"error: no module {top} in {' '.join(sys.argv[2:])}")
        return 1

    hop_chains = None
    errors = []
    if top != HOP_MODULE:
        if HOP_MODULE not in modules:
            print(f"error: no module {HOP_MODULE} in {' '.join(sys.argv[2:])}")
            return 1
        hop = modules[HOP_MODULE]
        hop_chains, hop_errors, hop_flops = trace(hop, hop.ports["scan_in"][1] + 1, None)
        errors += [f"{HOP_MODULE}: {message}" for message in hop_errors]
        print(f"{HOP_MODULE} chains {' '.join(str(hop_chains[c][0]) for c in sorted(hop_chains))}"
              f" of {hop_flops} scan flops")

    module = modules[top]
    if "scan_in" not in module.ports or module.ports["scan_in"][1] is None:
        print(f"error: {top} has no scan_in bus")
        return 1
    chains = module.ports["scan_in"][1] + 1
    results, top_errors, flops = trace(module, chains, hop_chains)
    errors += top_errors
    for chain in sorted(results):
        print(f"chain {chain} flops {results[chain][0]} inversions {results[chain][1]}")
    for message in errors:
        print(f"error: {message}")
    print(f"{top} scan flops {flops}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
