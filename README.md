# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_port_skew`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip, and the bus repeaters and the H-tree clock trunk, which starts at the clock pin in the middle of the south edge, in the south strip.

## Design repairs after release 1.1

Three defects of release 1.1 are mended in the RTL, and both clock trees are built to the clock-path slew limit that the constraints set, which the project's own check measures at every clock-tree pin. Both levels were laid out again from the RTL (runs `scatter_repairs` and `top_port_skew`, records `runs/design_repairs.rst` and `runs/top_port_skew.rst`), and each passes the whole sign-off (see Status). These layouts are not a release: no run under the release bars was made on them.

- A template commit no longer overtakes headers already taken from the link: it waits for the beats queued in the ingress register and skid buffer when its request reaches the core side, and for no later one (interface specification, sections Where requests meet and Responses). The bench's `generation` run has both cases.
- The loop set-up passes over loops of one iteration and folds the next loop of more than one iteration into the row when it continues it, so a contiguous layout in one to four loops runs at the rate of one loop (design specification, Loop walk; interface specification, Rates). The `rates` run measures the contiguous cases of the targets table.
- `m_axi_awvalid` and `m_axi_wvalid` are gated with `core_rst_n`, so they are low whenever the pin is, as AXI4 asks of a master in reset; the pin-to-port path is bounded at three core clock periods, 1,778 ps on the die (interface specification, Core domain reset). The `reset_core` run checks it, and `make reset-valids-fault` shows the run failing without the gate.
- `make clock-slew` reads the slew at every clock-tree pin of both levels (buffers, gates, muxes, register, SRAM and partition clock pins) at SS, TT and FF in func and shift, on the hand-off's parasitics, and fails on any pin over the 60 ps limit; `make checks`, so `make signoff` and `make ci`, runs it, and `make clock-slew-case` is its failing case. The partition's constraints set the limit too.
- The AXI4 port tree of the top leads the other taps by 20 ps, which leaves room under the port skew limit for the slew repair after the tree, and no clock split puts a third buffer on a port's net.

## Release 1.1

Release 1.1 is commit `518aecf`. It differs from release 1.0 in the top's eco stage, which takes out the hold buffers that no corner needs before the routed repair (run `top_hold_trim`, record `runs/top_hold_trim.rst`): the top routes with 9,739 hold buffers and 79,119 cells, against 13,467 and 82,852. The partition's layout is release 1.0's. A new clone at commit `fb2e128` with an empty build folder ran `make signoff handoff SIGNOFF_RUN_FLAGS=--release` (record `runs/release_1_1.rst`, with excerpts and wall times):

- Both levels built from the RTL in 13 minutes; the project's checks passed and built the hand-off: manifest `build/handoff/MANIFEST.csv`, 37 files, 1,674.3 MB, commit `fb2e128c078a`, whose integration notes still give release 1.0's figures for the top.
- `signoff run signoff/spe_scatter.toml --release`: SIGNOFF PASS, 29 checks passed, 1 h 31 min at 8 jobs.
- `signoff run signoff/spe_top.toml --release`: SIGNOFF FAIL on `record` alone (cell area 12,242 um2 against the recorded 12,533, which the trim had moved; 29 checks passed). The top's figures were recorded again (`--record`, SIGNOFF PASS, 34 min at 14 jobs) and committed as `518aecf`, and the top's run was repeated in the same clone at `518aecf`: SIGNOFF PASS, 30 checks passed, 36 min at 14 jobs, with every figure equal to the first run's.

