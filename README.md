# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Placed top level, supply straps hidden](doc/images/forth_corr_placed.png)

The block is **not signed off**. Both levels are synthesized and placed at full size; the partition has also been
taken through clock tree, routing and GDS as a trial and passed the layout checks of a whole sign-off run. On the
current RTL the partition's global route misses setup by 0.483 ns, so the flow stops before detailed routing (record
"Partition closure and reroute"). The top's clock tree, routing and GDS, the IR-drop analysis and a whole sign-off
run of both levels are the next work. Open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in the table (records in `runs/`), on the commit given there.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition routed: +0.468 ns (all four modes, sign-off); top placed: +1.459 ns (func, ideal clocks) | Partition routing trial, `d07116e`; Trial placement, `ae27760` |
| Hold, slow and fast | closed in every mode | partition routed: +0.018 ns at fast (sign-off); top: no clock tree yet | Partition routing trial |
| Core clock insertion delay | at most 5.1 ns | partition share 1.96 ns mean (budget 1.6 to 2.0 ns); top tree not built | Partition routing trial |
| Skew across the hierarchy | at most 0.7 ns | inside the partition 0.284 ns (budget 0.4 ns); top tree not built | Partition routing trial |
| Partition utilization | 52% | 51.8% routed | Partition routing trial |
| Outline | top 2.2:1, partitions 1.3:1 | 2.203:1 (4121.76 x 1871.10 um), 1.301:1 (987.84 x 1285.20 um) | Trial placement |
| Channels between partitions | at most 25 um | 25 um | Trial placement |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top not routed | Partition routing trial |
| DRC and LVS | clean, no waiver | partition: clean with the kit's decks (SRAMs as black boxes, density not checked); top not routed | Partition first sign-off run, `2a1dde9` |
| Static IR drop at 1.25 x virus power | at most 24 mV (0.8% per level) | not measured | -- |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload`, `5df716b` |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency`, `5df716b` |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the placed netlists of both levels; routed netlists not yet | `make sim-checks`, `83eb974` |
| Cells (estimate) | about 82,000 | about 99,400 after synthesis (partition 18,620, top's own logic 25,912) | Trial placement; partition after `6e0c85f` |

## Building and checking

Required tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, the IHP SG13G2 kit in `$PDK_ROOT`, and the
team's synthesis, layout, simulation and equivalence tools, which `tools/README.rst` names with their versions
and the steps they run.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the flow through global placement of the partition with its fatal checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan check
(`scripts/check_floorplan.py`, also on a bad floorplan, which must fail), the equivalence check of the placed
partition against the RTL, `signoff run --early` on both levels, and `signoff run --only
lock,design,bench,coverage,mutants` on both levels.

Other targets: `make place-part`, `make abstract-part`, `make place-top`, `make final-part` (partition clock
tree, routing, fill and GDS), `make abstract-routed-part`, `make sim-checks` (scan shift
through every chain, a four-state start from X and memory BIST on the placed netlists), `make images`, `make pictures`
(the committed PNGs, reduced to 32 colours), `make clean`. Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (wrappers, ring node, BIST engine), `part/` (partition), `top/` (top level) |
| `model/` | bit-accurate reference model, the testbench's scoreboard |
| `tb/` | self-checking top-level testbench and the models of the two kit cells the RTL instantiates |
| `constraints/` | SDC per level and mode (`func`, `shift`, `mbist`, `capture`) |
| `flow/` | floorplan, pin, grid, scan and placement scripts and settings per level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | specification, interface, budgets, review table, integration notes, test plan |
| `runs/` | run table and run records |
