"""Writes the cell growth tables of make cell-growth."""

import re
import sys
from collections import Counter, defaultdict

netlist, folder, final_log = sys.argv[1], sys.argv[2], sys.argv[3]
stages = ["floorplan", "scan", "gpl", "dpl", "cts", "grt", "drt", "eco", "final"]
corners = ["slow", "typical", "fast"]
corner_names = {"slow": "SS", "typical": "TT", "fast": "FF"}


def plain(name):
    return name.replace("\\", "")


# the synthesized netlist's instances
synthesized = {}
with open(netlist) as file:
    for line in file:
        found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
            synthesized[plain(found.group(2).lstrip("\\"))] = found.group(1)

databases = {"synth": synthesized}
for stage in stages:
    with open(f"{folder}/top_cells_{stage}.tsv") as file:
        databases[stage] = dict((plain(name), master) for name, master in (line.rstrip("\n").split("\t") for line in file))

kinds = [
    ("synthesized logic", "gates and registers of the synthesized netlist"),
    ("logic rewritten by repair", "cones of logic that setup repair built anew (remap)"),
    ("tie cells", "tie cells, one beside each constant load"),
    ("port buffers", "a buffer at every switching port (input, output)"),
    ("bus repeaters", "chains of repeaters on the bus and the strip links"),
    ("scan buffers", "buffers at the ends of the top's scan chains"),
    ("placement and setup buffers", "buffers that the repair in timing-driven placement and setup repair insert (rebuffer)"),
    ("electrical buffers", "buffers for slew, load, fanout and long wires (load, max, wire, fanout)"),
    ("clock tree buffers", "trunk, branches, feeds, taps, area roots, tree levels and leaf copies, and the template banks' clock buffers"),
    ("clock delay buffers", "delay buffers in front of the taps, at the clock pins of gates with a port at their enable, and in front of early registers (pads)"),
    ("hold buffers", "hold repair, and the buffers in front of registers that take input ports (port_hold)"),
    ("others", "none of the above"),
]
uncounted = ["taps and end caps", "fillers and decaps", "partitions and macros"]


