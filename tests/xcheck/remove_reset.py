#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import add_instance, read_netlist, read_output_pins, rewire
from scan_chains import SCAN_FLOP, Level

TIES = {0: ("TIELOx1_ASAP7_75t_L", "L"), 1: ("TIEHIx1_ASAP7_75t_L", "H")}


def register(module, name):
    # synthesis adds a suffix such as $_DFF_P_ to the register name
    found = [instance for instance in module.instances.values()
             if SCAN_FLOP.match(instance.cell) and (instance.name == name or instance.name.startswith(name + "$"))]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} flops named {name}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--reset", required=True, help="register that holds the active-low reset")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the netlist instantiates")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    module = next(iter(modules.values()))
    pins = read_output_pins(arguments.models)
    for path in arguments.blocks:
        for block in read_netlist(path).values():
            pins[block.name] = set(block.outputs)
    module.link(pins)
    level = Level(modules, module.name)
    flop = register(module, arguments.flop)
    reset = register(module, arguments.reset)

    # the nearest gate of the D cone that takes the reset gets its inactive value from a tie cell
    frontier = [flop.pins["D"]]
    for _ in range(arguments.depth):
        following = []
        for net in frontier:
            driver = module.drivers.get(net)
            if driver is None or SCAN_FLOP.match(driver[0].cell):
                continue
            gate, output = driver
            reset_pins = []
            for pin, source in gate.pins.items():
                if pin == output or source is None:
                    continue
                _, inversions, origin = level.through_buffers(module, source)
                if origin == (reset, "QN"):
                    reset_pins.append((pin, inversions))
                else:
                    following.append(source)
            if reset_pins:
                # QN of the reset register is 0 out of reset, so a pin behind an odd number of inverters
                # sees 1 there
                text = open(arguments.netlist).read()
                declarations = []
                for pin, inversions in reset_pins:
                    value = inversions % 2
                    cell, tie_pin = TIES[value]
                    net = f"reset_removed_{value}"
                    text = rewire(text, gate, pin, net)
                    if f"wire {net};" not in declarations:
                        declarations += [f"wire {net};", f"{cell} reset_removed_tie_{value} (.{tie_pin}({net}));"]
                    print(f"removed reset of {flop.name}: pin {pin} of {gate.cell} {gate.name} tied to {value}")
                text = add_instance(text, module.name, declarations)
                with open(arguments.out, "w") as out:
                    out.write(text)
                return 0
        frontier = following
    raise SystemExit(f"no gate within {arguments.depth} levels of {flop.name} takes the reset of {reset.name}")


if __name__ == "__main__":
    sys.exit(main())
