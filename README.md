# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![placed top level](runs/spe_top_placed.png)

The picture is the placed top level (run `top_axi_fence`, one run before the last): the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the strips and the east region.

## Status

Milestone 1 (full-size design placed at 711 ps) is partly closed. Figures come from commit `2428911` unless a row names another; the runs are in `runs/runs.csv` with a record of each that decided something. Nothing is signed off: the clock tree, routing, GDS and a whole sign-off run have not been reached at either level.

Closed:
- Specification, interface specification, rebanked memory map, design review (R1 to R14 and four cases of a second review) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro.
- Reference model, self-checking testbench (12 runs, about 15 s) and the latency test. `signoff run --only lock,design,bench,mutants` passes at the partition level (mutants: the bar is met, six survivors listed below); at the top, design and bench pass and mutants miss the bar (below).
- Partition placed at SS within the milestone's 5% of the period.

Open (also in `signoff/pending`):
- The top level places at WNS -156.0 ps (TNS -4.2 ns) against the milestone's -36 ps (run `top_scan_budget`). The worst paths are the partitions' scan outputs in functional mode (-156 to -131 ps), then the credit return into the launch decision (-97.9 ps), the AXI4 write count relay (-70.1 ps), the repeater register to P3's bus (-68.0 ps) and the template read data to the host port (-51.1 ps).
- Cells: 93,829 per partition and 33,413 at the top (about 409,000 in all) against 70,000, 30,000 and 310,000 planned. Four lanes would come nearest the plan but miss the throughput goal; the partition stays at 8 lanes (record `runs/scatter_lanes.rst`).
- The die is 846.72 x 267.03 um (3.17:1) with partitions of 157.68 x 216 um, against the plan's first figures of 735 x 245 and 130 x 195. The bus run to P3 is about 330 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutants at the top level: 24 of 30 caught (80%, bar 85%). The survivors sit in the partitions' line table, loop set-up, slot list, context flags and generator, and have no better test yet.
- Surviving mutants at the partition level (within the bar, still to get better tests): a context bank's enable stuck at 1, a slot-list pick, the set-up start, the drain's close space, the context store's buffered-read flag and the write-back condition.
- The top has no floorplan and scan check script of its own yet (the partition's runs in CI). Coverage, gate-level simulation, equivalence, scan shift simulation, four-state reset simulation and flat timing are not yet run as project checks.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition placed WNS +17.6 ps; top placed WNS -156.0 ps (ideal clocks, estimates) | `scatter_pass3` (3e9cf07), `top_scan_budget` |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3 | `make latency` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 | bench `+test=workload` |
| Withdrawn 256x128 macro | in no netlist, DEF or LEF | none in the kit copy, netlists, DEFs and the partition LEF | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Partition start utilization | 62% | 61.9% at the floorplan, 70.2% placed | `scatter_pass3` |
| SLVT share | at most 25% of cells | 16.1% in the placed partition | `make spe_scatter-check` |
| Cells | 70,000 per partition, 30,000 top | 93,829 and 33,413 (synthesis) | `scatter_pass3`, top trial synthesis |
| Plain channels at the top | at most 12 um | 8 um between partitions | top floorplan |
| Layers | partition M1-M6, top to M7, M8-M9 power | set in the flow; routing not yet run | settings |
| Clock insertion, skew, IR drop, hold at FF | 650 ps, 120 ps, 2%, met | not yet run (no clock tree or routing) | |

Figures that rest on the SRAMs' typical-only Liberty, and every timing figure before the clock tree, are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers for memories, clock gates and synchronizers), `top/`, `scatter/`, and `macro_models/` (the project's own simulation models of the macros) |
| `model/` | the reference model used by the testbench, and `murphi/`, the protocol and pipeline models |
| `tb/`, `tests/` | the top-level testbench, the latency test, and the inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage (`common/`, `scatter/`, `top/`) and `flow.mk` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs (see `tools/README.rst`) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items, design descriptions |
| `doc/` | specification, interface specification, memory map, design review, integration notes |
| `runs/` | table of runs, run records and pictures |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools named in `tools/README.rst`, Verilator, OpenROAD and KLayout, and the ASAP7 platform under `$FLOW_HOME`. `make model` also needs the Debian package rumur, which it installs.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the flow of both levels at full size as far as it goes (placement), `signoff run --early` on each placed layout, the floorplan and scan check of each level, the withdrawn-shape check and the dispatch and memory latency test |
| `make` | kit, both levels through placement, the partition's views |
| `make model` | the Murphi models (outside CI) |
| `make latency` | the dispatch bound at each partition and the read latency of every memory |
| `make signoff` | every level and the full sign-off (outside CI) |
