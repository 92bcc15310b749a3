# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

Releases are named by commit. Release 1.4 is the layout built at commit `ea69ab0`; the commits after it change
only the records, the documents, the committed pictures, `runs/signoff.csv` and `signoff/pending`. Release 1.3 is
the layout built at `f75880d`, release 1.2 at `da2c429`, release 1.1 commit `a6cf4aa` (layout built at `cda37f1`)
and release 1.0 commit `dbbc96e`. Release 1.4 has the RTL of release 1.2, which carries four RTL changes, each with
a bench test that fails before it and passes after it (record "Release 1.2"): a record that finishes at a front end
into a full holding register during a memory BIST run is cut instead of lost (`mbist_records`), a partition request
in the cycle of the BIST start or the next is refused (review row SP-6, `mbist_request`), a request that met a
short core reset is answered with status 1 and not carried out after the reset (`reset_request`), and the sideband
phasors sit at -45 + 90u degrees so that sideband pull-in holds the carrier on the full-BOC prompt
(`pullin_phase`). All twelve runs of each run list pass.

**Release 1.4 is signed off.** Both levels give SIGNOFF PASS in their whole sign-off runs (runs 89 and 90) and
in their release runs (`signoff run ... --release`, runs 91 and 92), and every check of the project passes on the
release's layout: the clock window across the hierarchy is 0.690 ns against 0.7 ns (`make clock-insertion`), the
north output registers (`dump_*`, `code_ready`) are clocked at most 3.017 ns after the `clk` port (limit 3.2 ns),
and `make handoff` runs to its end, with every figure of the partition's timing model within 2.5 ps of flat timing
(tolerance 10 ps). `signoff/pending` is empty. The window has 10 ps to spare: the partition's own registers and
SRAM clock pins spread over 0.68 ns behind its pin. Seven mutants survive the top's run (27 of 30 and 16 of 20
caught, above the bars), two of them in release 1.2's changes at partitions that its new tests do not reach; they
are listed in the test plan (section 6). Other weaknesses are listed in the record "Release 1.4", section 5.

Release 1.4 changes the layout flow in four places (record "Release 1.4"). The partition's routed repair
(`flow/common/eco.tcl`, `make eco-part`) first moves the first cell of every data input that lies more than 20 um
from its pin to the pin and keeps the pins' nets free of repair cells, so that the partition's Liberty views read
each input on a short pin wire (166 of 224 inputs moved, from up to 954 um to at most 29 um); it then repeats its
timing repair and the routes' finish while setup, hold or a load limit misses on the final routes (one such round
on this layout). The partition's earlier stages and clock tree are those of releases 1.2 and 1.3. The top was built
again against the partition's new views. Its clock stage now gives the root of the registers without a clock gate
an earlier feed when that tree comes late, as it did for late gates already; its last stage
(`flow/forth_corr/hold_fix.tcl`, `make hold-top`) releases the fixed clock nets for the antenna repair (the test
clock's port net kept a violation) and gives a register clock pin with more than 150 ps of slew at slow a buffer of
its own fed from in front of its leaf driver (one pin). No script of an earlier ECO or metal change is kept outside
the flow: every change of this release and the last two was made in the flow's stages. The release was signed off on a build folder
brought up stage by stage (record "Release 1.4"); a single `make layouts THREADS=8` from an empty folder in a fresh
clone at `ea69ab0` then gave the same layout, with byte-identical netlists, DEFs, SPEFs, partition views and
databases and GDS files equal apart from their date stamps (record "Release 1.4", section 3).

The whole runs of both levels leave out the kit's extra DRC rules at the top, since it has over 10,000 cells (the
partition's whole run passes every extra deck). On release 1.0's layout the top's extra decks 1 and 2 passed,
while decks 0, 3, 4 and 5 have not run to their end on any top layout.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). Runs 89 and 90 are the whole sign-off runs of
release 1.4 and runs 91 and 92 its release runs (record "Release 1.4"); `runs/signoff.csv` holds the figures of
runs 89 and 90 (`signoff run ... --record`), against which the release runs compared theirs. The project's checks
ran on the same build.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition +0.335 ns, top +0.233 ns (sign-off); flat +0.299 ns | runs 89, 90; `make flat-timing` |
| Hold, slow and fast | closed in every mode | partition +0.063 ns, top +0.064 ns (sign-off); flat +0.041 ns | runs 89, 90; `make flat-timing` |
| Core clock insertion delay | at most 5.1 ns | 3.516 ns at most (flat, slow); north output registers 3.017 ns at most (budget 3.2 ns) | run 90, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 0.690 ns | run 90, `make clock-insertion` |
| Partition utilization | 52% | 52.6% routed (band 50 to 54%) | run 89, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | run 90, `make layout-figures` |
| Channels between partitions | at most 25 um | 24.96 um | run 90, `make layout-figures` |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | runs 89, 90 |
| DRC and LVS | clean, no waiver | partition clean with every deck of the kit; top clean with the main, front-end and well decks (extra decks 1 and 2 clean on release 1.0's layout, the others unfinished, see above); LVS clean at both levels | runs 89, 90 |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 2.49 mV VDD, 2.28 mV VSS; top 6.07 mV VDD, 6.27 mV VSS | `make virus-checks`, IR record rows 16 and 17; sign-off's own IR check passes in runs 89, 90 |
| Partition timing model | every figure within 10 ps of flat timing | 40 figures within 2.5 ps | `make timing-model-check` (in `make handoff`) on release 1.4 |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload`, runs 89, 90 |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency`, runs 89, 90 |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels and of the whole block (20 chains, 17 SRAMs) | `make routed-sim-checks` on release 1.4 |
| Cells (estimate) | about 82,000 | 104,401 standard cells after synthesis (partition 18,790, top's own logic 29,241) | `make cell-counts` on release 1.4 |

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
