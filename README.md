# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_closure`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip, and the bus repeaters and the H-tree clock trunk, which starts at the clock pin in the middle of the south edge, in the south strip.

## Status

Milestones 1 and 2 are closed: the full-size design is placed, scanned, clocked, routed, merged to GDS and proven equal to its RTL at both levels, and RTL freeze is declared at commit `5963548` (the last that changed `rtl/`; it changed only simulation checks, the logic is that of `a3c1de8`), with the die outline derived in the specification (Floorplan, Outline at RTL freeze). Milestone 3 (closure to SIGNOFF PASS at both levels) is in progress. The partition is signed off: its whole run on `scatter_setup_margin` says SIGNOFF PASS (29 checks). The top is not: its whole run on `top_closure`, after the partition's, says SIGNOFF OPEN with 28 checks passed (slack, IR, LVS, power, gatesim, levels, rebuilt, equivalence, bench, coverage and mutants among them) and two listed misses, DRC (M4.W.3 in the partitions' SRAM-bar vias) and clocks (port skew and clock slew in the AXI4 master), each in `signoff/pending` with its figure. Flat timing over both levels meets the 650 ps insertion and 120 ps skew limits at every corner.

The layouts are run `scatter_setup_margin` (the partition) and run `top_closure` (the top), both built by `make` from commit `6f5cf58`; later commits changed only documents, the committed views, the pin-order check and the open items. The whole sign-off runs and their excerpts are in `runs/signoff_runs.rst`, the run table in `runs/runs.csv` and the figures that sign-off recorded (`--record`) in `runs/signoff.csv`. The records of this milestone are `runs/clock_latency.rst` (where the old tree spent its time), `runs/top_clock_tree.rst` (the new tree), `runs/top_cell_growth.rst` (cells by kind and stage), `runs/partition_margin.rst` and `runs/top_grid_ir.rst` (the top's grid and DRC).

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro. Die outline at freeze: 846.72 x 267.03 um, partitions 157.68 x 216 um at 61.9% start utilization, held by the locked goals on the die area.
- Size: `LANES` stays at 8, since at 4 lanes the workload runs at 835 link beats per kcycle against the goal of 990 (runs `bench_lanes4` and `bench_lanes8`, `make lanes`). The specification's size is the synthesized one, 93,817 cells per partition and 33,109 at the top (sign-off's size check, about 408,000 in all), against the mission's estimate of 310,000 (record `runs/scatter_lanes.rst`).
- Reference model, self-checking testbench (12 runs), latency test (also on the routed netlists, `make latency-netlist`). Sign-off's bench, coverage and mutants checks pass at both levels: mutants 30 of 30 caught at the top and 27 of 30 at the partition; the survivors are listed.
- Clock tree of the top (record `runs/top_clock_tree.rst`): `core_clk` enters in the middle of the south edge and an H-tree trunk reaches the four partitions through equal runs; the link and AXI4 port registers have trees of their own; early registers take delay as high in their tree as allowed. Flat timing over both levels (`make flat-timing` on `top_closure`): the latest register 577.1 ps after the pin at SS (751.1 ps on `top_grid`), skew 83.4, 56.3 and 63.7 ps at SS, TT and FF (150.5, 88.8, 103.2), setup +8.5 ps at SS and hold +4.5 ps at FF.
- Hold repair at the top: the routed repair keeps 12 ps of hold at every endpoint and widens only the core clock's port budgets by the reference register's distance from each corner's mean, where it raised every endpoint's aim before (17,981 hold buffers on `top_grid`, most of them on scan inputs at FF). The top routes with 83,116 cells (93,347 on `top_grid`).
- Partition margin (record `runs/partition_margin.rst`): the macros' clock buffers hang on copies of their feed's driver, and the routed repair keeps 10 ps of setup in hand. Its third whole sign-off run says SIGNOFF PASS (29 checks): setup +15.5 ps at SS, hold +8.2 ps at FF, port skew 12.7 ps, clock slew 31.5 ps, static drop 0.30% and 0.27%; the slow view's minimum period 701.5 ps (711.9 ps before), flops clocked 225.3 to 253.7 ps after the partition's pin at SS (221.8 to 266.9).
- Power grid of the top (record `runs/top_grid_ir.rst`): a VDD and VSS bump checkerboard at most 24 um apart with columns at both edges, 2.0 um M8 and M9 straps every 6 um, M7 pairs every 5.4 um centred on each partition, straps of the banks' own, and via arrays at the kit's cut pitch. Static drop 0.62% on VDD and 0.58% on VSS in the top's whole run (3.08% and 4.65% before), against the top's 1.6% share; the partition's own is 0.30% (VDD) and 0.27% (VSS) against 0.4%.
- Hand-off (`make handoff`): merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the constraints by mode and corner with every port budget's reference written in, for both levels, with a manifest; `views/` commits the LEF, Liberty and pin order, which sign-off's rebuilt check compares with the hand-off (`make refresh-views` renews them).
- Equivalence of both routed levels with their RTL in two proven steps (RTL to placed netlist, placed to routed netlist), scan shift through all 38 chains and the four-state reset simulation on the routed netlists, all in `make checks` and `make ci`. On the layouts of this milestone they were run for the partition (equivalence, 38 s and 17 s), while for the top only sign-off's own equivalence, gate-level and LVS checks ran; the project's top-level equivalence steps, scan shift and four-state simulations are left to CI.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan, pin order and scan checks, layout figures, routed-layout check, scan shift and four-state reset simulations, flat timing over both levels at each corner, equivalence, the withdrawn-shape check (netlists, DEFs, LEFs and GDS of the hand-off), the latency test on the RTL and on the routed netlists, the hand-off constraints in the open timer, and the comparison of the committed bump points with the floorplan.

