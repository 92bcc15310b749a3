# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

Release 1.0 is the commit tagged `v1.0`. **The design is not signed off**, because one of the project's own
checks misses its target. Both levels give SIGNOFF PASS: the sign-off command's release runs (`signoff run
signoff/corr_part.toml --release` and `signoff run signoff/forth_corr.toml --release`) passed for `corr_part` and
for `forth_corr` on a build from a fresh clone with an empty build folder (`make signoff THREADS=10
SIGNOFF_FLAGS=--record` at commit `eea9a93`, whose whole runs passed too; later commits change only the project's
own checks, the records and the documents). The project's clock insertion check misses the clock window across the
hierarchy, 1.167 ns against 0.7 ns, after four passes (2.045, 1.684, 1.651 and 1.167 ns), because the tree
builder does not balance the top's gated clock branches against its free ones. It is listed in `signoff/pending`.
Every other check of the project passes. Review row SP-6 is open (a partition request in the cycle of the memory
BIST start or the next is served), and its test `+test=mbist_request` is a listed miss kept out of the run lists
(test plan, section 6). The release record is "Release 1.0" in `runs/`.

The release runs leave out the kit's extra DRC rules at both levels, since each has over 10,000 cells. The
partition's whole run 41 ran them and passed every extra deck. The top's whole runs leave them out too, because its
extra decks 0 and 4 were still running after 2.4 and 3.2 hours in two whole runs of earlier passes.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). Runs 41 and 42 are the whole sign-off runs of
the build of commit `eea9a93` (record "Fifth pass"), and runs 43 and 44 the release runs on the same build (record
"Release 1.0"); `runs/signoff.csv` holds the figures of runs 41 and 42 (`signoff run ... --record`), against which
the release runs compared theirs.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition +0.213 ns, top +0.464 ns (sign-off); flat +0.549 ns | runs 41, 42, 43, 44; `make flat-timing` |
| Hold, slow and fast | closed in every mode | partition +0.022 ns, top +0.069 ns (sign-off); flat +0.025 ns | runs 41, 42, 43, 44; `make flat-timing` |
| Core clock insertion delay | at most 5.1 ns | 3.700 ns at most (flat, slow); north output registers 3.111 ns (at most 3.2) | run 42, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 1.167 ns (missed, open) | run 42, `make clock-insertion` |
| Partition utilization | 52% | 53.6% routed (band 50 to 54%) | run 41, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | run 42, `make layout-figures` |
| Channels between partitions | at most 25 um | 24.96 um | run 42, `make layout-figures` |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | runs 41, 42 |
| DRC and LVS | clean, no waiver | partition clean with every deck of the kit; top clean with the main, front-end and well decks (extra rules left out, see above); LVS clean at both levels | runs 41 to 44 |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 2.30 mV VDD, 2.27 mV VSS; top 6.17 mV VDD, 6.39 mV VSS | runs 41, 42, IR record rows 8 and 9 |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload`, runs 41, 42 |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency`, runs 41, 42 |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels and of the whole block (20 chains, 17 SRAMs) | `make routed-sim-checks`, runs 41, 42 |
| Cells (estimate) | about 82,000 | 104,076 standard cells after synthesis (partition 18,707, top's own logic 29,248) | `make cell-counts` |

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

Other targets: `make place-part`, `make abstract-part`, `make place-top`, `make final-part` and `make final-top`
(clock tree, routing, fill and GDS), `make eco-part` and `make eco-top` (the routed repair in every mode),
`make abstract-routed-part` (the partition's routed views), `make layouts` (both levels to GDS, ECOs included),
`make handoff` (GDS, LEF, Liberty, netlists, SPEF at each corner, SDC of every mode, virus activity and IR maps
of both levels in `build/handoff`, with the timing model check), `make timing-model-check` and
`make timing-model-case` (the partition's Liberty views against flat timing, and an altered view that must
fail), `make virus-maps` (virus activity and drop maps whatever the drop), `make ir-pictures` (the drop maps
in `doc/images`), `make sim-checks` and `make routed-sim-checks` (scan shift through every chain, a four-state
start from X and memory BIST on the placed or routed netlists), `make clock-insertion`, `make flat-timing` and
`make layout-figures` (the hierarchy scripts, with bad inputs in `make hierarchy-cases`), `make virus-checks`
(virus power and IR drop at 1.25 times the larger virus), `make cell-counts` (cells, registers and area of both
synthesized netlists by RTL unit, after a cut netlist that must fail), `make images`, `make pictures` (the committed PNGs,
reduced to 32 colours), `make clean`. The routed top reads the routed partition views with `PART_VIEWS=routed`.
`make signoff` rebuilds both levels to GDS and runs the sign-off command whole on each, one after the other, and
the project's scripts. Results go to `build/`, which is never committed.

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
