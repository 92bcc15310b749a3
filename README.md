# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

Releases are named by commit. Release 1.1 is the layout built at commit `cda37f1`; the commits after it change
only the records, the documents, the committed pictures, `runs/signoff.csv` and `signoff/pending`. Release 1.0 is
commit `dbbc96e`, whose layout was built at commit `eea9a93`. **The design is not signed off**, because one of the
project's own checks misses its target: the clock window across the hierarchy is 0.832 ns on release 1.1 against
0.7 ns, after five passes (2.045, 1.684, 1.651, 1.167 and 0.772 ns on this pass's best build). It is listed in
`signoff/pending`. Every other check of the project passes. Release 1.1 builds every gated branch of the top's
clock tree to one target arrival and feeds the latest gates from earlier in the tree; what is left is the free
tree, whose routed arrivals came 0.5 ns after the estimate on which the clock stage judges it, and the north dump
registers at the window's start (record "Release 1.1", section 2). Both levels give SIGNOFF PASS in their whole
sign-off runs (runs 51 and 53). The release run of `corr_part` (`signoff run signoff/corr_part.toml --release`,
run 54) gave SIGNOFF PASS. The release run of `forth_corr` (run 55) had passed its 26 other checks when release
1.1 was landed, while the kit's main DRC deck was still running after an hour, so it has no verdict; the top's
whole run 53 passed that deck on the same GDS. Review row SP-6 is open (a partition request in the cycle of the memory BIST start or the next is
served), and its test `+test=mbist_request` is a listed miss kept out of the run lists (test plan, section 6).

Release 1.1 was built in one clone with an empty build folder, but not by a single `make signoff`: the partition's
layout and whole run come from `make signoff` at commit `4461057`, the top was rebuilt at commit `3501339` and its
routed repair redone at `cda37f1` with the partition's repair held by `make -o` (record "Release 1.1" gives each
step). A `make signoff` at `cda37f1` from an empty build folder has not been run. The routed repair of both levels
now extracts each corner as sign-off does; its slack against sign-off's, endpoint by endpoint, is given by `make
eco-agreement`.

The release runs leave out the kit's extra DRC rules at both levels, since each has over 10,000 cells. The
partition's whole runs ran them and passed every extra deck. At the top, a whole run with the extra rules on the
release 1.0 layout was stopped after 1 h 52 min: the main, front-end and well decks and extra decks 1 and 2 had
passed, while extra decks 0 and 4 were still running after 1 h 36 min and 1 h 21 min, and 3 and 5 after about
10 minutes (record "Release 1.1", section 5). Those four decks have not run to their end on any top layout.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). Runs 51 and 53 are the whole sign-off runs of
release 1.1 and runs 54 and 55 its release runs, the second without a verdict (record "Release 1.1"); `runs/signoff.csv` holds the figures of runs
51 and 53 (`signoff run ... --record`), against which the release runs compared theirs. The project's checks ran on
the same build.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition +0.296 ns, top +0.115 ns (sign-off); flat +0.214 ns | runs 51, 53, 54; `make flat-timing` |
| Hold, slow and fast | closed in every mode | partition +0.041 ns, top +0.022 ns (sign-off); flat +0.031 ns | runs 51, 53, 54; `make flat-timing` |
| Core clock insertion delay | at most 5.1 ns | 3.825 ns at most (flat, slow); north output registers 3.196 ns (at most 3.2) | run 53, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 0.832 ns (missed, open) | run 53, `make clock-insertion` |
| Partition utilization | 52% | 53.6% routed (band 50 to 54%) | run 51, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | run 53, `make layout-figures` |
| Channels between partitions | at most 25 um | 24.96 um | run 53, `make layout-figures` |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | runs 51, 53 |
| DRC and LVS | clean, no waiver | partition clean with every deck of the kit; top clean with the main, front-end and well decks (extra decks 1 and 2 clean on release 1.0's layout, the others unfinished, see above); LVS clean at both levels | runs 51, 53, 54 |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 2.30 mV VDD, 2.27 mV VSS; top 6.19 mV VDD, 6.41 mV VSS | runs 51, 53, IR record rows 10 and 11 |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload`, runs 51, 53 |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency`, runs 51, 53 |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels and of the whole block (20 chains, 17 SRAMs) | `make routed-sim-checks` on release 1.1 |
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
`make layout-figures` (the hierarchy scripts, with bad inputs in `make hierarchy-cases`), `make clock-branches` and
`make hold-buffers` (the top's clock sinks by gate, and its hold buffers by the check through each), `make
eco-agreement` (the routed repair's slack against the last sign-off run's), `make virus-checks`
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