Open (also in `signoff/pending`):
- Top clocks (`spe_top:clocks`): port skew 38.8 ps at SS against 35.55 ps, on the AXI4 write slices' registers, which the AXI4 port tree clocks 25 ps after the other taps so that their clock gates' enables meet setup; clock slew 102.0 ps at TT against 60 ps on 1,673 of 16,055 register pins, on 66 leaf nets of 33 to 40 registers over 120 to 170 um of wire in the AXI4 master, where the new grid's M7 straps take a quarter of the tracks that the clock uses. On the previous grid (run `top_htree`) port skew passed and the slew was 87.0 ps on 487 pins. A trial with smaller leaf clusters deepened the tree by 50 ps and was stopped (record `runs/top_clock_tree.rst`).
- Top DRC (`spe_top:drc`): M4.W.3 on the partitions' own vias from the SRAMs' M4 supply bars to their M5 straps, whose M4 pad the grid generator draws to the bar's 0.096 um height, an even multiple of M4's width. The partition's own runs draw too few windows to meet them. The fix, a one-row via with a 0.072 um pad, was tried on the partition's floorplan only, since it rebuilds the signed-off partition (record `runs/top_grid_ir.rst`). V6.S.1-2-3 is gone.
- The paths from the AXI4 readies into the write clock gates' enables are the top's worst setup paths (+8.5 ps at SS in sign-off on `top_closure`): the gates stand a tree level ahead of their registers, and the AXI4 port tree runs 25 ps after the other taps to give them room, which the port skew limit bounds.
- The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7 and 30, control 96 and 105 (the context store's write-back buffer, which no run reads); top control 92.
- Crossings: the core reset's paths through the test-mode bypass of its synchronizer are listed as scheme `other`, which sign-off takes on the reason alone; equivalence reads the RTL with open values as free (`golden_x` don't care).
- The layout tool's extraction and sign-off's differ; the ECO stage keeps 10 ps of setup and 12 ps of hold in hand at the top.
- Not done: a pass that takes out the hold buffers that no corner needs (the routed repair adds 1,248 on `top_closure`, the tree and global route stages some 9,000 more, most on scan inputs at FF), a breakdown of `top_closure`'s cells by kind (`make cell-growth` was run on `top_grid` only), and whole-die DRC coverage (sign-off draws a sample of windows each run, and no further seeds were run).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition: sign-off +15.5 ps (flow +10.6 ps); top: sign-off +8.5 ps; flat over both levels +8.5 ps | `scatter_setup_margin`, `top_closure` |
| Hold | met at every corner | partition +8.2 ps, top +4.0 ps (sign-off, FF); flat over both levels +4.5 ps at FF | `scatter_setup_margin`, `top_closure` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition 225.3 to 253.7 ps; flat over both levels, latest register 577.1 ps | `scatter_setup_margin`, `make flat-timing` on `top_closure` |
| Skew across both levels (flat) | at most 120 ps | 83.4 ps at SS, 56.3 at TT, 63.7 at FF | `make flat-timing` on `top_closure` |
| Port skew at the core clock's port registers | at most 35.55 ps | partition 12.7 ps; top 38.8 ps at SS (listed) | sign-off |
| Clock slew | at most 60 ps | partition 31.5 ps; top 102.0 ps at TT on 1,673 pins (listed) | sign-off |
| Router DRC markers | 0 | 0 at both levels | `scatter_setup_margin`, `top_closure` |
| DRC and LVS (sign-off) | clean | partition clean (signed off); top LVS clean, DRC 3,980 M4.W.3 markers in the partitions' SRAM-bar vias on the 459 windows drawn (listed), V6.S.1-2-3 gone | whole sign-off runs |
| Static IR drop | 2% (1.6% top, 0.4% partition) | partition 0.30% (VDD), 0.27% (VSS); top 0.62% (VDD), 0.58% (VSS) | whole sign-off runs |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3, on the RTL and the routed netlists | `make latency`, `make latency-netlist` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency`, `make latency-netlist` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 at 8 lanes (835 at 4) | bench `+test=workload`, `make lanes` |
| Withdrawn 256x128 macro | in no netlist, DEF, LEF or GDS | none in the kit copy and in the netlists, DEFs, LEFs and GDS of both levels and the hand-off | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Die area at RTL freeze | at most 226,100 um2 top, 34,059 um2 partition | 226,099.6 and 34,058.9 um2 | floorplans |
| SLVT share | at most 25% of cells | routed: partition 18.7% of its cells; top 2.8% | `make layout-figures` |
| Cells | about 94,000 per partition, 33,000 top, 408,000 in all (mission's estimate 70,000, 30,000 and 310,000) | 93,817 and 33,109 (synthesis); 108,559 and 83,116 routed | `scatter_setup_margin`, `top_closure` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `make layout-figures` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains, 124,463 scan flops | `make scan-sim` |
| Power (workload, TT) | not bounded | partition 141.5 mW; top with its four partitions 729.0 mW | whole sign-off runs |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels (`make function`), run beside the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the hand-off, the project's own checks with their bad cases, the latency test on the RTL and the routed netlists, and equivalence of each level's routed netlist with its RTL in two steps (about 60 to 75 minutes on 15 cores; the function checks alone took 46 minutes one level after the other at 8 jobs) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make handoff` | the hand-off of both levels with its manifest in `build/handoff/` (about 5 minutes from the routed databases) |
| `make refresh-views` | the committed views, pin order and generated sections of the memory map and integration notes, from the build (`LAYOUT_RUNS` names the runs) |
| `make model` | the Murphi models (outside CI) |
| `make latency`, `make latency-netlist` | the dispatch bound at each partition and the read latency of every memory, on the RTL and on the routed netlists |
| `make lanes LANES=N` | the workload and rate tests with every partition at N lanes |
| `make flat-timing` | insertion, skew, setup and hold over both levels flat, at each corner |
| `make clock-breakdown`, `make cell-growth` | the clock path of the latest, earliest and port registers by segment, and the top's cells by kind and stage |
| `make signoff` | every level through GDS and the hand-off, then the whole sign-off of the partition and of the top, one at a time (1 h 51 min for the partition at 10 jobs, 50 min for the top at 14), and the project's checks; fails at the end if either level fails (outside CI) |