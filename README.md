# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![routed top level](runs/spe_top_routed.png)

The picture is the routed top level of run `top_hold_trim`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip, and the bus repeaters and the H-tree clock trunk, which starts at the clock pin in the middle of the south edge, in the south strip.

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

Milestones 1 to 3 are closed and releases 1.0 and 1.1 (milestone 4) are declared above. The full-size design is placed, scanned, clocked, routed, merged to GDS and proven equal to its RTL at both levels; RTL freeze is declared at commit `5963548` (the last that changed `rtl/`; it changed only simulation checks, the logic is that of `a3c1de8`), with the die outline derived in the specification (Floorplan, Outline at RTL freeze). Both levels say SIGNOFF PASS in whole runs on layouts that `make` builds from one commit, also under the release bars from a clean checkout, and flat timing over both levels meets the 650 ps insertion and 120 ps skew limits at every corner. What milestone 3 left open is listed below with its figures: sign-off's DRC has not drawn every window of either die. The hold buffers that no corner needs are taken out since release 1.1 (13,467 to 9,739), and flat timing then reads hold -3.9 ps at FF on paths from input ports, where sign-off reads +8.1 ps (listed).

The figures below come from the release 1.1 build of commit `fb2e128` (runs `scatter_bar_vias` and `top_hold_trim`; the partition's layout is that of release 1.0 byte for byte but for the GDS's dates) unless a row names another run. No layout input changed after `fb2e128` at the top and `797f48b` in the partition. The whole sign-off runs and their excerpts are in `runs/signoff_runs.rst`, `runs/release_1_0.rst` and `runs/release_1_1.rst`, the run table in `runs/runs.csv` and the figures that sign-off recorded (`--record`) in `runs/signoff.csv`. The records of milestone 3 are `runs/clock_latency.rst` (where the old tree spent its time), `runs/top_clock_tree.rst` (the new tree), `runs/top_clock_leaves.rst` (clock slew and port skew on the new grid), `runs/top_cell_growth.rst` (cells by kind and stage, of `top_grid`, of the top of release 1.0 and after the hold trim), `runs/top_hold_trim.rst` (the hold trim), `runs/partition_margin.rst` and `runs/top_grid_ir.rst` (the top's grid and DRC).

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro. Die outline at freeze: 846.72 x 267.03 um, partitions 157.68 x 216 um at 61.9% start utilization, held by the locked goals on the die area.
- Size: `LANES` stays at 8, since at 4 lanes the workload runs at 835 link beats per kcycle against the goal of 990 (runs `bench_lanes4` and `bench_lanes8`, `make lanes`). The specification's size is the synthesized one, 93,817 cells per partition and 33,109 at the top (sign-off's size check, about 408,000 in all), against the mission's estimate of 310,000 (record `runs/scatter_lanes.rst`); the top synthesizes to 33,180 cells on the partition views of `scatter_bar_vias`.
- Reference model, self-checking testbench (12 runs), latency test (also on the routed netlists, `make latency-netlist`). Sign-off's bench, coverage and mutants checks pass at both levels: mutants 30 of 30 caught at the top and 27 of 30 at the partition; the survivors are listed.
- Clock tree of the top (records `runs/top_clock_tree.rst` and `runs/top_clock_leaves.rst`): `core_clk` enters in the middle of the south edge and an H-tree trunk reaches the four partitions through equal runs; the link and AXI4 port registers have trees of their own; early registers take delay as high in their tree as allowed; clock and repair buffers join the fence where they stand, so that the AXI4 master's leaf buffers stand among their registers and not on the fence's edge; leaves of more than 16 registers over 30 um share copies of their buffer. Flat timing over both levels (`make flat-timing` on `top_hold_trim`): the latest register 550.3 ps after the pin at SS (577.1 on `top_closure`, 751.1 on `top_grid`), skew 66.8, 66.1 and 73.7 ps at SS, TT and FF, setup +10.6 ps at SS. Sign-off on `top_hold_trim`: port skew 30.3, 24.0 and 24.9 ps at SS, TT and FF (38.8 at SS on `top_closure`), clock slew 52.0 ps at TT (102.0 ps on 1,673 pins).
- Hold repair at the top: the eco stage first takes out the hold buffers that no corner needs (each corner keeps 12 ps after the buffer's delay on the worst path through it, and buffers whose worst paths end at one register share its spare hold), then the routed repair keeps 12 ps of hold at every endpoint and widens only the core clock's port budgets by the reference register's distance from each corner's mean. The top routes with 79,119 cells and 9,739 hold buffers (82,852 and 13,467 on `top_gate_leaves`, 93,347 cells on `top_grid`; record `runs/top_hold_trim.rst`).
- Partition margin (record `runs/partition_margin.rst`): the macros' clock buffers hang on copies of their feed's driver, and the routed repair keeps 10 ps of setup in hand. Its whole sign-off run on `scatter_bar_vias` says SIGNOFF PASS (29 checks): setup +17.2 ps at SS, hold +9.1 ps at FF, port skew 19.6 ps, clock slew 29.0 ps, static drop 0.25% and 0.27%.
- Power grids: at the top (record `runs/top_grid_ir.rst`) a VDD and VSS bump checkerboard at most 24 um apart with columns at both edges, 2.0 um M8 and M9 straps every 6 um, M7 pairs every 5.4 um centred on each partition, straps of the banks' own, and via arrays at the kit's cut pitch: static drop 0.64% on VDD and 0.83% on VSS in the top's whole run on `top_hold_trim` (3.08% and 4.65% on `top_grid`) against the top's 1.6% share. In the partition the SRAM bars' vias to the M5 straps have one row of cuts, whose M4 pad (0.072 um) the rules allow (M4.W.3, which the top's whole run on `top_closure` found 3,980 times): partition drop 0.25% (VDD) and 0.27% (VSS) against 0.4%.
- DRC: no violation in any window that sign-off drew, in the release runs and in every further seed (the windows drawn and those never drawn are under Open).
- Hand-off (`make handoff`): merged GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and the constraints by mode and corner with every port budget's reference written in, for both levels, with a manifest; `views/` commits the LEF, Liberty and pin order of `scatter_bar_vias` and `top_hold_trim`, which sign-off's rebuilt check compares with the hand-off (`make refresh-views` renews them).
- Equivalence of both routed levels with their RTL in two proven steps (RTL to placed netlist, placed to routed netlist), scan shift through all 38 chains and the four-state reset simulation on the routed netlists; the simulations are in `make checks` (so in `make signoff` and `make ci`), the equivalence steps in `make ci` only. On the layouts of `scatter_bar_vias` and `top_gate_leaves`, `make early checks latency latency-fault equivalence-fault` and `make equivalence` were run and passed (every step EQUIVALENT); on `top_hold_trim`, `make equivalence` (both levels, every step EQUIVALENT) and, in the release build, `make checks`.
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan, pin order and scan checks, layout figures, routed-layout check, scan shift and four-state reset simulations, flat timing over both levels at each corner, equivalence, the withdrawn-shape check (netlists, DEFs, LEFs and GDS of the hand-off), the latency test on the RTL and on the routed netlists, the hand-off constraints in the open timer, and the comparison of the committed bump points with the floorplan.

