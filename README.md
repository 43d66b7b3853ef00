# Mentawai-SPE

Mentawai-SPE is the strided put engine of one NIC network port. It takes puts from the link layer on a 512-bit port, reads each put's layout from a 1,024-entry template table, scatters the payload elements over four hardened partitions by a nested loop of up to four levels, combines them into 64-byte lines and writes the lines on a 512-bit AXI4 master. Templates are loaded over a 32-bit AHB-Lite slave on the fabric clock. It is built in ASAP7 at 1.406 GHz (711 ps) on the memory release that withdraws the 256x128 single-port macro: the template table and the context stores are rebanked on `fakeram_256x64` with every read latency unchanged.

![placed top level](runs/spe_top_placed.png)

The picture is the placed top level of run `top_placed_closure`: the 16 template banks in the west region, the four partitions `u_scatter_0` to `u_scatter_3` from west to east, the AXI4 master in the northeast corner, the line chain in the north strip and the bus repeaters in the south strip.

## Status

Milestone 1 (the full-size design placed at 711 ps) is closed: both levels place at SS in the functional mode with slack above the milestone's -36 ps. Milestone 2 (scan, clock tree, routing, GDS and sign-off at both levels) is under way: both levels are routed with no router DRC marker and merged to GDS, but the top misses setup and the clock insertion budgets, and no whole sign-off run has been made. Nothing is signed off. Figures come from the runs named in each row, whose commits are in `runs/runs.csv`; the routed figures are from `make all` on a clean clone of commit `89219d4`.