The command's first invocation in that clone was stopped when the kernel ended the partition's run for lack of memory, with DRC seed runs and a mutant run beside it; the second invocation, in the same clone and build folder, found the layouts up to date and ran both sign-offs and the checks. No layout input changed between `fb2e128` and `518aecf` (a proof of one mutant's invariant, open items and the recorded figures). Both release runs print the lock check as not applicable, since the clone does not stand beside the folder of locked limits; `signoff run --only lock` passed at both levels in the working copy at `eb4e866`, and no commit after `56e65d5` touches a locked file. Open at the release, with their figures: the items of `signoff/pending` (bus run length, the four-puts and strided rates, mutant survivors, DRC window coverage, flat hold on input-port paths) and the rest of the Open list below.

## Release 1.0

Release 1.0 is commit `56e65d5`. From a new clone at that commit with an empty build folder, `make signoff handoff SIGNOFF_RUN_FLAGS=--release` built both levels from the RTL, ran the whole sign-off of the partition and then of the top under the release bars (`signoff run --release`, in which an open item fails), ran the project's checks and built the hand-off, and exited 0 after 2 h 37 min (record `runs/release_1_0.rst`, with excerpts and wall times):

- `signoff run signoff/spe_scatter.toml --release`: SIGNOFF PASS, 29 checks passed, 1 h 29 min at 8 jobs.
- `signoff run signoff/spe_top.toml --release`: SIGNOFF PASS, 30 checks passed, 51 min at 12 jobs.
- Hand-off manifest `build/handoff/MANIFEST.csv`: 37 files, 1,679.4 MB, commit `56e65d55d176`; the record lists the SHA-256 of the GDS, netlist, LEF and pin order of each level.

The layouts are those of runs `scatter_bar_vias` and `top_gate_leaves`, rebuilt with the same figures. Both release runs print the lock check as not applicable, since the clone does not stand beside the folder of locked limits; `signoff run --only lock` passed at both levels in the working copy, whose locked files are those of the release. The hand-off carries the integration notes of `56e65d5`, without the Power section that commit `7f8bf73` added after the release. Open at release 1.0, with their figures: the items of `signoff/pending` then (bus run length, the four-puts and strided rates, mutant survivors, DRC window coverage, unneeded hold buffers). Release 1.1 replaces the top's layout; the partition's is unchanged.

## Status

Milestones 1 to 3 are closed and releases 1.0 and 1.1 (milestone 4) are declared above. The design repairs above change the RTL after its freeze at commit `5963548`; the die outline of the freeze holds (design specification, Outline at RTL freeze). The full-size design is placed, scanned, clocked, routed, merged to GDS and proven equal to its RTL at both levels. On the repaired layouts (runs `scatter_repairs` and `top_port_skew`) both levels say SIGNOFF PASS in a whole run (`signoff run --record`, working copy at commits `143c691` for the partition and `060af1a` for the top, with documents and open items changed beside them): the partition with 29 checks passed in 2 h 20 min at 12 jobs, the top with 30 in 1 h 9 min at 14 jobs (excerpts in `runs/signoff_runs.rst`). The project's own checks pass on the same build. Open: the core clock's entry and the items below.

The figures below come from runs `scatter_repairs` and `top_port_skew` unless a row names another run; the whole sign-off runs and their excerpts are in `runs/signoff_runs.rst`, the run table in `runs/runs.csv`, the figures that sign-off recorded in `runs/signoff.csv`, the repairs in `runs/design_repairs.rst` and the top's last layout in `runs/top_port_skew.rst`. Older records: `runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/clock_latency.rst`, `runs/top_clock_tree.rst`, `runs/top_clock_leaves.rst`, `runs/top_cell_growth.rst`, `runs/top_hold_trim.rst`, `runs/partition_margin.rst`, `runs/top_grid_ir.rst`, `runs/strided_rates.rst` and `runs/clock_entry.rst`.

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault. None models the order of commits and queued headers, which the bench tests.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro. Die outline: 846.72 x 267.03 um, partitions 157.68 x 216 um, held by the locked goals on the die area; the repaired partition fills the frozen outline at 62.2% start utilization.
- Size: `LANES` stays at 8, since at 4 lanes the workload runs at 835 link beats per kcycle against the goal of 990 (runs `bench_lanes4` and `bench_lanes8`, `make lanes`). The repaired partition synthesizes to 93,959 cells (93,817 at release 1.1), against the mission's estimate of 70,000 (record `runs/scatter_lanes.rst`).
- Reference model, self-checking testbench (12 runs), latency test (also on the routed netlists, `make latency-netlist`). Sign-off's bench, coverage and mutants checks pass at both levels in the whole runs: mutants 27 of 30 caught at the partition (90%) and 29 of 30 at the top (96.7%); the survivors are listed.
- Clock trees. The top: `core_clk` enters in the middle of the south edge and an H-tree trunk reaches the four partitions through equal runs; the link and AXI4 port registers have trees of their own, the AXI4 tree 20 ps after the other taps; early registers take delay as high in their tree as allowed; clock and repair buffers join the fence where they stand (records `runs/top_clock_tree.rst`, `runs/top_clock_leaves.rst`, `runs/top_port_skew.rst`). Every clock net is held under a slew aim at the slow corner: the tree stage repairs each net over its aim before the balance (sizing, moves, copies, drivers for clock gates, buffers for far loads), global routing repeats one round, and the eco stage, on extracted wires, sizes and moves once more and splits the nets of largest drivers that stay slow, putting at most two buffers on a port's net. In the partition far groups of the SRAMs' clock loads take chains of repeaters, each register-file clock pin its own buffer, and slow drivers a larger size (record `runs/design_repairs.rst`).
- Clock slew at every clock-tree pin of both levels, port skew, flat insertion and skew over both levels (`make clock-slew`, the whole runs, `make flat-timing`): within their limits at every corner, with the figures in the table below. The top's port budgets count in the flat timing from the register that the hand-off names for each corner, as its neighbours time them.
- Hold repair at the top: the eco stage takes out the hold buffers that no corner needs, then the routed repair keeps 12 ps of hold at every endpoint (record `runs/top_hold_trim.rst`).
- Power grids: at the top a VDD and VSS bump checkerboard at most 24 um apart, M8 and M9 straps every 6 um, M7 pairs centred on each partition, and via arrays at the kit's cut pitch (record `runs/top_grid_ir.rst`); in the partition the SRAM bars' vias to the M5 straps have one row of cuts, which the rules allow (M4.W.3).
- DRC: no violation in any window that sign-off drew (the windows drawn and those never drawn are under Open).
- Hand-off (`make handoff`): merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the constraints by mode and corner with every port budget's reference written in, for both levels, with a manifest; `views/` commits the LEF, Liberty and pin order of `scatter_repairs` and `top_port_skew`, which sign-off's rebuilt check compares with the hand-off (`make refresh-views` renews them). The GDS merge writes no timestamps, so a GDS that make writes again has the same bytes.
- Equivalence of both routed levels with their RTL in two proven steps (RTL to placed netlist, placed to routed netlist), scan shift through all 38 chains and the four-state reset simulation on the routed netlists; the simulations are in `make checks` (so in `make signoff` and `make ci`), the equivalence steps in `make ci` only. On the layouts of `scatter_repairs` and `top_port_skew`, `make checks`, `make equivalence` (every step EQUIVALENT), `make latency latency-fault` and `make early` were run in the working copy.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan, pin order and scan checks, layout figures, routed-layout check, scan shift and four-state reset simulations, flat timing over both levels at each corner, clock-tree slew at each corner and mode, equivalence, the withdrawn-shape check (netlists, DEFs, LEFs and GDS of the hand-off), the latency test on the RTL and on the routed netlists, the hand-off constraints in the open timer, and the comparison of the committed bump points with the floorplan.

Open (the design's misses are also rows of `signoff/pending`, with their figures):
- Core clock entry: the pin stands on the south edge at x 454.284, between `u_scatter_1` and `u_scatter_2`, not at the southwest corner where the requirements put the clock's entry. A clock that arrives at the corner and is brought to the pin by a trunk run like the top's own (four BUFx24, built in memory on the routed top by `make clock-entry`, record `runs/clock_entry.rst`) would see the insertion of the targets table, over the 650 ps limit at SS.
- The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.292, 0.155 and 0.081 link beats per cycle for stride0 of 16, 32 and 64 bytes with packets of 32 beats, and 0.270, 0.149 and 0.079 with 64 (run `strided_rates`), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7, 31, control 103 and 107; top 29 and control 92 (103 and the top's 29 are faults in the count of an outer loop above the first, which no layout reaches since the loop set-up passes over loops of one iteration; the `lines` run's 2 x 4 x 3 case reaches the same faults in the first outer loop). None changes what the specifications fix at the ports, for the reasons in `signoff/pending`.
- Crossings: the core reset's paths through the test-mode bypass of its synchronizer are listed as scheme `other`, which sign-off takes on the reason alone; equivalence reads the RTL with open values as free (`golden_x` don't care).
- AXI4 valids in reset: they fall at most 1,778 ps after `core_rst_n` at the ports, so a slave reset by the same pin can see them high at the first two or three edges of its reset.
- The bench in the simulator's four-state mode fails the `lines`, `generation` and `malformed` runs on this RTL and on release 1.1's, because the template banks start unknown and a generation read from an unwritten entry stays unknown; they pass in sign-off's bench (Verilator) and, for `lines`, in the simulator with the top in two states from a random start. This was seen, not examined further.
- DRC window coverage: sign-off's DRC draws a fifth of each die's 10 um windows a run, and on the repaired layouts only the whole runs' draws exist (targets table). Every draw found no violation; the windows never drawn were not checked.
- Hold buffers: the hold trim judges each buffer from an estimate and takes out only what that estimate shows to be spare, so whether fewer would do is not known (record `runs/top_hold_trim.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition: sign-off +15.3 ps (flow +11.4 ps); top: sign-off +9.1 ps (flow +11.0 ps); flat over both levels +1.0 ps | `scatter_repairs`, `top_port_skew`: whole runs and `make flat-timing` |
| Hold | met at every corner | partition +9.4 ps, top +7.1 ps (sign-off, FF); flat over both levels +7.3 ps at FF | `scatter_repairs`, `top_port_skew`: whole runs and `make flat-timing` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition 237.9 ps (sign-off's latency); flat over both levels, latest register 537.3 ps | `scatter_repairs`, `top_port_skew`: whole run and `make flat-timing` |
| Core clock entry | at the southwest corner | on the south edge at x 454.284 (open item `clock_entry`); from the corner 718.0 ps at SS, 581.8 at TT, 512.0 at FF, skew 73.3, 61.8 and 62.6 ps | `top_port_skew`: `make clock-entry` |
| Skew across both levels (flat) | at most 120 ps | 73.0 ps at SS, 61.4 at TT, 62.2 at FF | `scatter_repairs`, `top_port_skew`: `make flat-timing` |
| Port skew at the core clock's port registers | at most 35.55 ps | partition 18.6, 13.9 and 13.6 ps at SS, TT and FF; top 26.3, 25.9 and 26.2 ps at SS, TT and FF (`u_line_collect.stage_data_q[129]`, early) | `scatter_repairs`, `top_port_skew`: whole runs |
| Clock-tree slew, every tree pin, func and shift | at most 60 ps | partition 53.5 ps at SS, 45.1 at TT, 44.6 at FF; top `core_clk` 55.4, 52.2 and 51.7 ps, `hclk` 37.9, 27.5 and 26.5 ps; no pin over; the same in both modes (sign-off's clock slew at TT: partition 34.0 ps, top 46.6 ps) | `scatter_repairs`, `top_port_skew`: `make clock-slew`, whole runs |
| Router DRC markers | 0 | 0 at both levels | `scatter_repairs`, `top_port_skew`: detailed routing and the eco stage |
| DRC and LVS (sign-off) | clean | LVS clean at both levels; DRC clean in every window drawn, top 459 of 2,295 windows and partition 71 of 352 in one draw each | `scatter_repairs`, `top_port_skew`: whole runs, `make drc-windows` |
| Static IR drop | 2% (1.6% top, 0.4% partition) | partition 0.25%; top 0.52% | `scatter_repairs`, `top_port_skew`: whole runs |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3, on the RTL and the routed netlists | `make latency`; `top_port_skew`: `make latency-netlist` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency`; `top_port_skew`: `make latency-netlist` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 at 8 lanes (835 at 4) | sign-off's bench in the whole runs; `make lanes` (runs `bench_lanes4`, `bench_lanes8`) |
| Contiguous layouts in one to four loops | one link beat per cycle of 8-byte elements (half of it for 4-byte elements or 4 lanes) | 1000 link beats per kcycle for 1 x 1 x n, 2 x 1 x n, 1 x 1 x 1 x n, 1 x 2 x 1 x n, 2 x 2 x 2 x n and two loops; 552 for 4-byte 1 x 2 x n; 552 for the 8-byte cases at 4 lanes | sign-off's bench (`rates`); `make lanes LANES=4` |
| Withdrawn 256x128 macro | in no netlist, DEF, LEF or GDS | none in the kit copy and in the netlists, DEFs, LEFs and GDS of both levels and the hand-off | `make check-withdrawn` on the repaired layouts |
| Macros | 60 to 70 placed | 64 | floorplans, sign-off's macros check |
| Die area at RTL freeze | at most 226,100 um2 top, 34,059 um2 partition | 226,099.6 and 34,058.9 um2 | floorplans, sign-off's goals |
| Cells | about 94,000 per partition, 33,000 top, 408,000 in all (mission's estimate 70,000, 30,000 and 310,000) | 93,959 per partition (synthesis); 107,859 and 81,984 routed | `scatter_repairs`, `top_port_skew`: synthesis, final stages |
| SLVT share | at most 25% of cells | routed: partition 18.7% of its cells; top 3.1% | `scatter_repairs`, `top_port_skew`: `make layout-figures` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `top_port_skew`: `make layout-figures` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains, 125,063 scan flops | `scatter_repairs`, `top_port_skew`: `make scan-sim` |
| Power (workload, TT) | not bounded | partition 141.3 mW; top with its four partitions 730.9 mW | `scatter_repairs`, `top_port_skew`: whole runs |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels (`make function`), run beside the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the hand-off, the project's own checks with their bad cases, the latency test on the RTL and the routed netlists, and equivalence of each level's routed netlist with its RTL in two steps (CI's last run took 54 minutes; the function checks alone took 46 minutes one level after the other at 8 jobs) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make handoff` | the hand-off of both levels with its manifest in `build/handoff/` (about 5 minutes from the routed databases) |
| `make refresh-views` | the committed views, pin order and generated sections of the memory map and integration notes, from the build (`LAYOUT_RUNS` names the runs) |
| `make model` | the Murphi models (outside CI) |
| `make held-valid` | the induction proof that the generator's `held_valid` is low only while no context is active, with `make held-valid-fault` as its failing case |
| `make latency`, `make latency-netlist` | the dispatch bound at each partition and the read latency of every memory, on the RTL and on the routed netlists |
| `make lanes LANES=N` | the workload and rate tests with every partition at N lanes |
| `make strided-rates` | the link rate of sustained strided puts on one partition, one simulation for each stride0 and packet length (record `runs/strided_rates.rst`), with `make strided-rates-case` as its failing case |
| `make flat-timing` | insertion, skew, setup and hold over both levels flat, at each corner, with the top's port budgets counted from the hand-off's references |
| `make clock-slew` | the slew at every clock-tree pin of both levels at SS, TT and FF in func and shift, on the hand-off's parasitics; fails on any pin over the constraints' clock-path limit (`make clock-slew-case` is its failing case; in `make checks`) |
| `make clock-entry` | the core clock from a pin at the southwest corner: a trunk run to the present pin built in memory on the routed top, its added delay and slew at each corner, and the flat insertion and skew from the corner (`make clock-entry-case` is its failing case) |
| `make reset-valids-fault` | the bench's `reset_core` run on a copy of the RTL without the AXI4 valids' reset gate, which must fail (in `make ci`) |
| `make clock-breakdown`, `make cell-growth` | the clock path of the latest, earliest and port registers by segment, and the top's cells by kind and stage |
| `make signoff` | every level through GDS and the hand-off, then the whole sign-off of the partition and of the top, one at a time, and the project's checks; fails at the end if either level fails (outside CI). `SIGNOFF_RUN_FLAGS=--release` applies the release bars. From an empty build at 8 and 12 jobs: 2 h 37 min (13 min of layout, 1 h 29 min and 53 min of sign-off, 3 min of checks; release 1.0) |
| `make drc-seeds LEVEL=L SEEDS="2 3"`, `make drc-windows LEVEL=L` | sign-off's DRC of level L at further seeds (about an hour each at the top at 4 jobs, 16 to 20 minutes for the partition at 3), and the union of the 10 um windows that its runs drew (`make drc-windows-case` is its bad case) |