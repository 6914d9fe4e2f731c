Run 39: the long-net spacing rule off Metal2
============================================

Run 39 is the fifth attempt at the layer RC target. It is run 38's rule
with two changes that run 38's figures call for. Metal2, the layer through
which every cell pin is reached, keeps its own spacing, so the rule keeps
the next track free on Metal3 (0.23 um), Metal4 (0.29 um) and Metal5
(0.23 um) only. The rule goes on once the repair on the global routes is
done, and every net is then routed again with reserves of 0.5 on Metal2
and 0.3 on Metal3 outside the SRAM pair's band. This is the flow's
``LONG_NET_RULE = 1``, from run 37's partition after the clock tree, in a
worktree of its own, on eight threads. A first run was stopped at a landing
during its antenna repair. The run was then made again from the same tree
with ``make final-link_partition LONG_NET_RULE=1``, and its global and
detailed routes repeated the first run's figures pass by pass. The figures
below are those of the second run.

Routing
-------

=========================================  ==================  ==================  ==================
figure                                     run 37              run 38, trial 5     run 39
=========================================  ==================  ==================  ==================
nets under the rule                        41 (tree's rule)    7,822 and 41        7,822 and 41
global route overflow                      0                   0                   0
demand on Metal2 / Metal3 (tracks)         154,140 / 142,927   132,486 / 187,912   127,840 / 186,970
demand on Metal4 / Metal5 (tracks)         21,557 / 7,309      138,220 / 50,621    72,176 / 47,444
global route wire length (um)              3,338,128           3,471,868           3,449,534
global route, func setup slow (ns)         +0.293              -0.869              -0.268
global route, hold fast (ns)               +0.086              +0.064              -0.061
violations after passes 1, 2, 3            29,600, 16,013,     82,987, 53,036,     43,912, 21,995,
                                           14,735              stopped             20,927
violations after pass 4                    239                 -                   2,971
passes to no violation                     6                   -                   17
time to no violation                       27 min              -                   132 min
wire length at no violation (um)           2,402,443           -                   2,493,791
antenna violations found after it          21                  -                   58
=========================================  ==================  ==================  ==================

Kept off Metal2, the rule routes. Detailed routing reached no violation,
but in 17 passes and 132 minutes, where run 37 took 6 passes and 27
minutes. After each pass the Metal2 figures are close to run 37's, and the
difference lies on the rule's layers (1,832 spacing violations on Metal3
after the second pass, against 140). Metal2 carries about as much wire as
in run 37 (903 mm, against 1,027 mm), and Metal4 and Metal5 take
the rest of the long wire (442 and 251 mm, against 271 and 57 mm).

The second global route detours some nets, as in run 38, and no repair
follows it. At global route the worst setup path is -0.268 ns and the worst
hold -0.061 ns at the fast corner. Setup came back to +0.147 ns after
routing, and the ECO's round on the extracted layout failed (Sign-off,
below). The register clock spread at the slow corner grew
from 0.292 to 0.492 ns, since the clock nets were routed again too.

After detailed routing
----------------------

The flow repaired the 58 antenna violations and routed again: 3,349
violations after the first pass, none after the sixth, in 31 minutes. The
whole detailed-route stage took 2 h 30 min, against run 37's 27 minutes to
no violation.

=========================================  ==================  ==================
figure                                     run 37              run 39
=========================================  ==================  ==================
routed nets over 100 um                    5,658               5,748
of them under long_net_spacing             -                   5,262
of them under the tree's rule              34                  35
of them with no rule                       5,624               451
routed wire length (um)                    2,402,443           2,490,662
track use, Metal2 / Metal3                 0.322 / 0.288       0.284 / 0.246
track use, Metal4 / Metal5                 0.085 / 0.014       0.139 / 0.061
func setup slow, flow's timing (ns)        +0.489              +0.147
hold fast, flow's timing (ns)              +0.075              -0.007
register clock spread, slow (ns)           0.328               0.439
total power, flow's report (W)             0.103               0.102
=========================================  ==================  ==================

Of the 451 long nets without a rule, 413 are signal nets and 38 clock
nets. Most have a pin in the SRAM pair's band, which keeps the default
spacing. The flow's timing is read on the routed layout before the ECO,
with the extraction scaled as sign-off scales it.

Correlation
-----------

The correlation was measured on the routed layout before the ECO, as
``make signoff`` measures it, with three layer tables. The first is the
flow's own. The second is a table for the partition alone, from the
technology set-up at run 39's measured track use (above), with the first
neighbour on Metal3 to Metal5 on the second track, where the rule puts it,
and with the correction of the set-up's neighbour model that the README's
Open items name. The third is the least-squares fit that the report gives,
and each half of the nets was also judged on a fit to the other half.

===============================================  =========  =========  =========
layer table                                      typical    slow       fast
===============================================  =========  =========  =========
run 37, the flow's table                         54.7%      54.8%      54.7%
run 39, the flow's table                         10.4%      11.1%      9.8%
run 39, lone-wire table at its track use         35.9%      34.7%      35.7%
run 39, least-squares fit                        52.3%
run 39, fit to one half, judged on the other     50.3%,
                                                 54.5%
===============================================  =========  =========  =========