def kind(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return "fillers and decaps"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master == "spe_scatter" or master.startswith("fake"):
        return "partitions and macros"
    if name in synthesized:
        return "synthesized logic"
    if master.startswith("TIE"):
        return "tie cells"
    rules = [(r"(port_)?hold", "hold buffers"), (r"clock_tap_.*_delay_|clock_gate_skew_|clock_pad_", "clock delay buffers"),
             (r"clock_(trunk|tap|root|feed|branch|leaf_copy)_|clkbuf_|macro_clock_buffer_", "clock tree buffers"),
             (r"repeater_", "bus repeaters"), (r"scan_(in|out)_buffer_", "scan buffers"),
             (r"(input|output)\d+$", "port buffers"), (r"rebuffer", "placement and setup buffers"),
             (r"(load|max|wire|fanout)", "electrical buffers"), (r"remap", "logic rewritten by repair")]
    for pattern, label in rules:
        if re.match(pattern, name):
            return label
    return "others"


counts = {stage: Counter(kind(name, master) for name, master in cells.items()) for stage, cells in databases.items()}
order = ["synth"] + stages

# the routed count must be the one that the final stage reported
with open(final_log) as file:
    reported = int(re.search(r"stage final: (\d+) cells", file.read()).group(1))
counted = sum(counts["final"][label] for label in counts["final"] if label not in uncounted)
if counted != reported:
    sys.exit(f"{counted} routed cells counted, the final stage reported {reported}")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signed(value):
    return f"{value:+,}" if value else "0"


# cells of each kind at synthesis, the change at each stage, and the routed count
out = ["Cells by kind: synthesized count, change at each stage, routed count\n"]
body = []
for label, reason in kinds + [(name, "") for name in uncounted]:
    row = [label, f"{counts['synth'][label]:,}"]
    for previous, stage in zip(order, order[1:]):
        row.append(signed(counts[stage][label] - counts[previous][label]))
    row.append(f"{counts['final'][label]:,}")
    body.append(row)
    if label == kinds[-1][0]:
        totals = [sum(counts[stage][name] for name, _ in kinds) for stage in order]
        body.append(["cells"] + [f"{totals[0]:,}"] + [signed(b - a) for a, b in zip(totals, totals[1:])] + [f"{totals[-1]:,}"])
out.append(table(["Kind", "synth"] + stages + ["routed"], body))
out.append("\n".join(f"* {label}: {reason}" for label, reason in kinds) + "\n")

# same name, other master
body = []
for previous, stage in zip(order, order[1:]):
    before, after = databases[previous], databases[stage]
    changed = Counter(kind(name, master) for name, master in after.items() if name in before and before[name] != master)
    if changed:
        body.append([stage, f"{sum(changed.values()):,}", ", ".join(f"{label} {count:,}" for label, count in changed.most_common())])
out.append("Cells that kept their name and took another master (resized, threshold swapped or swapped for a scan flop)\n")
out.append(table(["Stage", "Cells", "By kind"], body))

# where the hold buffers stand, by the stage that added them
added = {}
for previous, stage in zip(order, order[1:]):
    for name in databases[stage]:
        if name not in databases[previous] and re.match(r"(port_)?hold", name):
            added[name] = stage


def source_class(kind_name, name):
    if kind_name == "input port":
        return "input port " + re.sub(r"\[.*", "", name).rsplit("_", 1)[0] + "_*" if "_" in name else "input port " + name
    if kind_name.startswith("partition"):
        return "partition output"
    return {"register": "register", "logic": "gate", "sram": "sram"}.get(kind_name, kind_name)


def end_class(end):
    kind_name, name = end.split("|", 1)
    if kind_name.startswith("partition"):
        return "partition input"
    if kind_name.startswith("register"):
        return kind_name
    return {"logic": "gate", "output port": "output port", "sram": "sram"}.get(kind_name, kind_name)


places = defaultdict(Counter)
eco_ends = defaultdict(int)
with open(f"{folder}/top_hold_buffers.tsv") as file:
    for line in file:
        name, kind_name, source, ends = line.rstrip("\n").split("\t")
        ends = [end for end in ends.split(";") if end]
        first_end = end_class(ends[0]) if ends else "nothing"
        places[(source_class(kind_name, source), first_end)][added.get(plain(name), "?")] += 1
        if added.get(plain(name)) == "eco":
            for end in ends:
                eco_ends[plain(end.split("|", 1)[1])] += 1
hold_stages = [stage for stage in order if stage in added.values()]
body = []
for place, by_stage in sorted(places.items(), key=lambda item: -sum(item[1].values())):
    body.append([f"{place[0]} to {place[1]}"] + [f"{by_stage[stage]:,}" for stage in hold_stages] + [f"{sum(by_stage.values()):,}"])
body.append(["all"] + [f"{sum(by_stage[stage] for by_stage in places.values()):,}" for stage in hold_stages]
            + [f"{sum(sum(by_stage.values()) for by_stage in places.values()):,}"])
out.append("Hold buffers of the routed top by where their path starts and ends (through other buffers), and the stage that added them\n")
out.append(table(["Path"] + hold_stages + ["routed"], body))

# hold slack before the routed repair, all corners in one session and each corner alone
slack = defaultdict(dict)
aims = {}
for session, files in (("together", ["slow_typical_fast"] * 3), ("alone", corners)):
    for corner, name in zip(corners, files):
        with open(f"{folder}/hold_{name}.log") as file:
            aims[(session, corner)] = float(re.search(r"aim ([\d.]+) ps", file.read()).group(1))
        with open(f"{folder}/hold_{name}.tsv") as file:
            for line in file:
                at, pin, value, _ = line.rstrip("\n").split("\t")
                if at == corner:
                    slack[(session, corner)][plain(pin)] = float(value)


def under(session, corner, aim):
    short = [pin for pin, value in slack[(session, corner)].items() if value < aim]
    return f"{len(short):,}", f"{sum(1 for pin in short if pin.endswith('/SI')):,}"


body = []
for corner in corners:
    together = aims[("together", corner)]
    alone = aims[("alone", corner)]
    served = sum(1 for pin, value in slack[("together", corner)].items() if value < together and pin in eco_ends)
    body.append([corner_names[corner], f"{together:.1f}", *under("together", corner, together), f"{served:,}",
                 f"{alone:.1f}", *under("alone", corner, alone), under("alone", corner, together)[0]])
out.append("Endpoints of the detailed-routed top short of the routed repair's hold aim, on the layout tool's extraction\n")
out.append(table(["Corner", "Aim, corners together (ps)", "Endpoints", "of them SI", "of them given an eco hold buffer",
                  "Aim, corner alone (ps)", "Endpoints", "of them SI", "Endpoints, corner alone, under the first aim"], body))
out.append(f"The eco stage's hold buffers end at {len(eco_ends):,} pins.\n")
print("\n".join(out))
