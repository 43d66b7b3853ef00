"""Write the latency test's probe module for the routed netlists: the same signals as
tests/latency/spe_latency_probes.sv, taken from the flops and macro pins that the layout named after them.

usage: netlist_probes.py --top TOP.v --partition PARTITION.v --out PROBES.sv
"""

import argparse
import re
import sys

ROOT = "spe_latency_tb.dut"

TOP_REGISTERS = (
    ("ingress_valid", "u_dispatch.ingress_valid_q", 1),
    ("ingress_header", "u_dispatch.ingress_header_q", 1),
    ("template_register", "u_dispatch.template_q", 256),
    ("descriptor_header", "u_dispatch.desc_header_q", 1),
    ("descriptor_valid", "u_dispatch.desc_valid_q", 4),
    ("bank_address", "u_dispatch.bank_address_q", 10),
)
PARTITION_REGISTERS = (("input_valid", "in_valid_q"), ("input_descriptor", "in_desc_q"))
TEMPLATE_PINS = (("template_enable", "ce_in"), ("template_write", "we_in"), ("template_address", "addr_in"))
CONTEXT_PINS = (("context_enable", "ce_in"), ("context_write", "we_in"), ("context_address", "addr_in"),
                ("context_write_data", "wd_in"), ("context_read_data", "rd_out"))
BUFFER_PINS = (("buffer_read_enable", "ren_in"), ("buffer_read_address", "raddr_in"), ("buffer_read_data", "rdata_out"),
               ("buffer_write_enable", "wen_in"), ("buffer_write_address", "waddr_in"),
               ("buffer_write_data", "wdata_in"), ("buffer_write_mask", "wmask_in"))


def flops(path):
    """{register bit: (instance, output pin)} of every flop that synthesis named REGISTER$_KIND_."""
    found = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*\S+\s+\\(\S+?)\$_\w+\s+\((.*?)\);", text, re.M | re.S):
        name, ports = match.groups()
        pins = set(re.findall(r"\.(\w+)\(", ports))
        output = "QN" if "QN" in pins else ("Q" if "Q" in pins else None)
        if output:
            found[name] = (match.group(0).split()[1], output)
    return found


def reference(path, instance, output):
    value = f"{path}.{instance} .{output}"
    return f"!{value}" if output == "QN" else value


def register_bits(found, register, width, path, label):
    if width == 1:
        names = [register]
    else:
        names = [f"{register}[{bit}]" for bit in range(width)]
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"FAIL: {label} has no flop for {missing[0]} ({len(missing)} of {len(names)} bits missing)")
    return [reference(path, *found[name]) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = flops(args.top)
    partition = flops(args.partition)
    lines = ["module spe_latency_probes;", ""]
    declarations = [
        ("logic", "ingress_valid", ""), ("logic", "ingress_header", ""), ("logic [255:0]", "template_register", ""),
        ("logic", "descriptor_header", ""), ("logic [3:0]", "descriptor_valid", ""), ("logic [9:0]", "bank_address", ""),
        ("logic", "input_valid", " [4]"), ("logic", "input_descriptor", " [4]"),
        ("logic", "template_enable", " [4][4]"), ("logic", "template_write", " [4][4]"),
        ("logic [7:0]", "template_address", " [4][4]"),
        ("logic", "context_enable", " [4][4]"), ("logic", "context_write", " [4][4]"),
        ("logic [7:0]", "context_address", " [4][4]"), ("logic [63:0]", "context_write_data", " [4][4]"),
        ("logic [63:0]", "context_read_data", " [4][4]"),
        ("logic", "buffer_read_enable", " [4][8]"), ("logic [6:0]", "buffer_read_address", " [4][8]"),
        ("logic [63:0]", "buffer_read_data", " [4][8]"), ("logic", "buffer_write_enable", " [4][8]"),
        ("logic [6:0]", "buffer_write_address", " [4][8]"), ("logic [63:0]", "buffer_write_data", " [4][8]"),
        ("logic [63:0]", "buffer_write_mask", " [4][8]"),
    ]
    lines += [f"  {kind} {name}{unpacked};" for kind, name, unpacked in declarations] + [""]

    # flops hold QN, so a register's value is the inverse of that pin
    for signal, register, width in TOP_REGISTERS:
        bits = register_bits(top, register, width, ROOT, args.top)
        value = bits[0] if width == 1 else "{" + ", ".join(reversed(bits)) + "}"
        lines.append(f"  assign {signal} = {value};")
    for signal, register in PARTITION_REGISTERS:
        for p in range(4):
            (bit,) = register_bits(partition, register, 1, f"{ROOT}.u_scatter_{p}", args.partition)
            lines.append(f"  assign {signal}[{p}] = {bit};")
    lines.append("")

    for r in range(4):
        for c in range(4):
            macro = f"{ROOT}.\\u_dispatch.u_template_table.g_row[{r}].g_col[{c}].u_bank.u_macro "
            lines += [f"  assign {signal}[{r}][{c}] = {macro}.{pin};" for signal, pin in TEMPLATE_PINS]
    for p in range(4):
        for c in range(4):
            macro = f"{ROOT}.u_scatter_{p}.\\u_context_store.g_bank[{c}].u_bank.u_macro "
            lines += [f"  assign {signal}[{p}][{c}] = {macro}.{pin};" for signal, pin in CONTEXT_PINS]
        for b in range(8):
            macro = f"{ROOT}.u_scatter_{p}.\\u_combine_buffer.g_bank[{b}].u_bank.u_macro "
            lines += [f"  assign {signal}[{p}][{b}] = {macro}.{pin};" for signal, pin in BUFFER_PINS]

    # every macro that a probe names must stand in its netlist
    for path, pattern, count in ((args.top, r"u_dispatch\.u_template_table\.g_row\[\d\]\.g_col\[\d\]\.u_bank\.u_macro", 16),
                                 (args.partition, r"u_context_store\.g_bank\[\d\]\.u_bank\.u_macro", 4),
                                 (args.partition, r"u_combine_buffer\.g_bank\[\d\]\.u_bank\.u_macro", 8)):
        placed = len(set(re.findall(r"\\(" + pattern + r") ", open(path).read())))
        if placed != count:
            sys.exit(f"FAIL: {path} holds {placed} of the {count} macros {pattern}")

    lines += ["", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write(f"// generated by tests/latency/netlist_probes.py from {args.top} and {args.partition}\n")
        out.write("\n".join(lines))
    print(f"{args.out}: probes on {len(lines)} lines")


if __name__ == "__main__":
    main()
