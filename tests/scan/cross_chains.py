#!/usr/bin/env python3
import argparse

from netlist import read_netlist, read_output_pins, rewire
from scan_chains import Level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--from", dest="source", type=int, required=True)
    parser.add_argument("--to", dest="target", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    module = next(iter(modules.values()))
    module.link(read_output_pins(arguments.models))
    level = Level(modules, module.name)
    source = level.trace(module, arguments.source)["flops"]
    target = level.trace(module, arguments.target)["flops"]
    victim = module.instances[target[len(target) // 2]]
    giver = module.instances[source[len(source) // 2]]

    text = rewire(open(arguments.netlist).read(), victim, "SI", giver.pins["QN"])
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"crossed: SI of {victim.name} (chain {arguments.target}) now takes QN of {giver.name} (chain {arguments.source})")


if __name__ == "__main__":
    main()
