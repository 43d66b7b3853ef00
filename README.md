# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_signoff_margins`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip and the bus repeaters and the clock trunk in the south strip.

## Status

Milestone 1 (the full-size design placed at 711 ps) is closed. Milestone 2 (scan, clock tree, routing, GDS and sign-off at both levels, then RTL freeze) is under way: both levels are routed with no router DRC marker, merged to GDS and proven equal to their RTL; sign-off's timing and electrical checks pass on both routed levels; RTL freeze is declared at commit `5963548` (the last that changed `rtl/`; it changed only simulation checks, the logic is that of `a3c1de8`), with the die outline derived in the specification (Floorplan, Outline at RTL freeze). Nothing is signed off: the partition's whole sign-off run fails on static IR drop (1.10% against its 0.4% share), on gate-level runs that judged RTL checks before the first reset (mended in commit `5963548`, not run again) and on the missing run record; the top has had no whole run yet. Figures come from the runs named in each row, whose commits are in `runs/runs.csv`; the routed figures are from `make all` at commit `5963548`, whose layouts are those of commit `3a0be03` (records `runs/signoff_correlation.rst` and `runs/signoff_runs.rst`).

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro. RTL freeze at commit `5963548`: from here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Die outline at freeze: 846.72 x 267.03 um, partitions 157.68 x 216 um at 61.9% start utilization.
- Reference model, self-checking testbench (12 runs), latency test. `signoff run --only lock,design,bench,mutants` passes at both levels: mutants 30 of 30 caught at the top (control 19 of 20) and 27 of 30 at the partition (control 18 of 20); the survivors are listed.
- Line and branch coverage over all runs (`make coverage`): top 97.4% of lines and 96.5% of branches, partition 98.5% and 97.8% (RTL of commit d309531; not measured again after the check move of commit 5963548).
- Partition routed (run `scatter_budgets`): setup +5.3 ps at SS, hold +25.2, +15.0 and +7.7 ps at SS, TT and FF (the flow's check, one corner a session), 0 router DRC markers, GDS. A whole sign-off run (`runs/signoff_runs.rst`) passes 25 checks, among them DRC, LVS, routing, clocks (latency 247.8 ps, skew 31.7 ps), slack (setup +9.7 ps, hold +7.4 ps), electrical, power (141.3 mW), equivalence, coverage and mutants; it fails ir, gatesim and record (listed).
- Top routed on the partition's routed views (run `top_signoff_margins`): setup +3.2 ps at SS, hold +12.9, +14.2 and +11.0 ps, 0 router DRC markers, GDS. Sign-off's slack and electrical checks pass on it (setup +2.9 ps, hold +4.7 ps; `--only slack,electrical`). No whole sign-off run has been made on the top.
- Sign-off correlation (`runs/signoff_correlation.rst`): the top's trunk, tap and root nets bore their buffers' names and lost their parasitics in sign-off's timer (hold had read -124.6 ps, setup -108.5 ps); the scan enable's tree was never slew-repaired because the flow held it low; the port budgets' reference register was picked before the wires had parasitics. All three are mended, and the routed-layout check now times one corner a session, as sign-off does.
- Equivalence of both routed levels with their RTL, in two proven steps: RTL to placed netlist, placed to routed netlist gate to gate (partition 49 s and 25 s, top 13 s and 4 s, all equivalent on the build of commit `5963548`; `equivalence-fault` changes a gate in the top's placed and routed netlists and both steps find it).
- Scan shift simulation through all 8 partition chains and 38 top chains (124,463 scan flops) and the four-state reset simulation, both on the routed netlists.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan and scan checks of both levels, layout figures (utilization, plain channels, SLVT share), routed-layout check (constraints, unconstrained endpoints, slack at every corner and mode against `signoff/pending`, one session each, macros, supplies, unrouted nets, nets named like an instance, router DRC), scan shift simulation, four-state reset simulation, flat timing over both levels at each corner, equivalence, the withdrawn-shape check and the latency test.

Open (also in `signoff/pending`):
- Clock insertion at SS: the partition's tree reaches its flops at 233.5 to 265.6 ps against the plan's 260 ps; the top's flops are clocked 566.5 to 685.0 ps after the pin. Flat timing over both levels: the latest register 735.3 ps after the clock pin at SS against 650 ps, and 129.7 ps of skew at SS against 120 ps (82.3 at TT, 97.0 at FF). The clock enters at the southwest corner and the trunk costs about 0.35 ps a micron at SS; the AXI4 master stands in the northeast corner, about 980 um of wire from the pin, which review finding R11 meant to avoid by keeping its registers in the south of the east region. Wide trunk wires would shorten the tree in the flow but not at sign-off (`runs/signoff_correlation.rst`, cause 5).
- The paths from the AXI4 readies into the write clock gates' enables vary by tens of picoseconds between layouts (-60.4 ps at SS in one trial, +3.2 in this build), because the gates stand a tree level ahead of the registers' mean arrival from which the 355 ps input budget counts; a delay buffer at those 16 gates' clock pins takes 18 ps of that back. A registered ready would end it, at the price of an RTL change after freeze.
- Whole sign-off runs: the partition's fails static IR drop (1.05% on VDD, 1.10% on VSS against its 0.4% share; 2 to 3 mV over most of the core and up to 7.7 mV at the north corners beside the buffer banks: the grid is too thin), its gate-level runs (the top's RTL checks judged a random start state before the first reset; mended in `5963548`, which the bench passes from random start states, but not run again) and its run record (`--record`, not yet made). The top has had no whole run, so its IR drop, DRC, LVS, clock and port skew, power and gate-level runs are unmeasured; `make signoff` runs both, one at a time (the partition's took 2 h 33 min).
- Cells: 93,829 per partition and 33,099 at the top (about 408,000 in all) against 70,000, 30,000 and 310,000 planned. Four lanes would come nearest the plan but miss the throughput goal; the partition stays at 8 lanes (record `runs/scatter_lanes.rst`).
- The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7 and 30, control 96 and 105 (the context store's write-back buffer, which no run reads); top control 92.
- Equivalence reads the RTL with open values as free (`golden_x` don't care), because two partition arrays are read past their end in states that the pointers never reach; the scan wiring and the crossings between the two clocks are outside what it compares.
- The layout tool's extraction and sign-off's differ: the flow read the top's port paths up to 10 ps better in setup and 8 ps better in hold than sign-off, so the ECO stage keeps 10 ps of setup and 12 ps of hold in hand at the top.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition routed +5.3 ps; top routed +3.2 ps, sign-off +2.9 ps; flat over both levels -13.9 ps on port paths | `scatter_budgets`, `top_signoff_margins` |
| Hold | met at every corner | partition +7.7 ps at FF; top +11.0 ps at FF, sign-off +4.7 ps; flat over both levels +3.7 ps at FF | `scatter_budgets`, `top_signoff_margins` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition alone 233.5 to 265.6 ps; top flops 566.5 to 685.0 ps; flat over both levels up to 735.3 ps (late arrival) | `scatter_budgets`, `top_signoff_margins` |
| Skew across both levels (flat) | at most 120 ps | 129.7 ps at SS, 82.3 at TT, 97.0 at FF | `make flat-timing` on `top_signoff_margins` |
| Router DRC markers | 0 | 0 at both levels | `scatter_budgets`, `top_signoff_margins` |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3 | `make latency` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 | bench `+test=workload` |
| Withdrawn 256x128 macro | in no netlist, DEF or LEF | none in the kit copy, netlists, DEFs and LEFs of both levels | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Partition start utilization | 62% | 61.9% at the floorplan, 70.0% placed, 74.2% routed | `scatter_budgets` |
| SLVT share | at most 25% of cells | routed: 18.3% of the partition's cells (15.6% of its cell area), 1.9% of the top's |  `make layout-figures` |
| Cells | 70,000 per partition, 30,000 top | 93,829 and 33,099 (synthesis); 106,438 and 80,771 routed | `scatter_pass3`, `top_placed_closure`, `scatter_budgets`, `top_signoff_margins` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `make layout-figures` |
| Global-route overflow of the top | none | 118 tracks in a trial at placement; none left by detailed routing | `top_placed_closure`, `top_signoff_margins` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains shift intact, 124,463 scan flops, on the routed netlists | `make scan-sim` on `top_signoff_margins` |
| IR drop, DRC, LVS | 2% (1.6% top, 0.4% partition), clean | partition: drop 1.05% (VDD) and 1.10% (VSS) against 0.4% (listed), DRC and LVS clean; top: not measured | full sign-off |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the project's own checks with their bad cases, the latency test and equivalence of each level's routed netlist with its RTL in two steps (about 60 minutes on 15 cores) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make model` | the Murphi models (outside CI) |
| `make latency` | the dispatch bound at each partition and the read latency of every memory |
| `make signoff` | every level through GDS, then the whole sign-off of the partition and of the top, one at a time (the partition's took 2 h 33 min at 4 jobs), and the project's checks; fails at the end if either level fails (outside CI) |
