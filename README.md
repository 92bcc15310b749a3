# Forth-CORR

Forth-CORR is the BOC(1,1) correlator and pull-in engine of a GNSS receiver SoC. It tracks 64 Galileo E1
channels at 117.645 MHz (8.5 ns) in IHP SG13G2: four identical hardened partitions (`corr_part`, 16 channels
each, four sample lanes, four SRAMs) below a top level (`forth_corr`) that holds the ping-pong sample buffer,
the epoch processor with its bump-jump test and loop filters, the dump and code-load paths, the register ring,
the TAP and the memory BIST sequencer. The specification is `doc/specification.rst`; ports, registers and
protocols are in `doc/interface.rst`.

![Routed top level, supply straps hidden](doc/images/forth_corr_routed.png)

The block is **not signed off**. The RTL is frozen (sources of commit `19906fa`), and both levels have been taken
through clock tree, routing, ECO and GDS at full size and through whole sign-off runs (records "First full pass",
"Second pass" and "Third pass"). The partition passes every item but two: setup at slow by 0.013 ns on two
endpoints with recovery by 0.0007 ns, and the slew limit on five pins. The top's layout of the third pass (flow
of commit `1188da2`) passes setup and hold in every mode and corner, clocks, power, the IR limit (7.53 mV against
its 9.6 mV share at the workload power), the kit's main, front-end and well DRC decks, LVS and the function
checks. It misses the antenna rule on one net (ratio 453.9 against 200) and the capacitance limit on one pin
(310.3 fF against 300 fF), and its levels item fails because the partition is not signed off.

The top's sign-off runs leave out the kit's extra DRC rules, as the command's release run does above 10,000
cells. Its extra decks 0 and 4 were still running after 2.4 and 3.2 hours in two whole runs, the partition passes
every extra deck, and the top passed extra decks 1, 2, 3 and 5 on the second pass's layout. The project's own
checks miss the clock skew across the hierarchy (1.684 ns against 0.7 ns), the insertion of the registers other
than the north outputs (4.614 ns against 3.9 ns), flat hold in the test modes inside the partitions (-0.296 ns)
and partition utilization (54.9%). Every miss is listed in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named in the table (records in `runs/`). "Third pass" is the routed layout of both
levels on the frozen RTL: the partition of the first full pass and the top routed again with the flow at commit
`1188da2`. `runs/signoff.csv` holds the figures of both levels' whole runs (`signoff run ... --record`).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV | closed in every mode | partition -0.013 ns (2 endpoints, sign-off of the same layout in the second pass); top +0.360 ns (sign-off); flat +0.210 ns | Third pass |
| Hold, slow and fast | closed in every mode | partition +0.067 ns (second pass), top +0.064 ns (sign-off); flat -0.296 ns in shift and capture, inside the partitions | Third pass |
| Core clock insertion delay | at most 5.1 ns | 4.614 ns at most (flat, slow) | Third pass, `make clock-insertion` |
| Skew across the hierarchy | at most 0.7 ns | 1.684 ns (flat, north output registers at 3.043 ns included) | Third pass |
| Partition utilization | 52% | 54.9% routed | Third pass, `make layout-figures` |
| Outline | top 2.2:1, partitions 1.3:1 | 2.204:1 (4131.36 x 1874.88 um), 1.302:1 (990.24 x 1288.98 um) | Third pass |
| Channels between partitions | at most 25 um | 24.96 um | Third pass |
| Layers | partition signals Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5, grid on Metal5 and TopMetal1; top signals to TopMetal1, TopMetal2 for power | Third pass |
| DRC and LVS | clean, no waiver | partition clean with the kit's decks; top clean with the main, front-end and well decks (extra rules left out, see above) and LVS clean | Third pass |
| Static IR drop at 1.25 x virus power | at most 24 mV (12 mV per level) | partition 3.65 mV VDD, 3.14 mV VSS; top 6.73 mV VDD, 7.26 mV VSS (sign-off at the workload power: 7.53 and 7.31 mV against 9.6 mV) | Third pass, IR record |
| Throughput | 16,000 channel-samples per 1000 cycles | 16,000 | bench `+test=workload` |
| Epoch update latency | at most 100 cycles | 31 cycles | bench `+test=epoch_latency` |
| Scan shift and memory BIST in simulation on the final netlists | pass | pass on the routed netlists of both levels | `make routed-sim-checks`, Third pass |
| Cells (estimate) | about 82,000 | 104,076 standard cells after synthesis of the current sources (partition 18,707, top's own logic 29,248), about 100,800 in the frozen sources of the layouts | `make cell-counts`, First full pass |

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