Closed:
- Specification, interface specification (with the pin order of every port group), rebanked memory map, design review (R1 to R14 and the second review's S1 to S4) and integration notes in `doc/`.
- Murphi models of the put protocol and of the partition's context and slot pipelines (`make model`); each was seen to fail on a seeded fault.
- RTL of both levels at full size, 8 lanes, 64 macros (16 at the top, 12 in each partition), no withdrawn macro.
- Reference model, self-checking testbench (12 runs, about 15 s), latency test. `signoff run --only lock,design,bench,mutants` passes at the partition (six mutant survivors listed) and at the top except mutants (listed).
- Placed timing at SS, func, scan flops and clock gates in, 5% OCV, 20 ps uncertainty: partition +12.7 ps, top +17.2 ps on the partition's routed views (`make all`, commit `89219d4`); top +19.9 ps in run `top_placed_closure`.
- Partition routed: setup +6.4 ps at SS, hold +28.8, +15.1 and +8.1 ps at SS, TT and FF, 0 router DRC markers, 0 unrouted nets, GDS (run `scatter_first_route`).
- Top routed on the partition's routed views: hold met at every corner (+6.4 ps at FF), 0 router DRC markers, GDS (run `top_first_route`).
- The project's own checks, each seen to fail on a bad input and run by `make ci`: floorplan and scan checks of both levels, layout figures (utilization, plain channels, SLVT share), routed-layout check (constraints, unconstrained endpoints, slack at every corner against `signoff/pending`, macros, supplies, unrouted nets, router DRC), scan shift simulation through all 8 partition chains and 38 top chains (on the placed netlists), four-state reset simulation of both levels, flat timing over both levels at each corner, equivalence of each level's last netlist with its RTL (proven for the placed netlists of both levels; both routed netlists are open, below), the withdrawn-shape check and the latency test.

Open (also in `signoff/pending`):
- The routed top misses setup at SS by 114 ps (run `top_first_route`). The worst paths run from `m_axi_wready` into the enables of the AXI4 write clock gates, whose clock pins arrive about 100 ps before the mean of the registers from which the port budget counts.
- Clock insertion: the partition's tree reaches its flops at 262 to 307 ps at SS against the plan's 260 ps; the top's flops are clocked 586 to 671 ps after the pin against the 650 ps limit, and the trunk takes more than its 340 ps budget. The AXI4 master now stands in the northeast corner (run `top_placed_closure`), which removed the global-route overflow and the placed misses but puts the farthest register about 1,110 um from the clock pin. Review finding R11 relied on keeping those registers in the south of the east region, so its fix needs another look. Flat timing over both levels (`make flat-timing`, on run `top_first_route`) clocks the latest register 808.7 ps after the pin at SS (626.5 ps at TT, 520.9 ps at FF) against 650 ps, with 183.0 ps of skew at SS and 132.5 ps at TT against 120 ps; the partitions' registers come last. Flat, the port paths miss setup by up to 178 ps and hold by up to 73 ps at SS, because the mean clock arrival from which the port budgets count is set mostly by the partitions' later registers.
- No whole `signoff run` has been made at either level, so IR drop, DRC, LVS, clock slew, port skew and the power figures are unmeasured. The partition's clock audit ran past the sign-off's default time-out in a partial run; its configuration now triples the time-outs.
- Cells: 93,829 per partition and 33,099 at the top (about 408,000 in all) against 70,000, 30,000 and 310,000 planned. Four lanes would come nearest the plan but miss the throughput goal; the partition stays at 8 lanes (record `runs/scatter_lanes.rst`).
- The die is 846.72 x 267.03 um with partitions of 157.68 x 216 um. The bus run from the repeater to P3 is about 330 um and from the descriptor register to P1 up to 408 um, above the plan's 300 um; the placed bus paths have over 170 ps of slack with a repeater every 60 um.
- Four 4-byte puts over the four partitions run at 625 link beats per kcycle, not four puts at once (second review, case S3). Strided 8-byte puts whose lines never fill run at 0.32, 0.17 and 0.09 beats per cycle (stride 16, 32, 64 bytes), below the bounds of 0.5, 0.25 and 0.125.
- Mutants at the top: 24 of 30 caught (80%, bar 85%). Six survivors at the partition level are within the bar but have no better test yet.
- Equivalence reads the RTL with open values as free (`golden_x` don't care), because two partition arrays are read past their end in states that the pointers never reach (input FIFO, generator lane offsets); the top's scan wiring and the crossings between the two clocks are outside what it compares.
- Equivalence of the routed netlists is not closed. The routed top is found different from its RTL (first at `u_scatter_0.bus_data[112]`, with `u_dispatch.desc_header_q` and a bus repeater chain as suspects), while its placed netlist of run `top_placed_closure` was proven equal; the cause, somewhere in the layout stages after placement, is not found yet and may be a real fault in the routed top. The routed partition ends without an answer (exit 2 after 757 s; no relation between its registers and the RTL's was found), while its placed netlist is proven equal in 45 s. Both checks stay in `make ci` and are reported as open while `signoff/pending` lists them.
- Coverage of lines and branches has not been measured yet. RTL freeze has not been declared, and the die outline derivation that goes with it is not written.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV 5% | 711 ps | partition routed +6.4 ps; top routed -114.0 ps (listed); both placed above -36 ps | `scatter_first_route`, `top_first_route`, `top_placed_closure` |
| Hold at FF | met | partition +8.1 ps, top +6.4 ps (flow's extraction) | `scatter_first_route`, `top_first_route` |
| Clock insertion at SS | at most 650 ps, 260 ps in a partition | partition alone 262 to 307 ps; top flops 586 to 671 ps; flat over both levels up to 808.7 ps | `scatter_first_route`, `top_first_route` |
| Router DRC markers | 0 | 0 at both levels | `scatter_first_route`, `top_first_route` |
| Dispatch bound, header to partition input register | at most 6 cycles | 4, 4, 5, 5 cycles to P0 to P3 | `make latency` |
| Read latency after the rebank | unchanged | template table, context store, combining buffer: 1 cycle each | `make latency` |
| Sustained link rate (workload run) | at least 990 beats per kcycle | 1000 | bench `+test=workload` |
| Withdrawn 256x128 macro | in no netlist, DEF or LEF | none in the kit copy, netlists, DEFs and LEFs of both levels | `make check-withdrawn` |
| Macros | 60 to 70 placed | 64 | floorplans |
| Partition start utilization | 62% | 61.9% at the floorplan, 70.3% placed, 74.3% routed | `scatter_first_route` |
| SLVT share | at most 25% of cells | 16.1% in the placed partition, 1.3% at the top | `make layout-figures` |
| Cells | 70,000 per partition, 30,000 top | 93,829 and 33,099 (synthesis) | `scatter_pass3`, `top_placed_closure` |
| Plain channels at the top | at most 12 um | 8.0 to 8.3 um | `make layout-figures` |
| Global-route overflow of the top | none | 118 tracks in a trial at placement; none left by detailed routing | `top_placed_closure`, `top_first_route` |
| Scan | 8 chains per partition, 6 of the top's own | 38 chains shift intact, 124,463 scan flops | `make scan-sim` |
| Skew across both levels (flat) | at most 120 ps | 183.0 ps at SS, 132.5 at TT, 102.8 at FF | `make flat-timing` on `top_first_route` |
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
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the flow of both levels at full size through detailed routing, repair and GDS with the routed-layout check, `signoff run --early` on each placed layout, the project's own checks with their bad cases, the latency test and equivalence of each level's routed netlist (about 60 minutes on 15 cores) |
| `make` | kit, both levels through routing and GDS, the partition's views |
| `make model` | the Murphi models (outside CI) |
| `make latency` | the dispatch bound at each partition and the read latency of every memory |
| `make signoff` | every level and the full sign-off (outside CI) |
