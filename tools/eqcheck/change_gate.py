import re
import sys

source, target, cell, new_cell = sys.argv[1:5]
text = open(source).read()

instance = re.search(r'^(\s*)' + re.escape(cell) + r'(\s+)(\S+)', text, re.M)
if not instance:
    sys.exit(f"{source}: no instance of {cell}")
print(f"instance {instance.group(3)}: {cell} changed to {new_cell}")
with open(target, 'w') as file:
    file.write(text[:instance.start()] + instance.group(1) + new_cell + instance.group(2) + instance.group(3) + text[instance.end():])
