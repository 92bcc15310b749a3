# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

The block is **not signed off**. The RTL was frozen at the sources of commit `19906fa` and changed since for
reasons that reports and the review gave (specification, section 14); the fourth pass (record "Fourth pass")
took both levels through the flow again on the sources of commit `ee14633` with the testbench of `a9e4978`.
The partition's whole sign-off run passes every item but its mutant draw (25 of 30 caught, bar 26): setup
+0.213 ns and hold +0.022 ns in every mode and corner, electrical, antenna, DRC and LVS with the kit's decks,
and IR. The top's whole run passes antenna, electrical, hold in every mode and corner, power, IR, DRC (main,
front-end and well decks), LVS and the function checks; it misses setup at slow by 0.158 ns on code load inputs that the hold repairs padded, the
test clock's port skew (1.85 ns against 1.2 ns) and one clock slew (477 ps against 150 ps), and its levels
item waits for the partition. With the TAP's clock tree delayed to the core's test clock mean (the flow of
this commit, run 37), a run of the top's slack and clock checks alone passes setup, hold and the port skew
and leaves the one clock slew; that layout has had no whole run.

The top's sign-off runs leave out the kit's extra DRC rules, as the command's release run does above 10,000
cells: its extra decks 0 and 4 were still running after 2.4 and 3.2 hours in two whole runs of earlier
passes, while the partition passes every extra deck. The project's own checks miss the clock window across
the hierarchy (1.651 ns against 0.7 ns), the latest register other than the north outputs (3.926 ns against
3.9 ns), flat setup (-0.102 ns, the top's north-edge logic) and flat hold in the test modes (-0.056 ns, scan
inputs into the partitions). Every miss is listed in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). "Fourth pass" is the routed layout of both
levels at commit `ee14633` (sources) with the flow of this commit; `runs/signoff.csv` holds the figures of both
levels' whole runs (`signoff run ... --record`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition +0.213 ns (sign-off); top -0.158 ns (sign-off, code load inputs); flat -0.102 ns | Fourth pass |
| Hold, slow and fast | closed in every mode | partition +0.022 ns, top passes in every mode (sign-off); flat -0.056 ns in shift and capture at scan inputs | Fourth pass |
| Core clock insertion delay | at most 5.1 ns | 3.926 ns at most (flat, slow) | Fourth pass, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 1.651 ns (north output registers at 2.27 ns included) | Fourth pass |
| Partition utilization | 52% | 53.6% routed (band 50 to 54%) | Fourth pass, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | Fourth pass |
| Channels between partitions | at most 25 um | 24.96 um | Fourth pass |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | Fourth pass |
| DRC and LVS | clean, no waiver | partition clean with the kit's decks; top clean with the main, front-end and well decks (extra rules left out, see above) and LVS clean | Fourth pass |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 2.30 mV VDD, 2.27 mV VSS; top 6.21 mV VDD, 6.41 mV VSS | Fourth pass, IR record rows 6 and 7 |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload` |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency` |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels and of the whole block (20 chains) | `make routed-sim-checks`, Fourth pass |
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