Open (the design's misses are also rows of `signoff/pending`, with their figures):
- The paths from the AXI4 readies into the write clock gates' enables are among the top's worst setup paths: the gates stand a tree level ahead of their registers, and the AXI4 port tree runs 30 ps after the other taps to give them room, which the port skew limit bounds (record `runs/top_clock_leaves.rst`). The east region's tree runs 20 ps after the other taps for the last line stage's bits into the AXI4 master's entries.
- The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.292, 0.155 and 0.081 link beats per cycle (stride 16, 32, 64 bytes) with packets of 32 beats and at 0.270, 0.149 and 0.079 with packets of 64 beats (run `strided_rates`), below the bounds of 0.5, 0.25 and 0.125.
- Mutant survivors within the bars: partition 5, 7 and 30 and control 105, top control 92. None of them changes what the specifications fix at the ports, for the reasons given in `signoff/pending`; for 92, `make held-valid` proves that `held_valid` is low only while no context is active, and the RTL reads it only together with the context's active flag (read, not proven); 30 shows only as one beat fewer taken while both AXI4 readies are low, a capacity that the specification does not state. Partition control mutant 96, which survived earlier runs, was caught in the release run by the `lines` test.
- Crossings: the core reset's paths through the test-mode bypass of its synchronizer are listed as scheme `other`, which sign-off takes on the reason alone; equivalence reads the RTL with open values as free (`golden_x` don't care).
- The layout tool's extraction and sign-off's differ; the ECO stage keeps 10 ps of setup and 12 ps of hold in hand at the top. Flat hold at FF is -3.9 ps over both levels on paths from input ports (`scan_in[34]` into an AXI4 entry's scan input, `m_axi_wready`, `link_data`; +1.9 ps before the hold trim), where sign-off's top run reads +8.1 ps: 31 endpoints, every one behind an input port, while the worst path between registers keeps +4.95 ps; the flat analysis counts these ports' budgets from a register inside `u_scatter_0` 35 ps earlier at FF than the top's own reference, from which the hand-off and sign-off count them (why it picks that register was not examined), and the flat check reports hold without judging it (open item `flat_port_hold`).
- DRC window coverage: sign-off's DRC draws a fifth of each die's 10 um windows, and further seeds draw windows that overlap the earlier draws more than chance would (`make drc-windows` counts the union from the clips that each run leaves). On the layouts of release 1.1 the top's release run and seed 2 drew 662 of the 2,295 windows (459 a run; on release 1.0's top the release run and seeds 2 to 4 drew 911), and in the partition, whose layout is release 1.0's, the release runs and seeds 2 to 11 and 13 to 15 drew 287 of the 352 (71 a run; the last five seeds added 5, 10, 7, 4 and 1 windows). Every draw found no violation; the windows never drawn, mostly over the SRAM banks in the partition, were not checked (record `runs/release_1_1.rst`, section DRC windows).
- Hold buffers: the hold trim judges each buffer from an estimate (the worst path through it and the buffer's delay from its timing arc) and takes out only what that estimate shows to be spare; a second pass of the same kind broke hold by 10.8 ps at FF and was left out, so whether fewer of the 9,739 would do is not known (record `runs/top_hold_trim.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition: sign-off +17.2 ps (flow +10.6 ps); top: sign-off +14.5 ps (flow +11.6 ps); flat over both levels +10.6 ps | release 1.1 (`fb2e128`): whole runs and `make flat-timing` |
| Hold | met at every corner | partition +9.1 ps, top +8.1 ps (sign-off, FF); flat over both levels -3.9 ps at FF on 31 input-port paths (open item), +4.95 ps between registers | release 1.1 (`fb2e128`): whole runs and `make flat-timing` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition 240.5 ps (sign-off's latency); flat over both levels, latest register 550.3 ps | release 1.1 (`fb2e128`): whole run and `make flat-timing` |
| Skew across both levels (flat) | at most 120 ps | 66.8 ps at SS, 66.1 at TT, 73.7 at FF | release 1.1 (`fb2e128`): `make flat-timing` |
| Port skew at the core clock's port registers | at most 35.55 ps | partition 19.6 ps; top 30.3 ps at SS, 24.0 at TT, 24.9 at FF | release 1.1 (`fb2e128`): whole runs |
| Clock slew | at most 60 ps | partition 29.0 ps; top 52.0 ps (TT) | release 1.1 (`fb2e128`): whole runs |
| Router DRC markers | 0 | 0 at both levels | release 1.1 (`fb2e128`): detailed routing and the eco stage |
| DRC and LVS (sign-off) | clean | LVS clean at both levels; DRC clean in every window drawn, top 662 of 2,295 windows in two draws, partition 287 of 352 in fifteen | release 1.1 (`fb2e128`): whole runs; `make drc-seeds`, `make drc-windows` on its layouts |
| Static IR drop | 2% (1.6% top, 0.4% partition) | partition 0.25% (VDD), 0.27% (VSS); top 0.64% (VDD), 0.83% (VSS) | release 1.1 (`fb2e128`): whole runs |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3, on the RTL and the routed netlists | `make latency`; release 1.1 (`fb2e128`): `make latency-netlist` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency`; release 1.1 (`fb2e128`): `make latency-netlist` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 at 8 lanes (835 at 4) | release 1.1 (`fb2e128`): sign-off's bench; `make lanes` (runs `bench_lanes4`, `bench_lanes8`) |
| Withdrawn 256x128 macro | in no netlist, DEF, LEF or GDS | none in the kit copy and in the netlists, DEFs, LEFs and GDS of both levels and the hand-off | release 1.1 (`fb2e128`): `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | release 1.1 (`fb2e128`): floorplans, sign-off's macros check |
| Die area at RTL freeze | at most 226,100 um2 top, 34,059 um2 partition | 226,099.6 and 34,058.9 um2 | release 1.1 (`fb2e128`): floorplans, sign-off's goals |
| SLVT share | at most 25% of cells | routed: partition 17.2% of its cells; top 3.0% | release 1.1 (`fb2e128`): `make layout-figures` |
| Cells | about 94,000 per partition, 33,000 top, 408,000 in all (mission's estimate 70,000, 30,000 and 310,000) | 93,817 and 33,180 (synthesis); 107,518 and 79,119 routed | release 1.1 (`fb2e128`): synthesis, final stages, sign-off's size |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | release 1.1 (`fb2e128`): `make layout-figures` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains, 124,463 scan flops | release 1.1 (`fb2e128`): `make scan-sim` |
| Power (workload, TT) | not bounded | partition 141.7 mW; top with its four partitions 731.9 mW | release 1.1 (`fb2e128`): whole runs |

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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels (`make function`), run beside the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the hand-off, the project's own checks with their bad cases, the latency test on the RTL and the routed netlists, and equivalence of each level's routed netlist with its RTL in two steps (CI's last runs took 35 to 38 minutes; the function checks alone took 46 minutes one level after the other at 8 jobs) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make handoff` | the hand-off of both levels with its manifest in `build/handoff/` (about 5 minutes from the routed databases) |
| `make refresh-views` | the committed views, pin order and generated sections of the memory map and integration notes, from the build (`LAYOUT_RUNS` names the runs) |
| `make model` | the Murphi models (outside CI) |
| `make held-valid` | the induction proof that the generator's `held_valid` is low only while no context is active, with `make held-valid-fault` as its failing case |
| `make latency`, `make latency-netlist` | the dispatch bound at each partition and the read latency of every memory, on the RTL and on the routed netlists |
| `make lanes LANES=N` | the workload and rate tests with every partition at N lanes |
| `make strided-rates` | the link rate of sustained strided puts on one partition, one simulation for each stride0 and packet length (record `runs/strided_rates.rst`), with `make strided-rates-case` as its failing case |
| `make flat-timing` | insertion, skew, setup and hold over both levels flat, at each corner |
| `make clock-breakdown`, `make cell-growth` | the clock path of the latest, earliest and port registers by segment, and the top's cells by kind and stage |
| `make signoff` | every level through GDS and the hand-off, then the whole sign-off of the partition and of the top, one at a time, and the project's checks; fails at the end if either level fails (outside CI). `SIGNOFF_RUN_FLAGS=--release` applies the release bars. From an empty build at 8 and 12 jobs: 2 h 37 min (13 min of layout, 1 h 29 min and 53 min of sign-off, 3 min of checks; release 1.0) |
| `make drc-seeds LEVEL=L SEEDS="2 3"`, `make drc-windows LEVEL=L` | sign-off's DRC of level L at further seeds (about an hour each at the top at 4 jobs, 16 to 20 minutes for the partition at 3), and the union of the 10 um windows that its runs drew (`make drc-windows-case` is its bad case) |