# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

Releases are named by commit. Release 1.3 is the layout built at commit `f75880d`; the commits after it change
only the records, the documents, the committed pictures, `runs/signoff.csv` and `signoff/pending`. Release 1.2 is
the layout built at `da2c429`, release 1.1 commit `a6cf4aa` (layout built at `cda37f1`) and release 1.0 commit
`dbbc96e`. Release 1.3 has the RTL of release 1.2, which carries four RTL changes, each with a bench test that
fails before it and passes after it (record "Release 1.2"): a record that finishes at a front end into a full
holding register during a memory BIST run is cut instead of lost (`mbist_records`), a partition request in the
cycle of the BIST start or the next is refused (review row SP-6, `mbist_request`), a request that met a short core
reset is answered with status 1 and not carried out after the reset (`reset_request`), and the sideband phasors
sit at -45 + 90u degrees so that sideband pull-in holds the carrier on the full-BOC prompt (`pullin_phase`). All
twelve runs of each run list pass.

**The design is not signed off**, because two of the project's own checks miss their targets, both listed in
`signoff/pending`. The clock window across the hierarchy is 0.769 ns on release 1.3 against 0.7 ns (`make
clock-insertion`); it runs from the partitions' code SRAM clock pins (2.861 ns) to work registers of the top's
front ends (3.630 ns) and moves with each placement of the partition, whose own registers spread over 0.407 ns.
The partition's timing model check in `make handoff` reads `ring_in_valid`'s setup 13.4 ps more optimistic in the
Liberty view than in flat timing of the same netlist (tolerance 10 ps), because that port's buffer stands 706 um
from its pin, so `make handoff` stops before it gathers the views (record "Release 1.3", section 3). The north
output registers (`dump_*`, `code_ready`) are clocked at most 3.118 ns after the `clk` port (limit 3.2 ns). Both
levels give SIGNOFF PASS in their whole sign-off runs (runs 69 and 70) and in their release runs (`signoff run ...
--release`, runs 71 and 72), and every other check of the project passes on the release's layout. Seven mutants
survive the top's run (27 of 30 and 16 of 20 caught, above the bars), two of them in release 1.2's changes at
partitions that its new tests do not reach; they are listed in the test plan (section 6).

Release 1.3 differs from release 1.2 only in the top's last stage, a scripted stage on the routed repair's
database (`flow/forth_corr/hold_fix.tcl`, `make hold-top`). It first takes out early-clock delay buffers in front
of north output registers that routing left later than 3.15 ns (two on this layout, where `code_ready`'s register
had come at 3.246 ns), then puts delay cells and buffers on the test-mode hold misses at the top's ring node that
the repair left (70 on this layout). Every other stage of both levels is release 1.2's. The release was signed off
on a build folder brought up commit by commit (records "Release 1.2" and "Release 1.3"); a single `make layouts
THREADS=8` from an empty folder in a fresh clone at `f75880d` then gave the same layout, with byte-identical
netlists, DEFs, SPEFs, partition views and top database and GDS files equal apart from their date stamps (record
"Release 1.3", section 1). No script of an earlier ECO or metal change is kept outside the flow: every
change of this release and the last was made in the flow's stages.

The whole runs of both levels leave out the kit's extra DRC rules at the top, since it has over 10,000 cells (the
partition's whole run passes every extra deck). On release 1.0's layout the top's extra decks 1 and 2 passed,
while decks 0, 3, 4 and 5 have not run to their end on any top layout.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). Runs 69 and 70 are the whole sign-off runs of
release 1.3 and runs 71 and 72 its release runs (record "Release 1.3"); `runs/signoff.csv` holds the figures of
runs 69 and 70 (`signoff run ... --record`), against which the release runs compared theirs. The project's checks
ran on the same build.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition +0.237 ns, top +0.201 ns (sign-off); flat +0.278 ns | runs 69, 70; `make flat-timing` |
| Hold, slow and fast | closed in every mode | partition +0.061 ns, top +0.034 ns (sign-off); flat +0.020 ns | runs 69, 70; `make flat-timing` |
| Core clock insertion delay | at most 5.1 ns | 3.630 ns at most (flat, slow); north output registers 3.118 ns at most (budget 3.2 ns) | run 70, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 0.769 ns (missed, open) | run 70, `make clock-insertion` |
| Partition utilization | 52% | 52.5% routed (band 50 to 54%) | run 69, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | run 70, `make layout-figures` |
| Channels between partitions | at most 25 um | 24.96 um | run 70, `make layout-figures` |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | runs 69, 70 |
| DRC and LVS | clean, no waiver | partition clean with every deck of the kit; top clean with the main, front-end and well decks (extra decks 1 and 2 clean on release 1.0's layout, the others unfinished, see above); LVS clean at both levels | runs 69, 70 |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 2.50 mV VDD, 2.30 mV VSS; top 6.07 mV VDD, 6.28 mV VSS | `make virus-checks`, IR record rows 14 and 15; sign-off's own IR check passes in runs 69, 70 |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload`, runs 69, 70 |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency`, runs 69, 70 |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels and of the whole block (20 chains, 17 SRAMs) | `make routed-sim-checks` on release 1.3 |
| Cells (estimate) | about 82,000 | 104,384 standard cells after synthesis (partition 18,790, top's own logic 29,224) | `make cell-counts` |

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
(clock tree, routing, fill and GDS), `make eco-part` and `make eco-top` (the routed repair in every mode), `make hold-top` (the top's north output
clock trim and delay cells on the repair's last hold misses),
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
reduced to 32 colours), `make clean`. The routed top reads the routed partition views with `PART_VIEWS=routed`. Any target that reaches the
top's synthesis or stages (`cell-counts`, `images`, `place-top` and so on) rebuilds them in place from the views it
is given, so after a routed build it must be given `PART_VIEWS=routed` too.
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
