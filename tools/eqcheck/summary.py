import json
import sys

label, path = sys.argv[1:3]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f"{label}: no report ({error})")

resources = report.get('resources') or {}
counted = report.get('counted') or {}
print(f"{label}: {report['verdict']} (exit {report['exit_code']}) in {resources.get('wall_s', 0):.0f} s, "
      f"peak {resources.get('peak_rss_mb', 0) / 1024:.1f} GB, "
      f"{counted.get('outputs_compared', 0)} outputs and {counted.get('box_pins_compared', 0)} box pins compared")
if report.get('why'):
    print(f"  {report['why']}")
for difference in (report.get('comparison') or {}).get('differences', [])[:4]:
    print(f"  differs: {difference['golden']} after {difference.get('frames', '?')} cycles")
for assumption in report.get('assumes', []):
    print(f"  assumes {assumption}")
