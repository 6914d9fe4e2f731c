Implementation runs
===================

Every run was made with ``flow.mk`` on six threads up to run 19 and on eight
from run 20, from the RTL and
constraints in the working tree at the time, which changed during the day.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 220 ps of
setup uncertainty, on ideal clocks and placement parasitics. From run 4 on it
is read in the functional mode as sign-off sees it (``scan_en`` and
``test_mode`` low). Up to run 7, hold is that of ideal clocks, before the
tree and before any hold repair, and overflow is that of a trial global route
of the placed database (gcells over capacity, all layers). From run 8 on,
slack is that of the built tree, hold is the worse of the slow and the fast
corner, and the parasitics are those of the stage (placement estimate after
the tree, global routes after global route, extraction after detailed
route). Area is standard-cell area in
the stage's database, without the macros. Top figures rest on partition views
written from a placed partition, so they are estimates.

===  ====================  ==========  ========  ========  ========  ========  ===  ===========  ================================
run  level                 stage       WNS (ns)  TNS (ns)  hold      overflow  DRC  area (um2)   record
                                                           (ns)
===  ====================  ==========  ========  ========  ========  ========  ===  ===========  ================================
1    partition, stand-in   placement   -0.04     -0.09     not read  not run   -    679,771      r01_standin.rst
2    partition, N = 32     synthesis   -         -         -         -         -    946,403      r02_partition_synthesis.rst
3    partition, N = 32     placement   -0.88     -1661.94  -0.64     not run   -    1,105,655    r03_partition_placement_n32.rst
4    partition, N = 24     placement   +0.902    0         -0.394    4         -    834,334      r04_partition_placement_n24.rst
5    top, N = 24           placement   +0.912    0         +0.225    0         -    254,448      r05_top_placement.rst
6    partition, N = 24     placement   +0.811    0         -0.391    0         -    833,548      r06_partition_channel.rst
7    partition, N = 24     placement   +0.811    0         -0.409    0         -    834,383      r07_rebuild.rst
7    top, N = 24           placement   +0.843    0         +0.229    0         -    254,840      r07_rebuild.rst
8    partition, N = 24     clock tree  +0.488    0         +0.027    -         -    894,966      r08_partition_clock_tree.rst
9    partition, N = 24     global      +0.070    0         -0.014    0         -    895,015      r09_partition_global_route.rst
                           route
10   partition, N = 24     detailed    +0.312    0         -0.025    0         0    895,298      r10_partition_route.rst
                           route
11   partition, N = 24     sign-off    -0.041    -0.101    -0.019    -         0    895,298      r11_partition_signoff.rst
                           of run 10
11   partition, N = 24     global      +0.322    0         +0.092    0         -    -            r11_partition_signoff.rst
                           route
12   partition, N = 24     detailed    -0.114    -0.164    +0.068    0         0    903,705      r12_partition_route_eco.rst
                           route
12   partition, N = 24     ECO in the  -0.333    -         +0.068    -         0    -            r12_partition_route_eco.rst
                           router
13   top, N = 24           global      -0.616    -3.006    -0.006    53        -    -            r13_top_route.rst
                           route
13   top, N = 24           detailed    -2.407    -43.827   -0.048    -         0    -            r13_top_route.rst
                           route
14   partition, N = 24     sign-off    -0.114    -0.164    +0.068    -         0    903,705      r14_signoff.rst
                           of run 12
14   top, N = 24           sign-off    -2.407    -44.150   -0.048    -         0    -            r14_signoff.rst
                           of run 13
15   both levels           make        -0.114,   -0.164,   +0.068,   -         0    903,705      r15_make_signoff.rst
                           signoff     -2.407    -44.150   -0.048
16   partition, N = 24     global      +0.298    0         +0.082    0         -    -            r16_closure.rst
                           route
16   partition, N = 24     sign-off    +0.673    0         +0.061    -         0    904,490      r16_closure.rst
16   top, N = 24           global      +0.007    0         +0.061    0         -    -            r16_closure.rst
                           route
16   top, N = 24           sign-off    -0.294    -2.646    +0.038    -         0    -            r16_closure.rst
17   both levels, layer    analysis    -         -         -         -         -    -            r17_rc_correlation.rst
     table                 of run 16
18   both levels, ECO on   ECO in a    +0.673,   -         +0.066,   -         -    -            r18_eco.rst
     copies of run 16      session of  -0.090              +0.025
                           its own
19   top, N = 24, run 16   global      +0.104    0         +0.044    0         -    -            r19_top_trial.rst
     partition views       route
