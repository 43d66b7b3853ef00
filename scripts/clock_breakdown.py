"""Writes the clock latency tables of make clock-breakdown."""

import re
import sys
from collections import Counter, defaultdict

folder = sys.argv[1]
partitions = [f"u_scatter_{index}" for index in range(4)]
corner_names = {"slow": "SS", "typical": "TT", "fast": "FF"}
label_names = {
    "latest": "latest register",
    "earliest": "earliest register",
    "partition_latest": "latest partition register",
    "partition_earliest": "earliest partition register",
    "link_port": "latest link-side port register",
    "axi_port": "latest AXI4-side port register",
    "reference": "port budgets' reference register",
}


def plain(name):
    return name.replace("\\", "")


# nets of the tree by load pin: (driver, net, routed um or None, driver to load um, load master)
drivers = {}
for level, prefixes in (("spe_top", [""]), ("spe_scatter", [f"{p}/" for p in partitions])):
    with open(f"{folder}/{level}_clock_wires.tsv") as file:
        for line in file:
            driver, load, pin, master, net, routed, distance = line.rstrip("\n").split("\t")
            for prefix in prefixes:
                drivers[prefix + plain(load) + "/" + pin] = (prefix + plain(driver), prefix + plain(net),
                                                             None if routed == "-" else float(routed), float(distance), master)

# arrivals by register, corner and pin, and the labels of each register
arrivals = defaultdict(dict)
labels = {}
corners = []
with open(f"{folder}/paths.tsv") as file:
    for line in file:
        chosen, register, corner, pin, late = line.rstrip("\n").split("\t")
        labels[register] = chosen.split(",")
        arrivals[(register, corner)][pin] = float(late)
        if corner not in corners:
            corners.append(corner)


def walk(register):
    """The wire from the clock pin, and the cells from there to the register, each as (instance, input pin,
    master, wire it drives on the path), a wire being (net, routed um, driver to load um)."""
    cells = []
    pin = register
    while True:
        if pin not in drivers:
            sys.exit(f"no tree net reaches {pin}")
        source, net, routed, distance, _ = drivers[pin]
        wire = (net, routed, distance)
        if source.split("/")[0] in partitions and source.endswith("/core_clk"):
            # across the partition's pin: the top's net to the pin, then the partition's net from its port
            top = drivers[source]
            wire = (f"{top[1]} + {net}", None if None in (routed, top[2]) else routed + top[2], distance + top[3])
            source = top[0]
        if source == "core_clk":
            return wire, list(reversed(cells))
        inputs = [key for key in drivers if key.startswith(source + "/")]
        if len(inputs) != 1:
            sys.exit(f"{source} has {len(inputs)} clock inputs")
        cells.append((source, inputs[0], drivers[inputs[0]][4], wire))
        pin = inputs[0]


def output_pin(times, instance):
    found = [pin for pin in times if pin.rsplit("/", 1)[0] == instance and pin.rsplit("/", 1)[1] in ("Y", "GCLK")]
    if len(found) != 1:
        sys.exit(f"no output of {instance} on the path")
    return found[0]


def kind(instance, master):
    name = instance.rsplit("/", 1)[-1]
    inside = instance.split("/")[0] in partitions
    if re.match(r"clock_(trunk|branch|feed)_\w+$", name):
        return "trunk " + name[len("clock_"):]
    if re.match(r"clock_tap_.*_delay_", name):
        return "tap delay buffers"
    if name.startswith("clock_tap_"):
        return "tap " + name[len("clock_tap_"):]
    if name.startswith("clock_root_"):
        return "area root " + name[len("clock_root_"):]
    if name.startswith("clock_gate_skew"):
        return "gate delay buffer"
    if name.startswith("clock_pad_"):
        return "tree delay buffers"
    if master.startswith("ICG"):
        return "partition clock gate" if inside else "clock gate"
    if name.startswith("clkbuf_"):
        return "partition tree" if inside else "area tree"
    # a cell of a kind not named here would land in the wrong row
    sys.exit(f"no kind of segment for {instance} ({master})")


kinds = ["clock pin", "trunk", "tap delay buffers", "tap buffer", "partition pin", "area root", "area tree",
         "tree delay buffers", "clock gates", "partition tree", "flop wire"]


def group(segment):
    for prefix, name in (("trunk", "trunk"), ("tap delay", "tap delay buffers"), ("tap ", "tap buffer"),
                         ("area root", "area root"), ("area tree", "area tree"), ("tree delay", "tree delay buffers"), ("clock gate", "clock gates"),
                         ("gate delay", "clock gates"), ("partition clock gate", "clock gates"),
                         ("partition pin", "partition pin"), ("partition tree", "partition tree"),
                         ("clock pin", "clock pin"), ("flop", "flop wire")):
        if segment.startswith(prefix):
            return name
    sys.exit(f"segment {segment} has no kind")


