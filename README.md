# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_area_roots`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip and the bus repeaters and the clock trunk in the south strip.

## Status

Milestone 1 (the full-size design placed at 711 ps) is closed. Milestone 2 (scan, clock tree, routing, GDS and sign-off at both levels, then RTL freeze) is under way: both levels are routed with no router DRC marker, merged to GDS and proven equal to their RTL, but the top misses setup by 12.8 ps in the flow and fails sign-off's slack check by up to 125 ps, the clock insertion limits are missed by up to 21 ps, and no whole sign-off run has been made at either level. Nothing is signed off. Figures come from the runs named in each row, whose commits are in `runs/runs.csv`; the routed figures are from `make all` at commit `2f2082d` (record `runs/area_roots.rst`).

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro.
- Reference model, self-checking testbench (12 runs), latency test. `signoff run --only lock,design,bench,mutants` passes at both levels: mutants 30 of 30 caught at the top (control 19 of 20) and 27 of 30 at the partition (control 18 of 20); the survivors are listed.
- Line and branch coverage over all runs (`make coverage`): top 97.1% of lines and 96.3% of branches, partition 98.3% and 97.7%.
- Partition routed: setup +6.4 ps at SS, hold +27.3, +15.1 and +7.7 ps at SS, TT and FF, 0 router DRC markers, GDS (run `scatter_slvt_tree`). Sign-off's slack and electrical checks pass on it (setup +11.2 ps, hold +7.3 ps; `--only slack,electrical`, excerpt in `runs/area_roots.rst`).
- Top routed on the partition's routed views: hold met at every corner (+1.2 ps at FF), 0 router DRC markers, GDS (run `top_area_roots`).
- Equivalence of both routed levels with their RTL, in two proven steps: RTL to placed netlist, placed to routed netlist gate to gate. The gate-to-gate step found a real fault in the chain restitch after the clock tree (functional loads of a shared scan buffer moved to the new chain end, at both levels); it is fixed, and the routed layouts of this commit are proven.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan and scan checks of both levels, layout figures (utilization, plain channels, SLVT share), routed-layout check (constraints, unconstrained endpoints, slack at every corner against `signoff/pending`, macros, supplies, unrouted nets, router DRC), scan shift simulation through all 8 partition chains and 38 top chains, four-state reset simulation of both levels, flat timing over both levels at each corner, equivalence, the withdrawn-shape check and the latency test.

Open (also in `signoff/pending`):
- The routed top misses setup at SS by 12.8 ps (run `top_area_roots`, from -114.0 ps in `top_first_route`). The worst paths run from `m_axi_awready` and `m_axi_wready` into the enables of the AXI4 write clock gates, whose clock pins stand ahead of the registers' mean arrival from which the port budget counts.
- Clock insertion at SS: the partition's tree reaches its flops at 233.6 to 264.8 ps against the plan's 260 ps; the top's flops are clocked 582.9 to 670.9 ps after the pin against 650 ps. The top's registers now hang on four area trees that the trunk feeds (see the specification's Clocking section); the balance is set at placement, and routing adds about 45 ps. Flat timing over both levels: see the table below. Review finding R11 relied on keeping the AXI4 registers in the south of the east region; the master stands in the northeast corner, and the finding needs another look.
- Sign-off's slack and electrical checks fail on the routed top (`--only slack,electrical`, excerpt in `runs/area_roots.rst`): hold misses by up to 125 ps on the link inputs at every corner, setup by 109 ps from a partition's status output to its relay, and 48 pins of the scan enable's tree exceed the 320 ps slew limit. The flow's own figures for the same layout are -12.8 ps setup and +16.3 ps hold at SS; the cause of the difference (the mean clock arrival from which the port budgets count is the first suspect) is not found yet.
- No whole `signoff run` has been made at either level, so IR drop, DRC, LVS, clock slew, port skew and the power figures are unmeasured. The partition's clock audit ran past the default time-out in an earlier partial run; its configuration triples the time-outs.
- The top's floorplan check misses one item: the line collection registers' mean stands 0.3 um below the north strip, because some sit in the channels between the partitions.
- Cells: 93,829 per partition and 33,099 at the top (about 408,000 in all) against 70,000, 30,000 and 310,000 planned. Four lanes would come nearest the plan but miss the throughput goal; the partition stays at 8 lanes (record `runs/scatter_lanes.rst`).
- The die is 846.72 x 267.03 um with partitions of 157.68 x 216 um. The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7 and 30, control 96 and 105 (the context store's write-back buffer, which no run reads); top control 92.
- Equivalence reads the RTL with open values as free (`golden_x` don't care), because two partition arrays are read past their end in states that the pointers never reach; the scan wiring and the crossings between the two clocks are outside what it compares.
- The scan shift simulation and the four-state reset simulation read the placed netlists. The chains are restitched after the clock tree, so the routed chains are not simulated yet; the routed netlists are proven equal to the placed ones only with `scan_en` low.
- RTL freeze has not been declared, and the die outline derivation that goes with it is not written.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition routed +6.4 ps; top routed -12.8 ps (listed); flat over both levels -65.3 ps on port paths | `scatter_slvt_tree`, `top_area_roots` |
| Hold at FF | met | partition +7.7 ps, top +1.2 ps (flow's extraction); flat over both levels -39.4 ps on port paths | `scatter_slvt_tree`, `top_area_roots` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition alone 233.6 to 264.8 ps; top flops 582.9 to 670.9 ps; flat over both levels up to 717.8 ps (late arrival) | `scatter_slvt_tree`, `top_area_roots` |
| Router DRC markers | 0 | 0 at both levels | `scatter_slvt_tree`, `top_area_roots` |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3 | `make latency` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 | bench `+test=workload` |
| Withdrawn 256x128 macro | in no netlist, DEF or LEF | none in the kit copy, netlists, DEFs and LEFs of both levels | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Partition start utilization | 62% | 61.9% at the floorplan, 70.0% placed, 74.2% routed | `scatter_slvt_tree` |
| SLVT share | at most 25% of cells | 13.1% in the placed partition, 1.6% at the top (placed; the SLVT clock buffers come later and are not counted yet) | `make layout-figures` |
| Cells | 70,000 per partition, 30,000 top | 93,829 and 33,099 (synthesis) | `scatter_pass3`, `top_placed_closure` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `make layout-figures` on `top_area_roots` |
| Global-route overflow of the top | none | 118 tracks in a trial at placement; none left by detailed routing | `top_placed_closure`, `top_area_roots` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains shift intact, 124,463 scan flops (placed netlists; the chains are restitched after the clock tree, and the routed chains are not simulated yet) | `make scan-sim` on `top_area_roots` |
| Skew across both levels (flat) | at most 120 ps | 92.3 ps at SS, 114.8 at TT, 138.3 at FF | `make flat-timing` on `top_area_roots` |
| IR drop, DRC, LVS | 2%, clean | not yet measured (no whole sign-off run) | |

Figures that rest on the SRAMs' typical-only Liberty, and the flow's own timing, are estimates until sign-off.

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the project's own checks with their bad cases, the latency test and equivalence of each level's routed netlist with its RTL in two steps (about 60 minutes on 15 cores) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make model` | the Murphi models (outside CI) |
| `make latency` | the dispatch bound at each partition and the read latency of every memory |
| `make signoff` | every level and the full sign-off (outside CI) |