No table reaches run 37's figure. The flow's table, which assumes run 37's
neighbours, now reads 29.0% high on average (spread 20.1%), and the
lone-wire table 14.0% low (spread 12.5%).

The rule does what it was meant to do on the next track. The share of each
long net's length beside another wire on the next track fell from a median
of 35% to 5%:

==============  ==========  ==========
share           run 37      run 39
==============  ==========  ==========
0 to 10%        179         3,893
10 to 20%       525         994
20 to 30%       1,364       422
30 to 40%       1,598       164
40 to 50%       1,127       105
50 to 60%       545         80
60 to 70%       222         52
70% up          98          38
median          35%         5%
==============  ==========  ==========

Cause
-----

The error has moved from the next track to the one after it. A scratch
copy of the report's script measured, for each long net, the share of its
length beside a wire on the second track, where the rule lets the nearest
neighbour lie. On the 5,297 long nets under a rule, with the lone-wire
table:

=======================  ======  ==========  ==========
second-track share       nets    mean error  within 10%
=======================  ======  ==========  ==========
0 to 20%                 419     -3.6%       68.0%
20 to 40%                2,942   -9.5%       49.0%
40 to 60%                1,763   -16.0%      18.8%
60 to 80%                161     -24.2%      2.5%
80% up                   12      -21.5%      0.0%
=======================  ======  ==========  ==========

The error follows that share (correlation -0.53) and the share of the
net's length on Metal2, where the rule does not reach (+0.61). The
next-track share no longer matters (+0.06). The second-track share averages
36% and spreads from 0 to 80%, because the rule's nets run side by side
with one track between them where long nets bundle, and alone elsewhere.
With one value per layer, the table has the same problem one track
further out. The 451 nets without a rule read 42.1% low on the lone-wire
table and 3.3% high on the flow's, so no single table serves both groups
either.

Sign-off
--------

The partition was then taken through ``make signoff-link_partition
LONG_NET_RULE=1`` in the same worktree: the ECO, the views, the sign-off
command and the own checks.

The ECO's round failed. Sign-off's extraction showed three misses: one
SRAM address pin's slew, one flop output's capacitance and hold at the fast
corner (-0.007 ns). The round resized one flop, but it lifts every
non-default rule before it routes again (8,365 rules), so the whole
partition was routed anew without the long-net rule. After it, the address
pin's slew still broke its limit at the typical and fast corners, and the
ECO's own timer read setup 71 ps above sign-off, against the 50 ps that
its check allows. The routed layout stood, and sign-off read it:

=========================================  ==================  ==================
figure, sign-off command                   run 37              run 39
=========================================  ==================  ==================
verdict                                    SIGNOFF PASS        SIGNOFF FAIL
setup, func slow (ns)                      +0.489              +0.147
hold, func fast (ns)                       +0.080              +0.006
electrical                                 pass                fail: slew at
                                                               u_store0 SRAM
                                                               A_ADDR[5], 0.605
                                                               ns (0.595), load
                                                               of
                                                               read_word[0]
                                                               306.8 fF (300)
clocks                                     pass                fail: clock pin
                                                               slew 179 ps at
                                                               the typical
                                                               corner (150)
DRC violations                             0                   0
LVS                                        pass                pass
power, typical corner (mW)                 64.7                63.9
of it switching (mW)                       15.0                14.2
cell area (um2)                            906,948             907,155
=========================================  ==================  ==================

Among the own checks, the stage margins pass (no endpoint that met its
margin after placement or after the tree misses by more than 100 ps after
routing), the clock-slew check fails with sign-off's clocks check, and the
layer RC correlation reads 10.4% with the flow's table, as above. The
switching power fell 5% with the coupling. The second global route, which
routes the clock nets again too, and the detours of the long nets cost
0.34 ns of setup, 74 ps of hold and the two limits above, so attempt 5 also
loses targets that release 1.2 meets.

The top
-------

The installed global router stops at the top under the rule (run 38). A
trial on run 37's top put the rule on its 6,837 nets estimated over 70 um
for detailed routing only, after the global route without it, so that the
global router never saw the rule. On six threads the first pass of detailed
routing took 66 minutes and left 340,594 violations, most of them shorts on
Metal2 (103,935), Metal3 (50,328) and Metal5 (50,298) and spacing on Metal3
and Metal4 (38,402 and 35,507). Run 37's first pass left 16,377, on eight
threads in under two minutes. The global routes give the rule no room in
the channels and the strip, and the trial was stopped.

Result
------

Attempt 5 routes the partition, but its correlation is worse than run 37's
with any one-value table: 35.9% with the lone-wire table and 52.3% with a
fit, against 54.7%. It holds the next track free, and the spread moves to
the second track. It also gives up setup and hold margin and breaks a slew,
a capacitance and a clock-slew limit at sign-off. At the top the rule
cannot be routed with the installed tools. Neither attempt 4 nor attempt 5 improves either level, so the layer
RC target stays missed with run 37's figures, and release 1.2 stays the
signed-off release.

The pictures are runs/r39_partition_congestion.png (global routes) and
runs/r39_partition_routed.png (the routed layout). Beside run 37's
(runs/r37_partition_congestion.png) the congestion is higher over the
whole partition, most of all west of the SRAM pair and in the core's
centre, where the long nets bundle.
