# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Placed top level, supply straps hidden](doc/images/forth_corr_placed.png)

The block is **not signed off**. It has been synthesized and placed at full size at both levels; clock trees,
routing, GDS and the sign-off run are the next work. Open items are listed in `signoff/pending`.

## Targets and results

Figures come from the runs named in the table (records in `runs/`), on the commit given there.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV (placed, ideal clocks) | closed in every mode | partition +0.740 ns, top +1.459 ns (func) | Trial placement, `ae27760` |
| Hold, slow and fast | closed in every mode | not measured (no clock tree) | -- |
| Core clock insertion delay | at most 5.1 ns | not measured (no clock tree) | -- |
| Skew across the hierarchy | at most 0.7 ns | not measured (no clock tree) | -- |
| Partition utilization | 52% | 49.3% placed, with a 10% reserve for tree and repair | Trial placement |
| Outline | top 2.2:1, partitions 1.3:1 | 2.203:1 (4121.76 x 1871.10 um), 1.301:1 (987.84 x 1285.20 um) | Trial placement |
| Channels between partitions | at most 25 um | 25 um | Trial placement |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | set in the flow, not yet routed | -- |
| Static IR drop at 1.25 x virus power | at most 24 mV (0.8% per level) | not measured | -- |
| Throughput | 16,000 channel-samples per 1000 cycles | not measured: the workload run fails (see `signoff/pending`) | bench `+test=workload` |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch`, `ae27760` |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the placed netlists of both levels; routed netlists not yet | `make sim-checks`, `83eb974` |
| Cells (estimate) | about 82,000 | about 99,400 after synthesis | Trial placement |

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
lock,design,bench,mutants` on both levels.

Other targets: `make place-part`, `make abstract-part`, `make place-top`, `make sim-checks` (scan shift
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
