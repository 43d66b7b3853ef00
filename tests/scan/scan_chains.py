#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import read_netlist, read_output_pins

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Level:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.block_chains = {}

    def through_buffers(self, module, net, limit=None):
        # back through buffers and inverters, and through clock gates where limit matches them
        inversions = 0
        while True:
            if module.is_input(net):
                return net, inversions, None
            driver = module.drivers.get(net)
            if driver is None:
                return net, inversions, None
            instance, pin = driver
            if BUFFERS.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTERS.match(instance.cell):
                inversions += 1
                net = instance.pins["A"]
            elif limit is not None and limit.match(instance.cell):
                net = instance.pins["CLK"]
            else:
                return net, inversions, driver

    def clock_root(self, module, instance, pin):
        net, _, driver = self.through_buffers(module, instance.pins.get(pin), CLOCK_GATE)
        if driver is None and module.is_input(net):
            return net
        return None if driver is None else f"{driver[0].cell} {driver[0].name}"

    def scan_enable_ok(self, module, instance, pin):
        net, inversions, driver = self.through_buffers(module, instance.pins.get(pin))
        return driver is None and net == "scan_en" and inversions % 2 == 0

    def trace(self, module, chain):
        # from scan_out back to scan_in, so the flops are listed last first
        result = {"flops": [], "length": 0, "inversions": 0, "clocks": set(), "blocks": [], "error": None}
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                result["error"] = f"loop at net {net}"
                return result
            seen.add(net)
            if module.is_input(net):
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match or int(match.group(1)) != chain:
                    result["error"] = f"reaches input {net}"
                return result
            driver = module.drivers.get(net)
            if driver is None:
                result["error"] = f"net {net} has no driver"
                return result
            instance, pin = driver
            if BUFFERS.match(instance.cell):
                net = instance.pins["A"]
            elif INVERTERS.match(instance.cell):
                result["inversions"] += 1
                net = instance.pins["A"]
            elif SCAN_FLOP.match(instance.cell) and pin == "QN":
                result["flops"].append(instance.name)
                result["length"] += 1
                result["inversions"] += 1
                result["clocks"].add(self.clock_root(module, instance, "CLK"))
                if not self.scan_enable_ok(module, instance, "SE"):
                    result["error"] = f"SE of {instance.name} does not come from scan_en"
                    return result
                net = instance.pins["SI"]
            elif instance.cell in self.modules and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner_chain = int(pin[9:-1])
                inner = self.block_trace(instance.cell, inner_chain)
                if inner["error"]:
                    result["error"] = f"{instance.name} chain {inner_chain}: {inner['error']}"
                    return result
                result["length"] += inner["length"]
                result["inversions"] += inner["inversions"]
                result["clocks"].add(self.clock_root(module, instance, "core_clk"))
                result["blocks"].append((instance.name, inner_chain))
                if not self.scan_enable_ok(module, instance, "scan_en"):
                    result["error"] = f"scan_en of {instance.name} does not come from scan_en"
                    return result
                net = instance.pins[f"scan_in[{inner_chain}]"]
            else:
                result["error"] = f"passes through {instance.cell} {instance.name} pin {pin}"
                return result

    def block_trace(self, cell, chain):
        key = (cell, chain)
        if key not in self.block_chains:
            self.block_chains[key] = self.trace(self.modules[cell], chain)
        return self.block_chains[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clock", action="append", default=[], help="CLOCK:FIRST-LAST, the clock of those chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        modules.update(read_netlist(path))
    pins = read_output_pins(arguments.models)
    for module in modules.values():
        pins[module.name] = set(module.outputs)
    for module in modules.values():
        module.link(pins)
    level = Level(modules, arguments.top)
    top = level.top

    expected_clock = {}
    for entry in arguments.clock:
        clock, span = entry.split(":")
        first, last = (int(value) for value in span.split("-"))
        for chain in range(first, last + 1):
            expected_clock[chain] = clock

    chains = top.widths["scan_in"]
    results = [level.trace(top, chain) for chain in range(chains)]

    # every flop and every block chain on exactly one chain
    owner = {}
    for chain, result in enumerate(results):
        for flop in result["flops"]:
            if flop in owner:
                result["error"] = result["error"] or f"{flop} is also on chain {owner[flop]}"
            owner[flop] = chain
        # chain c of block p is chain (chains of a block) * p + c of the level
        for instance, inner in result["blocks"]:
            per_block = modules[top.instances[instance].cell].widths["scan_in"]
            index = re.search(r"(\d+)$", instance)
            if index is None or chain != int(index.group(1)) * per_block + inner:
                result["error"] = result["error"] or f"runs through {instance} chain {inner}, against the plan"
            if (instance, inner) in owner:
                result["error"] = result["error"] or f"{instance} chain {inner} is also on chain {owner[(instance, inner)]}"
            owner[(instance, inner)] = chain
    errors = []
    flops = [instance.name for instance in top.instances.values() if SCAN_FLOP.match(instance.cell)]
    stray = [flop for flop in flops if flop not in owner]
    if stray:
        errors.append(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    total = len(flops)
    for instance in top.instances.values():
        if instance.cell not in modules:
            continue
        for inner in range(modules[instance.cell].widths["scan_in"]):
            total += level.block_trace(instance.cell, inner)["length"]
            if (instance.name, inner) not in owner:
                errors.append(f"{instance.name} chain {inner} is on no chain")
    for name, block in modules.items():
        if block is top:
            continue
        block_flops = sum(1 for item in block.instances.values() if SCAN_FLOP.match(item.cell))
        traced = sum(level.block_trace(name, inner)["length"] for inner in range(block.widths["scan_in"]))
        if block_flops != traced:
            errors.append(f"{name}: {block_flops} scan flops, {traced} of them on its chains")

    for chain, result in enumerate(results):
        clocks = result["clocks"]
        if len(clocks) > 1:
            result["error"] = result["error"] or f"mixes clocks {sorted(map(str, clocks))}"
        elif chain in expected_clock and clocks != {expected_clock[chain]}:
            result["error"] = result["error"] or f"on clock {sorted(map(str, clocks))}, planned {expected_clock[chain]}"

    lengths = [result["length"] for result in results]
    with open(arguments.out, "w") as table:
        table.write(f"{chains} {total} {max(lengths)}\n")
        for chain, result in enumerate(results):
            length = -1 if result["error"] else result["length"]
            table.write(f"{chain} {length} {result['inversions'] % 2}\n")

    for chain, result in enumerate(results):
        through = ", ".join(f"{name} chain {inner}" for name, inner in result["blocks"])
        clock = ",".join(sorted(map(str, result["clocks"])))
        parity = "odd" if result["inversions"] % 2 else "even"
        line = f"netlist chain {chain}: {result['length']} flops, {parity} inversion, {clock}"
        if through:
            line += f", through {through}"
        if result["error"]:
            line += f", BROKEN: {result['error']}"
        print(line)
    broken = [chain for chain, result in enumerate(results) if result["error"]]
    for error in errors:
        print(f"netlist: {error}")
    print(f"netlist {arguments.top}: {chains} chains, {total} scan flops, {min(lengths)} to {max(lengths)} flops a chain, "
          f"{len(broken)} broken")
    return 1 if broken or errors else 0


if __name__ == "__main__":
    sys.exit(main())
