#!/usr/bin/env python3
"""Scan chain tracer"""
import argparse
import json
import re
import sys

PARTITION = "rsi_line_group"
TOP = "rsi_top"
CHAIN_COUNT = {PARTITION: 4, TOP: 20}
TOP_OWN_CHAINS = 4
PARTITION_INSTANCES = ["u_group0", "u_group1", "u_group2", "u_group3"]

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
RESET_SYNC_FLOP = re.compile(r"^(DFFASRHQN|ASYNC_DFFH)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
ICG = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(//[^\n]*|/\*.*?\*/)|(\S))",
    re.S,
)


class NetlistError(Exception):
    pass


# Structural Verilog reader

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            body = escaped[1:]
            yield ("name", body if SIMPLE_NAME.match(body) else escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.loads = {}
        self.assigns = {}

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.stream):
            return self.stream[self.position]
        return ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
                for target, source in zip(lhs, rhs):
                    module.assigns.setdefault(source, []).append(target)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.vectors[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind, word = self.peek()
        self.take()
        if kind == "number":
            return [word]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.cells:
            raise NetlistError(f"instance {name} appears twice in {module.name}")
        module.cells[name] = (cell, pins)
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((name, pin))


def read_netlist(path):
    with open(path) as handle:
        return Reader(handle.read()).modules()


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.buffers = 0
        self.inverters = 0
        self.parity = 0
        self.segments = []
        self.error = None

    def summary(self):
        return {
            "index": self.index,
            "length": self.length,
            "own_flops": len(self.flops),
            "buffers": self.buffers,
            "inverters": self.inverters,
            "inverting": bool(self.parity),
            "segments": self.segments,
            "flops": self.flops,
            "error": self.error,
        }


def next_on_chain(module, net):
    """Return every chain element that a net reaches through buffers and inverters."""
    reached = []
    queue = [(net, 0, 0)]
    seen = {net}
    while queue:
        current, buffers, inverters = queue.pop()
        match = re.match(r"^scan_out\[(\d+)\]$", current)
        if match and module.ports.get("scan_out") == "output":
            reached.append(("port", int(match.group(1)), buffers, inverters))
        for instance, pin in module.loads.get(current, []):
            cell, pins = module.cells[instance]
            follow = None
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", instance, buffers, inverters))
            elif cell == PARTITION and pin.startswith("scan_in["):
                reached.append(("partition", (instance, int(pin[8:-1])), buffers, inverters))
            elif BUFFER.match(cell) and pin == "A":
                follow = (pins.get("Y"), buffers + 1, inverters)
            elif INVERTER.match(cell) and pin == "A":
                follow = (pins.get("Y"), buffers, inverters + 1)
            if follow and follow[0] is not None and follow[0] not in seen:
                seen.add(follow[0])
                queue.append(follow)
        for target in module.assigns.get(current, []):
            if target not in seen:
                seen.add(target)
                queue.append((target, buffers, inverters))
    return reached


def trace_chain(module, index, partition_chains, visited):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    while True:
        reached = next_on_chain(module, net)
        if len(reached) != 1:
            where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            if reached:
                names = ", ".join(str(item[1]) for item in reached[:3])
                chain.error = f"{where} reaches {len(reached)} scan inputs or outputs ({names})"
            else:
                chain.error = f"{where} reaches no scan input or output"
            return chain
        kind, target, buffers, inverters = reached[0]
        chain.buffers += buffers
        chain.inverters += inverters
        chain.parity ^= inverters & 1
        if kind == "port":
            if target != index:
                chain.error = f"chain ends on scan_out[{target}]"
            return chain
        if kind == "flop":
            if target in visited:
                chain.error = f"{target} is reached a second time (chain {visited[target]})"
                return chain
            visited[target] = index
            chain.flops.append(target)
            chain.length += 1
            chain.parity ^= 1
            net = module.cells[target][1].get("QN")
            if net is None:
                chain.error = f"{target} has no QN net"
                return chain
        else:
            instance, part_chain = target
            if partition_chains is None:
                chain.error = f"{instance} holds a partition, whose netlist was not given"
                return chain
            segment = partition_chains[part_chain]
            chain.segments.append({"instance": instance, "chain": part_chain, "position": len(chain.flops)})
            chain.length += segment["length"]
            chain.parity ^= int(segment["inverting"])
            net = module.cells[instance][1].get(f"scan_out[{part_chain}]")
            if net is None:
                chain.error = f"{instance} scan_out[{part_chain}] is unconnected"
                return chain


def flop_loads(module, net):
    """Return the flops whose D pin a net reaches through buffers and inverters."""
    found = []
    queue = [net]
    seen = {net}
    while queue:
        current = queue.pop()
        for instance, pin in module.loads.get(current, []):
            cell, pins = module.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "D":
                found.append(instance)
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = pins.get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append(output)
        for target in module.assigns.get(current, []):
            if target not in seen:
                seen.add(target)
                queue.append(target)
    return found


def check_synchronizers(module, chains):
    """Pair each first synchronizer stage with the flop it feeds, and find split pairs."""
    position = {}
    for chain in chains:
        for offset, flop in enumerate(chain.flops):
            position[flop] = (chain.index, offset)
    pairs = 0
    split = []
    for flop in sorted(position):
        if "stage1_q" not in flop:
            continue
        second = flop_loads(module, module.cells[flop][1].get("QN"))
        if len(second) != 1 or second[0] not in position:
            split.append(f"{flop} feeds {len(second)} flops")
            continue
        pairs += 1
        chain_index, offset = position[flop]
        if position[second[0]] != (chain_index, offset + 1):
            split.append(f"{flop} at chain {chain_index} position {offset}, "
                         f"{second[0]} at chain {position[second[0]][0]} position {position[second[0]][1]}")
    return pairs, split


def trace_level(modules, level, partition_chains):
    if level not in modules:
        raise NetlistError(f"no module {level} in the netlist")
    module = modules[level]
    errors = []
    expected = CHAIN_COUNT[level]
    widths = []
    for port in ("scan_in", "scan_out"):
        width = module.vectors.get(port)
        widths.append(0 if width is None else abs(width[0] - width[1]) + 1)
    ports = widths[0]
    if widths != [expected, expected] or module.ports.get("scan_out") != "output":
        errors.append(f"{level} has {widths[0]} scan inputs and {widths[1]} scan outputs, {expected} expected")

    visited = {}
    chains = [trace_chain(module, index, partition_chains, visited) for index in range(ports)]

    scan_flops = sorted(name for name, (cell, _) in module.cells.items() if SCAN_FLOP.match(cell))
    off_chain = [name for name in scan_flops if name not in visited]
    for name in off_chain[:10]:
        errors.append(f"scan flop {name} is on no chain")
    if len(off_chain) > 10:
        errors.append(f"{len(off_chain) - 10} more scan flops are on no chain")

    other_flops = sorted(name for name, (cell, _) in module.cells.items()
                         if OTHER_FLOP.match(cell) and not SCAN_FLOP.match(cell))
    reset_sync_flops = [name for name in other_flops
                        if "reset_sync" in name and RESET_SYNC_FLOP.match(module.cells[name][0])]
    for name in other_flops:
        if name not in reset_sync_flops:
            errors.append(f"flop {name} ({module.cells[name][0]}) is not a scan flop")

    # Check which partition chain each top port carries
    if level == TOP:
        for chain in chains:
            route = [(segment["instance"], segment["chain"]) for segment in chain.segments]
            if chain.index < TOP_OWN_CHAINS:
                wanted = []
            else:
                offset = chain.index - TOP_OWN_CHAINS
                wanted = [(PARTITION_INSTANCES[offset // 4], offset % 4)]
            if chain.error is None and route != wanted:
                chain.error = f"passes {route}, {wanted} expected"

    for chain in chains:
        if chain.error is None and chain.length == 0:
            chain.error = "chain holds no flop"

    # Check that the chain lengths add up to every scan flop of the level
    partition_flops = 0
    if partition_chains is not None:
        partition_flops = sum(chain["length"] for chain in partition_chains)
    instances = sum(1 for cell, _ in module.cells.values() if cell == PARTITION)
    level_flops = len(scan_flops) + instances * partition_flops
    chained = sum(chain.length for chain in chains)
    if all(chain.error is None for chain in chains) and chained != level_flops:
        errors.append(f"chains hold {chained} flops, the level has {level_flops}")

    synchronizers, split = check_synchronizers(module, chains)
    if split:
        errors.append(f"{len(split)} synchronizers have stages that are not consecutive on a chain")
    return {
        "level": level,
        "chains": [chain.summary() for chain in chains],
        "scan_flops": len(scan_flops),
        "on_chains": len(visited),
        "partition_instances": instances,
        "level_flops": level_flops,
        "chained_flops": chained,
        "reset_sync_flops": reset_sync_flops,
        "synchronizers": synchronizers,
        "split_synchronizers": split,
        "errors": errors,
    }


def print_table(result):
    level = result["level"]
    print(f"{level}: {len(result['chains'])} chains, {result['on_chains']} of its own "
          f"{result['scan_flops']} scan flops on chains")
    if result["partition_instances"]:
        print(f"  with {result['partition_instances']} partition copies the level has "
              f"{result['level_flops']} scan flops, and the chains hold {result['chained_flops']}")
    print(f"  {'chain':>5}  {'length':>6}  {'own flops':>9}  {'own buffers':>11}  {'own inverters':>13}  "
          f"{'parity':<10}  route")
    for chain in result["chains"]:
        route = " + ".join(f"{segment['instance']} chain {segment['chain']}" for segment in chain["segments"])
        route = route or level
        parity = "inverting" if chain["inverting"] else "true"
        status = f"  ERROR {chain['error']}" if chain["error"] else ""
        print(f"  {chain['index']:>5}  {chain['length']:>6}  {chain['own_flops']:>9}  {chain['buffers']:>11}  "
              f"{chain['inverters']:>13}  {parity:<10}  {route}{status}")
    for name in result["reset_sync_flops"]:
        print(f"  kept off the chains: {name}")
    split = result["split_synchronizers"]
    print(f"  synchronizers: {result['synchronizers']} two-stage pairs, {len(split)} not consecutive on a chain")
    for line in split[:5]:
        print(f"  split {line}")
    if len(split) > 5:
        print(f"  split: {len(split) - 5} more")
    for error in result["errors"]:
        print(f"  ERROR {error}")


def write_header(result, path, pattern_factor):
    lengths = [chain["length"] for chain in result["chains"]]
    longest = max(lengths)
    pattern = pattern_factor * longest
    with open(path, "w") as header:
        header.write(f"// Chains of {result['level']}, as traced from its netlist\n")
        header.write(f"localparam int CHAINS = {len(lengths)};\n")
        header.write(f"localparam int LONGEST = {longest};\n")
        header.write(f"localparam int PATTERN_BITS = {pattern};\n")
        inverting = "".join("1" if chain["inverting"] else "0" for chain in reversed(result["chains"]))
        header.write(f"localparam logic [CHAINS-1:0] INVERTING = {len(lengths)}'b{inverting};\n")
        header.write("\nfunction automatic int chain_length(int chain);\n  case (chain)\n")
        for index, value in enumerate(lengths):
            header.write(f"    {index}: return {value};\n")
        header.write("    default: return 0;\n  endcase\nendfunction\n")


# Model coverage of the cells in use

def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", handle.read(), re.M))
    return names


def write_cell_stubs(modules, models, path):
    known = model_names(models) | set(modules)
    missing = {}
    for module in modules.values():
        for name, (cell, pins) in module.cells.items():
            if cell not in known:
                missing.setdefault(cell, []).append((name, pins))
    errors = []
    with open(path, "w") as stubs:
        stubs.write("// Clock gates and physical cells of the netlist under test\n")
        for cell in sorted(missing):
            if ICG.match(cell):
                stubs.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                            "  scan_icg u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            "endmodule\n")
            elif all(not pins for _, pins in missing[cell]):
                stubs.write(f"module {cell} ();\nendmodule\n")
            else:
                errors.append(f"no simulation model for {cell} ({len(missing[cell])} instances)")
    return sorted(missing), errors


# Broken copy of a netlist

def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def break_chain(netlist, result, output):
    """Reconnect the SI of the middle flop of chain 0 to a QN of chain 1."""
    modules = read_netlist(netlist)
    module = modules[result["level"]]
    victim_chain = result["chains"][0]["flops"]
    donor_chain = result["chains"][1]["flops"]
    if len(victim_chain) < 4 or len(donor_chain) < 4:
        raise NetlistError("chains 0 and 1 need own flops to break")
    victim = victim_chain[len(victim_chain) // 2]
    donor = donor_chain[len(donor_chain) // 2]
    old_net = module.cells[victim][1]["SI"]
    new_net = module.cells[donor][1]["QN"]

    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"\s" + re.escape(verilog_name(victim)) + r"\s*\(", text)
    if header is None:
        raise NetlistError(f"cannot find {victim} in {netlist}")
    start = header.start()
    end = text.find(";", start)
    block = text[start:end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(verilog_name(old_net).rstrip()) + r"\s*\)")
    if not pattern.search(block):
        raise NetlistError(f"cannot find the SI pin of {victim} in {netlist}")
    block = pattern.sub(lambda _: f".SI({verilog_name(new_net)})", block, count=1)
    with open(output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    return victim, old_net, donor, new_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["trace", "break"])
    parser.add_argument("--level", choices=[PARTITION, TOP], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--json")
    parser.add_argument("--header")
    parser.add_argument("--stubs")
    parser.add_argument("--pattern-factor", type=int, default=2)
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        if args.command == "break":
            with open(args.json) as handle:
                result = json.load(handle)
            victim, old_net, donor, new_net = break_chain(args.netlist, result, args.output)
            print(f"broken copy {args.output}: SI of {victim} moved from {old_net} "
                  f"to {new_net} (QN of {donor}, chain 1)")
            return 0

        modules = read_netlist(args.netlist)
        partition_result = None
        all_modules = dict(modules)
        if args.level == TOP:
            if not args.partition_netlist:
                raise NetlistError("the top needs --partition-netlist")
            partition_modules = read_netlist(args.partition_netlist)
            partition_result = trace_level(partition_modules, PARTITION, None)
            print_table(partition_result)
            partition_chains = partition_result["chains"]
            all_modules.update(partition_modules)
        else:
            partition_chains = None
        result = trace_level(modules, args.level, partition_chains)
        if partition_result is not None:
            result["errors"] += [f"{PARTITION}: {error}" for error in partition_result["errors"]]
            result["errors"] += [f"{PARTITION} chain {chain['index']}: {chain['error']}"
                                 for chain in partition_result["chains"] if chain["error"]]
        print_table(result)

        if args.stubs:
            stubbed, model_errors = write_cell_stubs(all_modules, args.models, args.stubs)
            print(f"cell stubs written for: {', '.join(stubbed) or 'none'}")
            for error in model_errors:
                print(f"  ERROR {error}")
            result["errors"] += model_errors
        if args.json:
            with open(args.json, "w") as handle:
                json.dump(result, handle, indent=1)
        if args.header:
            write_header(result, args.header, args.pattern_factor)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan_chains: {error}")
        return 2

    failed = [chain for chain in result["chains"] if chain["error"]]
    print(f"trace {args.level}: {len(result['chains']) - len(failed)} chains traced, "
          f"{len(failed)} broken, {len(result['errors'])} other errors")
    if failed:
        return 3
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
