import re
import sys

source, target, top = sys.argv[1:4]
outputs = sys.argv[4:]
text = open(source).read()

header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f"{source}: no module {top}")
ports = [port.strip() for port in header.group(1).split(',')]
missing = [name for name in outputs if name not in ports]
if missing:
    sys.exit(f"{source}: {top} has no port {' '.join(missing)}")
end = text.index('endmodule', header.end())
body = text[header.end():end]

# the port stays as a wire, so that its drivers remain legal and nothing reads it
for name in outputs:
    declaration = r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(name) + r'\s*;'
    body, count = re.subn(declaration, lambda match: match.group(1) + 'wire' + match.group(2) + name + ';', body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {name}")

kept = ', '.join(port for port in ports if port not in outputs)
with open(target, 'w') as file:
    file.write(text[:header.start()] + f'module {top}({kept});' + body + text[end:])
