.. =====================================================================
.. runs.rst
.. Table of implementation runs
.. =====================================================================

============
Run table
============

Every run that decided something is listed below, newest last. WNS, TNS
and hold are at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns
setup uncertainty, in ns, against the 8.5 ns clock. Before the clock tree
they use ideal clocks. Overflow and DRC count stay empty until the layout
is routed. Area is the standard-cell area without macros.

===  ===========================  ====================  =======  ======  ======  ========  =====  ==========  =============================
No.  Run                          Stage reached         WNS      TNS     Hold    Overflow  DRC    Area um2    Record
===  ===========================  ====================  =======  ======  ======  ========  =====  ==========  =============================
1    corr_part trial, stand-in    detailed placement    -1.222   -16.07  -0.643  --        --     361,995     none (stand-in logic)    
2    corr_part trial, real RTL    detailed placement    +0.740   0.000   -0.376  --        --     366,095     Trial placement  
3    forth_corr trial, first      detailed placement    -0.501   -7.33   --      --        --     --          Trial placement  
4    forth_corr trial, repaired   detailed placement    +1.459   0.000   -0.448  --        --     808,422     Trial placement  
5    corr_part, clock tree        clock tree            +0.987   0.000   +0.100  --        --     --          Partition routing trial
6    corr_part, global route      global route          +0.290   0.000   +0.075  0         --     --          Partition routing trial
7    corr_part, routed            GDS                   +0.468   0.000   +0.018  0         0      384,339     Partition routing trial
8    corr_part, ECO               ECO and GDS           +0.196   0.000   +0.086  0         0      --          Partition closure and reroute
9    corr_part, current RTL       global route (stop)   -0.483   -5.432  -0.132  0         --     --          Partition closure and reroute
10   corr_part, frozen RTL        global route (stop)   -1.705   -24.15  -0.495  0         --     --          First full pass
11   corr_part, upper layers      global route          -0.238   --      -0.036  0         --     --          First full pass
12   corr_part, routed            GDS                   -1.061   -14.79  +0.072  0         0      --          First full pass
13   corr_part, ECO (nominal)     ECO and GDS           -0.379   --      -0.078  0         0      --          First full pass
14   corr_part, ECO (sign-off)    whole sign-off        -0.013   -0.021  +0.067  0         0      411,355     First full pass
15   forth_corr, first routed     GDS (merge stopped)   -0.539   --      -0.331  0         124    --          First full pass
16   forth_corr, routed, ECO      GDS                   +0.281   0.000   +0.110  0         0      --          First full pass
17   corr_part, second ECO round  ECO (stopped)         +0.108   --      +0.048  28        52     --          Second pass
18   forth_corr, one test clock   ECO (stopped)         --       --      -1.402  0         1      --          Second pass
19   forth_corr, one early root   GDS                   +0.054   --      +0.030  0         0      --          Second pass
20   forth_corr, second pass      whole sign-off        +0.208   0.000   +0.075  0         60     --           Second pass
21   forth_corr, trial            GDS                   +0.061   --      +0.032  0         0      --          Second pass
22   forth_corr, abstract as      GDS                   +0.039   --      +0.029  0         0      --          Second pass
     before, hops free
23   forth_corr, run 22 layout    whole sign-off        +0.266   0.000   +0.099  0         64     --          Third pass
                                  (stopped in DRC)
24   forth_corr, joins, 15 um     GDS                   -0.037   --      +0.071  0         0      --          Third pass
     TopMetal2
25   forth_corr, long nets on     GDS                   -0.182   --      +0.070  0         0      --          Third pass
     Metal4
26   forth_corr, on track grid,   whole sign-off        +0.360   0.000   +0.064  0         0      --          Third pass
     ECO margin 0.30
27   forth_corr, ECO load         GDS                   +0.441   --      +0.067  0         0      --          Third pass
     margin 25%
28   corr_part, ECO margin 0.08,  ECO (stopped)         +0.108   --      +0.048  0         3      --          Third pass
     load repair at the limit
29   corr_part, views from the    hand-off views        --       --      --      --        --     --          Partition views against flat timing
     corner SPEF
