import argparse
import gzip
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--folder', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--reference', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--stages', default='', help='stages of synthesis; none for a netlist as the reference')
parser.add_argument('--clocks', required=True)
parser.add_argument('--held', default='')
parser.add_argument('--libs', required=True)
parser.add_argument('--threads', type=int, required=True)
parser.add_argument('--wall', type=int, required=True)
parser.add_argument('--memory', type=int, required=True)
options = parser.parse_args()


def link(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


# inputs one folder below the job, as hard links where the file system allows
inputs = os.path.join(options.folder, 'in')
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
link(options.reference, os.path.join(inputs, 'ref.v'))
link(options.netlist, os.path.join(inputs, 'net.v'))
# a gate-level reference (an earlier netlist of the flow) needs no stages of synthesis
gate_reference = options.stages == 'none'
if not gate_reference:
    if not os.path.isfile(os.path.join(options.stages, 'hints.lec')):
        sys.exit(f"{options.stages}: no stages of synthesis")
    shutil.copytree(options.stages, os.path.join(inputs, 'stages'), copy_function=link)

# a black box that a library already defines must not be declared again
libraries = [os.path.realpath(path) for path in options.libs.split()]
cells = set()
for path in libraries:
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        cells.update(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)', file.read(), re.M))
boxes = '' if gate_reference else open(options.reference + '.boxes').read()
missing = [match.group(0) for match in re.finditer(r'(?:\(\*[^*]*\*\)\s*)?module\s+(\w+)\b.*?endmodule', boxes, re.S)
           if match.group(1) not in cells]
design_files = ['in/ref.v']
netlist_files = ['in/net.v']
if missing:
    with open(os.path.join(inputs, 'boxes.v'), 'w') as file:
        file.write('\n'.join(missing) + '\n')
    design_files.append('in/boxes.v')
    netlist_files.append('in/boxes.v')

# an x that the RTL leaves open may take any value in the netlist
findings = [] if gate_reference else [line.split()[0] for line in open(options.reference + '.findings') if line.strip()]
open_values = sorted({kind for kind in findings if kind in ('x', 'undriven', 'full_case', 'parallel_case')})
if 'z' in findings:
    sys.exit(f"{options.reference}: the RTL drives z")

clocks = options.clocks.split()
held = options.held.split()
lines = [
    'input_paths:',
    f'  - {quoted(design_files)}',
    f'  - {quoted(netlist_files)}',
    f"verilog_design1_top: '{options.top}'",
    f"verilog_design2_top: '{options.top}'",
    f'liberty_files: {quoted(libraries)}',
    'mode: replace',
    f"golden_x: {'dont_care' if open_values else 'free'}",
    'coarse_cells: true',
    f'clock: {quoted(clocks)}',
]
# with several clocks the checker needs control_rule off, and glitches and crossings are left to the crossing check
if len(clocks) > 1:
    lines.append('control_rule: off')
if held:
    lines.append('constants: {' + ', '.join(f'{name}: 0' for name in held) + '}')
if not gate_reference:
    lines.append("hints: ['in/stages']")
lines += [
    f'threads: {options.threads}',
    f'budget_wall_s: {options.wall}',
    f'budget_rss_gb: {options.memory}',
    'report_json: report.json',
    'log_file: detail.log',
]
with open(os.path.join(options.folder, 'job.yaml'), 'w') as file:
    file.write('\n'.join(lines) + '\n')
if open_values:
    print(f"{options.top}: the RTL leaves values open ({', '.join(open_values)}), so the netlist may take any of them")