def segments(register):
    """Rows of [segment, from pin, to pin, routed um, driver to load um, cells] along the register's path."""
    port_wire, cells = walk(register)
    times = arrivals[(register, corners[0])]
    rows = [["clock pin", "core_clk", cells[0][1], port_wire[1], port_wire[2], 0]]
    levels = Counter()
    for index, (instance, input_pin, master, wire) in enumerate(cells):
        following = cells[index + 1][1] if index + 1 < len(cells) else register
        name = kind(instance, master)
        if name.endswith("tree"):
            levels[name] += 1
            name = f"{name} {levels[name]}"
        if name == "tap delay buffers" and rows[-1][0] == name:
            rows[-1][2] = following
            rows[-1][3] = None if None in (rows[-1][3], wire[1]) else rows[-1][3] + wire[1]
            rows[-1][4] += wire[2]
            rows[-1][5] += 1
        elif index + 1 == len(cells) or (name.startswith("tap ") and following.split("/")[0] in partitions):
            # the last cell's wire and a tap's wire into a partition stand apart
            output = output_pin(times, instance)
            rows.append([name, input_pin, output, None, 0.0, 1])
            rows.append(["flop" if index + 1 == len(cells) else "partition pin", output, following, wire[1], wire[2], 0])
        else:
            rows.append([name, input_pin, following, wire[1], wire[2], 1])
    return rows


def delay(register, corner, start, end):
    times = arrivals[(register, corner)]
    return times[end] - times[start]


def length(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def describe(label):
    role, corner = label.rsplit("_", 1)
    return f"{label_names[role]} at {corner_names.get(corner, corner)}"


# registers in the order of their first label, as the timing script chose them
order = [f"{role}_{corner}" for role in label_names for corner in corners]
registers = sorted(labels, key=lambda register: min(order.index(label) for label in labels[register]))
heads = [corner_names.get(corner, corner) for corner in corners]
rows_of = {register: segments(register) for register in registers}
out = []

body = []
for index, register in enumerate(registers):
    body.append([chr(65 + index), f"``{register}``", ", ".join(describe(label) for label in labels[register])]
                + [f"{arrivals[(register, corner)][register]:.1f}" for corner in corners])
out.append("Registers, with their late clock arrival in ps\n")
out.append(table(["Key", "Register", "Chosen as"] + heads, body))

# each register's path, segment by segment; the segments must add up to the register's arrival
sums = {}
for index, register in enumerate(registers):
    body = []
    sums[register] = defaultdict(lambda: defaultdict(float))
    for segment, start, end, routed, distance, count in rows_of[register]:
        values = [delay(register, corner, start, end) for corner in corners]
        for corner, value in zip(corners, values):
            sums[register][group(segment)][corner] += value
        scale = f"{values[-1] / values[0]:.2f}" if len(values) > 1 and values[0] > 0.05 else "-"
        label = f"{segment} ({count})" if segment == "tap delay buffers" else segment
        body.append([label] + [f"{value:.1f}" for value in values] + [scale, length(routed), f"{distance:.1f}"])
    for corner in corners:
        added = sum(sums[register][name][corner] for name in sums[register])
        if abs(added - arrivals[(register, corner)][register]) > 0.01:
            sys.exit(f"segments of {register} add up to {added:.1f} ps at {corner}, "
                     f"its arrival is {arrivals[(register, corner)][register]:.1f} ps")
    totals = [arrivals[(register, corner)][register] for corner in corners]
    body.append(["total"] + [f"{value:.1f}" for value in totals] + [f"{totals[-1] / totals[0]:.2f}" if len(totals) > 1 else "-", "", ""])
    out.append(f"{chr(65 + index)}: ``{register}``\n")
    out.append(table(["Segment"] + [f"{head} (ps)" for head in heads]
                     + [f"{heads[-1]}/{heads[0]}" if len(heads) > 1 else "-", "Net routed (um)", "Driver to load (um)"], body))

# the same segments summed by kind, one table for each corner
for corner, head in zip(corners, heads):
    body = []
    for name in kinds + ["total"]:
        row = [name]
        for register in registers:
            if name == "total":
                row.append(f"{arrivals[(register, corner)][register]:.1f}")
            else:
                row.append(f"{sums[register][name][corner]:.1f}" if name in sums[register] else "-")
        body.append(row)
    out.append(f"By kind of segment at {head}, in ps\n")
    out.append(table(["Segment"] + [chr(65 + index) for index in range(len(registers))], body))

# the link-side port register less the reference register of each corner, at each corner
link = [register for register in registers if any(label.startswith("link_port") for label in labels[register])][0]
references = {corner: [register for register in registers if f"reference_{corner}" in labels[register]][0] for corner in corners}
body = []
for name in kinds + ["total"]:
    row = [name]
    for reference_corner in corners:
        for corner in corners:
            def part(register):
                if name == "total":
                    return arrivals[(register, corner)][register]
                return sums[register][name][corner] if name in sums[register] else 0.0
            row.append(f"{part(link) - part(references[reference_corner]):.1f}")
    body.append(row)
out.append(f"The link-side port register ``{link}`` less the reference register of each corner, by kind of segment, in ps\n")
out.append(table(["Segment"] + [f"{corner_names.get(r, r)} reference, at {head}" for r in corners for head in heads], body))

# trunk delay by the distance from buffer to buffer, on every hop of the chosen paths
hops = {}
for register in registers:
    for segment, start, end, routed, distance, count in rows_of[register]:
        if segment.startswith("trunk") and re.match(r"clock_(trunk|branch|feed)_\w+/A$", end):
            hops[(start, end)] = (register, distance)
for corner, head in zip(corners, heads):
    spent = sum(delay(register, corner, start, end) for (start, end), (register, _) in hops.items())
    run = sum(distance for _, distance in hops.values())
    out.append(f"Trunk at {head}: {len(hops)} hops from buffer to buffer, {spent:.1f} ps over {run:.1f} um, "
               f"{spent / run:.3f} ps/um.\n")
print("\n".join(out))