19   top, N = 24, run 16   detailed    +0.215    0         -0.161    -         0    -            r19_top_trial.rst
     partition views       route
20   partition, N = 24     global      +0.213    0         +0.081    0         -    -            r20_make_signoff.rst
                           route
20   partition, N = 24     sign-off    +0.114    0         +0.028    -         0    901,637      r20_make_signoff.rst
20   top, N = 24           global      +0.201    0         +0.033    0         -    -            r20_make_signoff.rst
                           route
20   top, N = 24           sign-off    +0.201    0         +0.027    -         0    -            r20_make_signoff.rst
21   both levels           release     +0.114,   -         +0.028,   -         -    -            r21_release.rst
                           runs        +0.201              +0.027
22   top, strip at 55.4%,  global      +0.112    0         +0.043    0         -    -            r22_strip_attempt.rst
     run 20 views          route
23   partition, N = 24     global      +0.290    0         +0.093    0         -    -            r23_partition_closure.rst
                           route
24   top, run 20 views     global      +0.201    0         +0.084    0         -    -            r24_top_clock.rst
                           route
25   both levels, copies   ECO, sign-  +0.112,   -         +0.029,   -         -    -            r25_eco.rst
     of run 20             off         +0.262              +0.017
26   partition, run 23     sign-off    +0.511    0         +0.074    -         0    906,900      r26_signoff_trial.rst
26   top, on run 23        sign-off    +0.092    0         +0.052    -         0    305,888      r26_signoff_trial.rst
27   top, on run 23        sign-off    +0.348    0         +0.040    -         0    307,007      r26_signoff_trial.rst
28   partition, no double  sign-off    +0.489    0         +0.075    -         -    -            r26_signoff_trial.rst
     width                 (part)
29   partition, N = 24     global      +0.293    0         +0.086    0         -    -            r29_make_signoff.rst
                           route
29   partition, N = 24     sign-off    +0.489    0         +0.080    -         0    906,948      r29_make_signoff.rst
29   top, N = 24           global      +0.267    0         +0.040    0         -    -            r29_make_signoff.rst
                           route
29   top, N = 24           sign-off    +0.317    0         +0.054    -         0    307,143      r29_make_signoff.rst
30   both levels           release     +0.489,   -         +0.080,   -         -    -            r29_make_signoff.rst
                           runs        +0.317              +0.054
31   both levels           make        -         -         -         -         -    -            r29_make_signoff.rst
                           signoff,
                           stopped
32   partition, N = 24     sign-off    +0.489    0         +0.080    -         0    906,948      r32_release_1_1.rst
32   top, N = 24           global      +0.228    0         +0.065    0         -    -            r32_release_1_1.rst
                           route
32   top, N = 24           sign-off    +0.371    0         +0.071    -         0    306,757      r32_release_1_1.rst
33   both levels           release     +0.489,   -         +0.080,   -         -    -            r32_release_1_1.rst
                           runs        +0.371              +0.071
34   top, strip in one     global      +0.152    0         +0.071    0         -    -            r34_strip_attempt_2.rst
     band                  route
35   partition, N = 24     sign-off    +0.489    0         +0.080    -         0    906,948      r35_strip_attempt_3.rst
35   top, strip rows       global      +0.160    0         +0.081    0         -    -            r35_strip_attempt_3.rst
     spread                route
35   top, strip rows       sign-off    +0.237    0         +0.075    -         0    312,579      r35_strip_attempt_3.rst
     spread
36   partition, N = 24     sign-off    +0.489    0         +0.080    -         0    906,948      r36_make_signoff.rst
36   top, strip rows       sign-off    +0.237    0         +0.075    -         0    312,579      r36_make_signoff.rst
     spread
37   partition, N = 24     sign-off    +0.489    0         +0.080    -         0    906,948      r37_release_1_2.rst
37   top, strip rows       global      +0.160    0         +0.081    0         -    -            r37_release_1_2.rst
     spread                route
37   top, strip rows       sign-off    +0.237    0         +0.075    -         0    312,579      r37_release_1_2.rst
     spread
37   both levels           release     +0.489,   -         +0.080,   -         -    -            r37_release_1_2.rst
                           runs        +0.237              +0.075
38   partition, long-net   global      -0.869    -1.095    +0.064    0         -    -            r38_rc_attempt_4.rst
     rule                  route
39   partition, long-net   global      -0.268    -0.760    -0.061    0         -    -            r39_rc_attempt_5.rst
     rule off Metal2       route
