"""Copy a netlist with one pin of one instance tied to a constant.

usage: tie_pin.py IN.v OUT.v INSTANCE PIN VALUE
"""

import re
import sys


def main():
    source, target, instance, pin, value = sys.argv[1:6]
    text = open(source).read()
    start = re.search(r"^\s*\S+\s+" + re.escape(instance) + r"\s+\(", text, re.M)
    if not start:
        sys.exit(f"FAIL: {source} has no instance {instance}")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + re.escape(pin) + r"\((?:[^()]|\{[^}]*\})*\)", f".{pin}({value})", text[start.end():end], count=1)
    if count != 1:
        sys.exit(f"FAIL: {instance} in {source} has no pin {pin}")
    open(target, "w").write(text[:start.end()] + body + text[end:])
    print(f"{target}: {instance}.{pin} tied to {value}")


if __name__ == "__main__":
    main()