30   corr_part, fourth pass,      GDS                   +0.553   0.000   +0.032  0         0      --          Fourth pass
     outline from the netlist
     (not kept)
31   corr_part, frozen outline,   whole sign-off        -0.067   --      --      0         0      --          Fourth pass
     ECO margin 0.03              (stopped)
32   corr_part, ECO margin 0.40,  whole sign-off        +0.213   0.000   +0.022  0         0      401,661     Fourth pass
     clock wires unscaled
33   forth_corr, whole clock,     ECO                   +0.445   --      -0.902  0         0      --          Fourth pass
     insertion delays ignored
34   forth_corr, listed tree      ECO (stopped)         --       --      --      0         1      --          Fourth pass
     nets, test clock feeds
35   forth_corr, ring nets on     ECO and GDS           -0.086   --      --      0         0      --          Fourth pass
     Metal3
36   forth_corr, reset on fixed   whole sign-off        -0.158   -3.890  +0.024  0         0      --          Fourth pass
     buffers
37   forth_corr, TAP's tree       slack, clocks only    +0.675   --      +0.033  0         0      --          Fourth pass
     delayed (CR-3)               (ECO's own reading)
38   forth_corr, early branches   slack, clocks only    +0.383   --      +0.060  0         0      --          Fifth pass
     by place (views of two
     builds, not kept)
39   corr_part, clean build at    whole sign-off        +0.213   0.000   +0.022  0         0      401,661     Fifth pass
     ``e49e59a``
40   forth_corr, clean build at   whole sign-off        -0.002   --      --      0         --     --          Fifth pass
     ``e49e59a``, ECO margin      (stopped)
     0.30
41   corr_part, clean build at    whole sign-off        +0.213   0.000   +0.022  0         0      401,661     Fifth pass
     ``eea9a93``
42   forth_corr, clean build at   whole sign-off        +0.464   0.000   +0.069  0         0      1,027,259   Fifth pass
     ``eea9a93``, ECO margin
     0.70
43   corr_part, release 1.0       release sign-off      +0.213   0.000   +0.022  0         0      401,661     Release 1.0
44   forth_corr, release 1.0      release sign-off      +0.464   0.000   +0.069  0         0      1,027,259   Release 1.0
45   forth_corr, early gates      ECO                   +0.733   0.000   +0.032  0         0      --          Release 1.1
     lifted (attempt 1)
46   forth_corr, north floor      ECO                   +0.712   0.000   +0.031  0         0      --          Release 1.1
     2.85 ns (attempt 2)
47   forth_corr, corner ECO,      ECO                   +0.421   0.000   +0.031  0         0      --          Release 1.1
     setup first (attempt 3)
48   corr_part, corner ECO        slack only            +0.296   0.000   +0.041  0         --     --          Release 1.1
49   forth_corr, build of         slack, clocks only    +0.636   0.000   +0.035  0         --     --          Release 1.1
     ``4461057`` (attempt 4)
50   forth_corr, late gates       routed, before ECO    --       --      --      0         --     --          Release 1.1
     (attempt 5)
51   corr_part, release 1.1       whole sign-off        +0.296   0.000   +0.041  0         0      401,840     Release 1.1
52   forth_corr, build of         whole sign-off        +0.124   0.000   +0.022  0         0      999,530     Release 1.1
     ``3501339`` (attempt 6),
     clock slew fails
53   forth_corr, release 1.1      whole sign-off        +0.115   0.000   +0.022  0         0      1,002,000   Release 1.1
     (attempt 7)
54   corr_part, release 1.1       release sign-off      +0.296   0.000   +0.041  0         0      401,840     Release 1.1
55   forth_corr, release 1.1      release sign-off,     --       --      --      0         --     --          Release 1.1
                                  DRC unfinished
56   corr_part, first three RTL   sign-off less         +0.262   --      +0.039  0         0      400,195     Release 1.2
     changes (``41704d4``)        function checks
57   forth_corr, first three RTL  sign-off less         +0.277   --      +0.038  0         0      1,010,225   Release 1.2
     changes (``41704d4``)        function checks
58   forth_corr, repair margins   ECO                   +0.204   --      +0.061  0         --     --          Release 1.2
     0.20 and 0.06
59   corr_part, second ring node  global route (stop)   -0.325   -0.462  +0.086  0         --     --          Release 1.2
     change (``9c85893``)
60   corr_part, routes from       ECO                   +0.171   --      +0.099  0         --     --          Release 1.2
     -0.35 ns
61   forth_corr, hold at global   global route (stop)   +0.493   --      -0.135  0         --     --          Release 1.2
     route
62   forth_corr, routes from a    ECO                   +0.249   --      -0.046  0         --     --          Release 1.2
     hold miss of 0.15 ns
63   forth_corr, hold-fix stage   hold fix              +0.240   --      +0.033  0         --     --          Release 1.2
64   corr_part, release 1.2       whole sign-off        +0.237   0.000   +0.061  0         0      393,208     Release 1.2
65   forth_corr, release 1.2      whole sign-off        +0.230   0.000   +0.042  0         0      1,020,368   Release 1.2
66   corr_part, release 1.2       release sign-off      +0.237   0.000   +0.061  0         0      393,208     Release 1.2
67   forth_corr, release 1.2      release sign-off      +0.230   0.000   +0.042  0         0      1,020,368   Release 1.2
68   forth_corr, north clock      hold fix              +0.216   --      +0.025  0         --     --          Release 1.3
     trim and hold fix
69   corr_part, release 1.3       whole sign-off        +0.237   0.000   +0.061  0         0      393,208     Release 1.3
70   forth_corr, release 1.3      whole sign-off        +0.201   0.000   +0.034  0         0      1,020,397   Release 1.3
71   corr_part, release 1.3       release sign-off      +0.237   0.000   +0.061  0         0      393,208     Release 1.3
72   forth_corr, release 1.3      release sign-off      +0.201   0.000   +0.034  0         0      1,020,397   Release 1.3
73   corr_part, inputs' first     ECO                   +0.190   --      -0.112  0         --     --          Release 1.4
     cells at their pins
74   corr_part, closing rounds    ECO                   +0.201   --      +0.067  0         --     --          Release 1.4
     on setup and hold
75   corr_part, pins' nets kept   ECO                   +0.252   --      +0.064  0         --     --          Release 1.4
     from repairs
76   forth_corr, rebuilt against  hold fix              +0.243   --      +0.062  0         --     --          Release 1.4
     the new partition views
77   forth_corr, free clock root  hold fix              +0.221   --      +0.060  0         --     --          Release 1.4
     fed earlier
78   corr_part, whole run of 75   whole sign-off        --       --      --      0         --     --          Release 1.4
     (stopped, electrical fail)
79   corr_part, closing rounds    ECO                   +0.252   --      +0.063  0         --     --          Release 1.4
     on loads too
80   corr_part, slack and         sign-off, 2 checks    +0.335   0.000   +0.063  0         --     --          Release 1.4
     electrical checks
81   forth_corr, against the      hold fix              +0.236   --      +0.062  0         --     --          Release 1.4
     partition of run 79
82   forth_corr, antenna repair   hold fix              +0.236   --      +0.062  0         --     --          Release 1.4
     on kept nets
83   corr_part, whole run of 79   whole sign-off        +0.335   0.000   +0.063  0         0      393,930     Release 1.4
84   forth_corr, whole run of 82  whole sign-off        --       --      --      0         --     --          Release 1.4
     (stopped, clock slew fail)
85   forth_corr, clock leaves     hold fix              +0.076   --      +0.061  0         --     --          Release 1.4
     split by groups
86   forth_corr, run 82 again     hold fix              +0.236   --      +0.062  0         --     --          Release 1.4
87   forth_corr, slow clock pin   hold fix              +0.236   --      +0.040  0         --     --          Release 1.4
     fed from its leaf
88   forth_corr, slow clock pin   hold fix              +0.236   --      +0.063  0         --     --          Release 1.4
     fed in front of its leaf
89   corr_part, release 1.4       whole sign-off        +0.335   0.000   +0.063  0         0      393,930     Release 1.4
90   forth_corr, release 1.4      whole sign-off        +0.233   0.000   +0.064  0         0      995,382     Release 1.4
91   corr_part, release 1.4       release sign-off      +0.335   0.000   +0.063  0         0      393,930     Release 1.4
92   forth_corr, release 1.4      release sign-off      +0.233   0.000   +0.064  0         0      995,382     Release 1.4
===  ===========================  ====================  =======  ======  ======  ========  =====  ==========  =============================

From run 5 on, hold is the worse of the slow and fast corners, and runs
7, 13 and 14 give the sign-off command's figures on the extracted layout
(run 13: hold in shift and capture). Run 16 gives the flow's own figures;
its sign-off run is in the record. The DRC
count of run 7 is the router's own; the kit's DRC deck has not run.
Runs 17 to 22 give the flow's own figures after the ECO (run 17: its
timing repair's last kept round; run 18: hold before the ECO), except run
20, whose figures are sign-off's, with the kit's main DRC deck's count. Runs 23 to 27 give sign-off's
figures (runs 24, 25 and 27 from ``signoff run --only`` on the trial layout), with the kit's main DRC deck's
count for the whole runs and the router's for the others, and run 28 its ECO's own reading and the router's
count. The sign-off command writes
the whole runs' figures to ``runs/signoff.csv`` when it is given ``--record``.
Run 29 changed no layout. It wrote the partition's views again from the
corner parasitics, and its record gives the check of the views against
flat timing. Runs 30 to 37 are the fourth pass. Runs 31, 32
and 36 give sign-off's figures (31 stopped after its slack check) with
the kit's main DRC deck's count, run 33 the flow's routed setup and
sign-off's test-mode hold from a run of its slack check alone, run 35
the top's own timing with the partition's views on the flow's
extraction, and runs 30, 34 and 37 the flow's own figures and the
router's count (run 37 its ECO's own reading, with sign-off's slack
check passing in a run of its own).
Runs 38 to 42 are the fifth pass. Run 38 gives sign-off's figures from
a run of its slack and clock checks alone, on a top placed against the
partition views of an earlier build. Runs 39 to 42 are two builds from
a fresh clone with an empty build folder (``make signoff``), with
sign-off's figures and the kit's main DRC deck's count; run 40 was
stopped before its mutant and DRC checks ended, and its hold figure was
not kept. Runs 43 and 44 are the
release runs (``signoff run ... --release``) on the build of runs 41 and
42, and their figures are sign-off's.
Runs 45 to 55 are the pass of release 1.1 (record "Release 1.1"). Runs
45 to 47 give the routed repair's own figures (run 47 on the slow
corner's extraction), runs 48 and 49 sign-off's from runs of a few
checks, and run 50 the routed clock figures alone. Runs 51 to 53 are
whole runs on the release clone, with the kit's main DRC deck's count
(run 52 failed on clock slew at two registers, and its top was repaired
again before run 53), and runs 54 and 55 the release runs. Run 55 has
no verdict: its slack check passed, and its DRC deck was still running
when the release was landed.
Runs 56 and 57 give sign-off's figures from runs that left out the
function group (power and IR drop failed, since the reference model
still had the old phasors), runs 58 to 63 the flow's own figures (run 62:
its worst test-mode hold, which the hold-fix stage of run 63 mends), and
runs 64 and 65 are the whole runs of release 1.2 and runs 66 and 67
its release runs, with the kit's DRC deck's count.
Run 68 gives the flow's own figures of the top's last stage in release
1.3 (its worst test-mode hold), runs 69 and 70 are the whole runs of
release 1.3 and runs 71 and 72 its release runs, with the kit's DRC
deck's count.
Runs 73 to 92 are the pass of release 1.4 (record "Release 1.4"). Runs
73 to 77, 79, 81, 82 and 85 to 88 give the flow's own figures of the
partition's routed repair or of the top's last stage (hold at fast, the
worst of all scenes), run 80 sign-off's from a run of its slack and
electrical checks alone, and runs 78 and 84 whole runs that were stopped
after a failed check. Runs 83, 89 and 90 are whole runs and runs 91 and
92 the release runs, with the kit's DRC deck's count.