39   partition, long-net   sign-off    +0.147    0         +0.006    -         0    907,155      r39_rc_attempt_5.rst
     rule off Metal2
41   partition, release    global      +0.337    0         +0.047    0         -    -            r41_clock_trials.rst
     1.3 trees             route
42   partition, release    sign-off    +0.469    0         +0.064    -         0    899,540      r42_release_1_3.rst
     1.3 trees
42   top, release 1.3      tree        -         -         -         -         -    -            r42_release_1_3.rst
     trees, stopped at
     global route
43   partition, repair     global      +0.337    0         +0.047    0         -    -            r43_partition_repair.rst
     after the last route  route
44   partition, release    ECO         +0.492    0         +0.056    -         -    -            r44_release_1_3.rst
     1.3, second run       reading
45   partition, release    sign-off    +0.492    0         +0.061    -         0    899,620      r45_release_1_3.rst
     1.3, third run
45   top, release 1.3      sign-off    +0.226    0         +0.074    -         0    307,970      r45_release_1_3.rst
     trees
45   both levels           release     +0.492,   -         +0.061,   -         -    -            r45_release_1_3.rst
                           runs        +0.226              +0.074
45   top, clock nets over  global      +0.254    0         +0.083    0         -    -            r45_release_1_3.rst
     600 um spaced         route
46   partition, release    sign-off    +0.492    0         +0.061    -         0    899,620      r46_release_1_3.rst
     1.3
46   top, release 1.3      sign-off    +0.299    0         +0.093    -         0    308,550      r46_release_1_3.rst
46   both levels           release     +0.492,   -         +0.061,   -         -    -            r46_release_1_3.rst
                           runs        +0.299              +0.093
47   partition, release    synthesis   -         -         -         -         -    785,971      r47_area_breakdown.rst
     1.3, by unit
48   partition, new        global      -         -         -         45        -    -            r48_mapping_trial.rst
     mapping               route
49   partition, area plan  synthesis   -         -         -         -         -    682,898      r49_area_plan_trials.rst
49   partition, area plan  global      +0.060    0         +0.035    0         -    737,583      r49_area_plan_trials.rst
                           route
50   partition, N = 32     synthesis   -         -         -         -         -    903,118      r50_trial_n32.rst
51   partition, release    detailed    +0.270    0         -0.096    -         0    -            r51_release_1_4_start.rst
     1.4, first start      route
52   partition, release    global      +0.060    0         +0.035    0         -    -            r52_release_1_4_restart.rst
     1.4, second start     route
53   partition, channel    global      +0.060    0         +0.038    0         -    -            r53_channel_feed.rst
     feed                  route
54   partition, release    sign-off    +0.227    0         -0.022    -         0    799,650      r54_release_1_4.rst
     1.4, third start
54   top, release 1.4,     global      +0.130    0         +0.078    0         -    -            r54_release_1_4.rst
     third start           route
55   partition, release    sign-off    +0.245    0         +0.072    -         0    803,186      r55_signoff_defects.rst
     1.4, defects fixed
55   top, release 1.4,     sign-off    +0.302    0         +0.070    -         0    275,674      r55_signoff_defects.rst
     defects fixed
56   both, locked top      function    -         -         -         -         -    -            r56_error_pipeline_bench.rst
     bench
===  ====================  ==========  ========  ========  ========  ========  ===  ===========  ================================

Run 1 read its slack at global placement. Run 3's slack is that of the flow's
own mode, with the test controls free, which is what made the fix of run 4.
Run 2's area is the synthesized logic and buffers. Run 12's detailed-route
row is the layout without the ECO, which was kept; its slack is read on
extraction scaled as sign-off scales it. Run 13's top rests on the views
of that layout, and its overflow is gcells over capacity by one.

Run 17 built no layout: it measured the layer table against run 16's
extraction. Run 18's rows are sign-off's figures of its ECO trials, the
partition's and the top's, on copies of run 16 (setup and hold, slow and
fast). Run 19's top was built on the views of run 16's partition, with the
fixes of the closure before the full build. Run 20 is ``make -j2 signoff``
from an empty build folder. Run 21 is ``signoff run --release`` at both
levels on run 20's layouts, and both came out SIGNOFF FAIL.

Run 22 tried a top strip sized to its logic on run 20's partition views.
Run 23 is the partition of the closure's fixes. Run 24
built the top's new tree on run 20's views. Run 25's rows are sign-off's
figures of the ECO's trials on copies of run 20's layouts. Run 26 signed
off run 23's partition and a top built on its views, each level in a
worktree of its own, without the ECO. Run 27 built that top again with its
port registers held near the mean. Run 28 routed run 23's partition again
without the double-width clock nets, and was read by sign-off's
parasitics, slack, electrical and clocks checks alone.

