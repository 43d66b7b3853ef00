# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_signoff_margins`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip and the bus repeaters and the clock trunk in the south strip.

## Status

Milestone 1 (the full-size design placed at 711 ps) is closed. Milestone 2 (scan, clock tree, routing, GDS and sign-off at both levels, then RTL freeze) has had its full pass: both levels are routed with no router DRC marker, merged to GDS, proven equal to their RTL, and each has had a whole `signoff run`. RTL freeze is declared at commit `5963548` (the last that changed `rtl/`; it changed only simulation checks, the logic is that of `a3c1de8`), with the die outline derived in the specification (Floorplan, Outline at RTL freeze). The partition is signed off: its second whole run says SIGNOFF PASS. The top is not: every miss below is in `signoff/pending` with its figure.

The layouts are those of commit `14bc9a5` (the partition's thicker power grid), built by `make all` at commit `fdab1f9` as runs `scatter_grid` and `top_grid`; later commits changed only the bench's test-mode reset (commit `7eb10ef`), the open items, the records and the bump points' file, and rebuilding the top gives the same DEF, GDS and netlist. The whole sign-off runs and their excerpts are in `runs/signoff_runs.rst`, the grid trials in `runs/partition_grid.rst`, the run table in `runs/runs.csv` and the figures that sign-off recorded (`--record`, at both levels) in `runs/signoff.csv`.

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro. RTL freeze at commit `5963548`: from here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Die outline at freeze: 846.72 x 267.03 um, partitions 157.68 x 216 um at 61.9% start utilization.
- Size: `LANES` stays at 8, since at 4 lanes the workload runs at 835 link beats per kcycle against the goal of 990 (runs `bench_lanes4` and `bench_lanes8`, `make lanes`). The specification's size is the synthesized one, 93,817 cells per partition and 33,109 at the top (sign-off's size check, about 408,000 in all), against the mission's estimate of 310,000 (record `runs/scatter_lanes.rst`).
- Reference model, self-checking testbench (12 runs), latency test. Sign-off's bench, coverage and mutants checks pass at both levels in the whole runs: mutants 30 of 30 caught at the top (control 19 of 20) and 27 of 30 at the partition (control 18 of 20); the survivors are listed. Coverage over all runs: top 97.4% of lines and 96.5% of branches, partition 98.5% and 97.8% (`make coverage`, RTL of commit d309531); sign-off's own coverage check passes at both levels.
- Partition, run `scatter_grid`: setup +0.4 ps at SS in the flow's one-corner check, hold +28.5, +16.7 and +9.9 ps at SS, TT and FF; 107,491 cells; 0 router DRC markers; GDS. Its whole sign-off run passes 25 checks, among them DRC, LVS, routing, static IR drop (0.30% on VDD, 0.25% on VSS against the 0.4% share; 1.05% and 1.10% on the old grid), slack (setup +4.6 ps, hold +9.0 ps), clocks (latency 239.3 ps, skew 45.1 ps), power (141.4 mW), equivalence, coverage and mutants. Its gate-level runs failed one test, whose bench fault is mended in commit `7eb10ef`; the second whole run, on the mended bench, says SIGNOFF PASS (27 checks pass, gatesim 24 of 24 items), and the top's gatesim passes 24 of 24 items on the same bench (`--only gatesim`).
- Top, run `top_grid`: 93,347 cells, 0 router DRC markers, GDS. Its whole sign-off run passes 23 checks, among them LVS, routing, grid, macros, structure and crossings (the port and crossing lists are in `signoff/spe_top.toml`), equivalence, electrical, power (730.5 mW with the partitions' own runs), bench, coverage and mutants; hold +4.6 ps at FF. Two of its failures pass in later `--only` runs on the same layout: gatesim on the mended bench (24 of 24 items) and levels against the partition's passing run. Its other misses are listed below.
- Partition power grid (`runs/partition_grid.rst`): M5 and M6 strap pairs every 2.7 um, 0.216 um M5 straps, a pair at each row end beside a macro keep-out, and the macros' clock buffers off the rows' ends with no shared rail.
- Sign-off correlation (`runs/signoff_correlation.rst`): net names, the scan enable's slew repair and the port budgets' reference register, all mended; the routed-layout check times one corner a session, as sign-off does.
- Equivalence of both routed levels with their RTL, in two proven steps: RTL to placed netlist, placed to routed netlist gate to gate (partition 41 s and 13 s, top 6 s and 3 s, all equivalent on the build of commit `fdab1f9`; `equivalence-fault` changes a gate in the top's placed and routed netlists and both steps find it).
- Scan shift simulation through all 8 partition chains and 38 top chains (124,463 scan flops) and the four-state reset simulation, both on the routed netlists of commit `fdab1f9`.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan and scan checks of both levels, layout figures (utilization, plain channels, SLVT share), routed-layout check (constraints, unconstrained endpoints, slack at every corner and mode against `signoff/pending`, one session each, macros, supplies, unrouted nets, nets named like an instance, router DRC), scan shift simulation, four-state reset simulation, flat timing over both levels at each corner, equivalence, the withdrawn-shape check, the latency test, and the comparison of the committed bump points with the latest floorplan (`check-power-sources`, which found the committed file stale when it was first run).

Open (also in `signoff/pending`):
- Top timing: sign-off misses setup at SS by 12.4 ps on 148 endpoints from `link_data` into the ingress registers (the flow's one-corner check: -1.5 ps, `m_axi_wready` into the write address valid register). Those inputs run through up to ten hold buffers, with about 90 ps of hold slack left at every corner when each corner is timed alone: the routed repair times all corners in one session, where one reference register serves every corner's port budgets, and it added 17,957 hold buffers against 5,146 on the previous partition views. The partition's slow view gives its clock pin a minimum period of 711.9 ps. Both came with the partition's new grid, whose tree and views changed; on the previous layouts sign-off's top slack was +2.9 ps.
- Top static IR drop: 4.65% on VSS against the 1.6% share (32.5 mV at the west edge, where the first VSS bump column stands 51 um in, and the rails reach M7 only through stacked vias). VDD was not measured in the whole run, because the top row of its bump points lay past the VDD straps' ends; with those points left out (commit `c7c2645`), `--only ir` measures 3.08% on VDD (21.6 mV at partition P2).
- Top DRC: V6.S.1-2-3 (76,400 markers in the grid's via arrays from the rails to M7; a trial with a 0.078 um cut pitch left 3,570) and M4.W.3 (4,096 markers at the north edge of partition P3), on the 459 of 2,295 windows that sign-off drew.
- Top clocks: port skew 59.9 ps at SS against 35.6 ps at the core clock's port registers, clock slew 75.9 ps at TT against 60 ps on 711 register pins of the AXI4 master.
- Clock insertion at SS: the partition's tree reaches its flops at 221.8 to 266.9 ps against the plan's 260 ps; the top's flops are clocked 561.9 to 700.0 ps after the pin. Flat timing over both levels: the latest register 751.1 ps after the clock pin at SS against 650 ps, 150.5 ps of skew at SS against 120 ps (88.8 at TT, 103.2 at FF), flat setup -28.8 ps at SS and hold +6.4 ps at FF. The clock enters at the southwest corner and the trunk costs about 0.35 ps a micron at SS; the AXI4 master stands in the northeast corner, about 980 um of wire from the pin.
- The paths from the AXI4 readies into the write clock gates' enables vary by tens of picoseconds between layouts, because the gates stand a tree level ahead of the registers' mean arrival from which the 355 ps input budget counts.
- The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7 and 30, control 96 and 105 (the context store's write-back buffer, which no run reads); top control 92.
- Crossings: the core reset's paths through the test-mode bypass of its synchronizer are listed as scheme `other`, which sign-off takes on the reason alone; equivalence reads the RTL with open values as free (`golden_x` don't care).
- The layout tool's extraction and sign-off's differ; the ECO stage keeps 10 ps of setup and 12 ps of hold in hand at the top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition: flow +0.4 ps, sign-off +4.6 ps; top: sign-off -12.4 ps (listed); flat over both levels -28.8 ps | `scatter_grid`, `top_grid` |
| Hold | met at every corner | partition +9.0 ps, top +4.6 ps (sign-off, FF); flat over both levels +6.4 ps at FF | `scatter_grid`, `top_grid` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition 221.8 to 266.9 ps; top flops 561.9 to 700.0 ps; flat up to 751.1 ps | `scatter_grid`, `top_grid` |
| Skew across both levels (flat) | at most 120 ps | 150.5 ps at SS, 88.8 at TT, 103.2 at FF | `make flat-timing` on `top_grid` |
| Router DRC markers | 0 | 0 at both levels | `scatter_grid`, `top_grid` |
| DRC and LVS (sign-off) | clean | partition clean (signed off); top LVS clean, DRC 80,496 markers in two rules (listed) | whole sign-off runs |
| Static IR drop | 2% (1.6% top, 0.4% partition) | partition 0.30% (VDD), 0.25% (VSS); top 3.08% (VDD, `--only ir`) and 4.65% (VSS) (listed) | whole sign-off runs |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3 | `make latency` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 | bench `+test=workload` |
| Withdrawn 256x128 macro | in no netlist, DEF or LEF | none in the kit copy, netlists, DEFs and LEFs of both levels | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Partition start utilization | 62% | 61.9% at the floorplan, 70.6% placed, 74.5% routed | `scatter_grid` |
| SLVT share | at most 25% of cells | routed: 17.7% of the partition's cells (15.3% of its cell area), 1.3% of the top's | `make layout-figures` |
| Cells | about 94,000 per partition, 33,000 top, 408,000 in all (mission's estimate 70,000, 30,000 and 310,000) | 93,817 and 33,109 (synthesis); 107,491 and 93,347 routed | `scatter_grid`, `top_grid` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `make layout-figures` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains shift intact, 124,463 scan flops, on the routed netlists | `make scan-sim` on `top_grid` |
| Power (workload, TT) | not bounded | partition 141.4 mW; top with its four partitions 730.5 mW | whole sign-off runs |

Figures that rest on the SRAMs' typical-only Liberty are estimates.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels (`make function`, about 46 minutes at 8 jobs), the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the project's own checks with their bad cases, the latency test and equivalence of each level's routed netlist with its RTL in two steps (about 75 minutes on 15 cores) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make model` | the Murphi models (outside CI) |
| `make latency` | the dispatch bound at each partition and the read latency of every memory |
| `make signoff` | every level through GDS, then the whole sign-off of the partition and of the top, one at a time (1 h 41 min for the partition at 12 jobs, 43 min for the top at 14), and the project's checks; fails at the end if either level fails (outside CI) |