Run 29 is ``make -j2 signoff`` of commit 7b0ea75 from a fresh clone with an
empty build folder, and run 30 ``signoff run --release`` at both levels on
its layouts. Both pass the sign-off command at both levels, but two own
checks of the top failed. Run 31 was the same for commit c0b5382, stopped
during the partition's placement once a trial showed that its top would
break the fanout limit. Run 32 is release 1.1, ``make -j2 signoff`` of
commit b0e5e19, and run 33 its release runs.

Runs 34 and 35 are the second and third attempts at the top strip's
starting utilization of 56%, built on a partition of the same session that
repeated run 32's. Run 34 kept the strip's rows in one band against the
partitions and was judged at global route. Run 35 spread the same rows
over the strip's height and was taken through the ECO and the sign-off
command, in a worktree of its own. Run 36 is ``make -j2 signoff`` of commit 7c5269d
from a fresh clone, with its release runs and the hand-off views, as a
rehearsal of release 1.2. Run 37 is release 1.2, ``make -j2 signoff`` of commit
6605649 from a fresh clone started at the beginning of a session, with its
release runs, the hand-off views and the documents' tables built from its
layouts.

Runs 38 and 39 are the fourth and fifth attempts at the layer RC target.
Both start from run 37's partition after the clock tree, in worktrees of
their own, and route it again with the long nets under a spacing rule
(``LONG_NET_RULE = 1``). Run 38's rule covered Metal2 to Metal5 and did not
route in useful time. Run 39 keeps the rule off Metal2, and its partition
was routed and read by the sign-off command, which failed it on one slew,
one capacitance and one clock-pin slew after the ECO's round had failed;
its sign-off row is that routed layout. Its top trial, with the rule in
detailed routing alone, was stopped after the first pass.

Run 40 is a trace of run 37's clock paths on its sign-off extraction, with
no layout of its own. Run 41 rebuilt the clock-tree stage of both levels
from run 37's placement, once for each change of the clock plan, and
routed the partition's last trial globally. Run 42 is the first sign-off
run of release 1.3's trees from a fresh clone. Its partition met every
clock target but failed four electrical limits of SRAM data nets, and its
top stopped in the global-route stage after the tree had added 462 delay
buffers at port registers. Run 43 repeats run 42's
partition to the global route with the stage's second electrical repair,
and run 42's top from its placement with the early gates' delay buffers. Run 44 is the second sign-off run of
release 1.3, stopped by the end of its session after its partition's
sign-off, which failed only for a stale pending row. Run 45 is the third,
from a fresh clone at the start of a session: both levels pass the
sign-off command and its release bars, but the top's clock-path slew check
fails on one pin. Its last row is the top rebuilt from run 45's placement
in a worktree with the spacing rule on long clock nets, to global route.
Run 46 is release 1.3, ``make -j2 signoff`` of commit a1dec23 from a
fresh clone started at the beginning of a session, with its release runs,
the hand-off views and the documents' tables built from its layouts. A
first start of that flow, at commit e8f642a, ended with its machine before
any result, and is not counted. Run 47 counts release 1.3's partition by unit, register
and cone, and its area is the synthesis' with scan. Run 48 is ``make -j2
signoff`` of the new ABC mapping alone, stopped by the partition's global
route. Run 49 takes the area plan's changes through synthesis and then the
partition to its global route, with the trials that followed, and run 50 is
a synthesis at 32 links for the record. Runs 51 and 52 are the first two
starts of release 1.4's ``make -j2 signoff``: the first stopped at the
partition's GDS check, whose outline was still the freeze's, and the
second was stopped at the partition's global routes when run 53's trials
of the tree's repair step led to a fix of the SRAM channel's clock. Run
51's row is the flow's own timing of its routed partition before the ECO.
Run 54, the third start, failed the partition's sign-off on hold and SRAM
pin slew after its ECO's route left markers, and its top stopped at its
final report.
Run 55 builds the fixes of run 54's defects on the build folder's
placement of the partition and passes the sign-off command at both levels.
It is not a release run from a fresh clone. Run 56 runs the function checks
of both levels on run 55's netlists with the top bench's locked copy, and
that bench on the RTL with the fault that keeps ``ahb_slave`` from starting
a transfer in ``ERROR_LAST``.
