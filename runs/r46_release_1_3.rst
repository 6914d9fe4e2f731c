Run 46: release 1.3
===================

Run 46 is one ``make -j2 signoff`` of commit a1dec23 from a fresh clone
(/work/rel13e) with an empty build folder and the lock beside it, on eight
threads per level. It started at 09:27 UTC, in the first minute of a
session, with nothing else on the cores, and ended at 11:45 UTC (2 h 18 min).
The commit's flow is that of run 45 with the spacing rule on the top's long
clock nets (FLW-0992); a1dec23 itself changed only the plan's text. An
earlier start of the same flow, at commit e8f642a, ended with its machine
before any result. ``signoff run --release`` of each level ran on the same
layouts in the same clone as soon as the level's verdict was in, each with
its own output folder (build/release/LEVEL), and ``make -j2 handoff
handoff-compare`` then built the hand-off views from them. ``make
handoff-doc HANDOFF_RUN=46`` put their tables into the integration notes
and the plan.

The sign-off command passes both levels, in ``make signoff`` and at the
release bars, and every own check passes but the layer RC correlation,
which stands in signoff/pending. Run 46 is release 1.3. Of the targets of
release 1.3, the top's spread of register arrivals is missed, as it was in
run 45 (below).

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    --release, each in its own folder, partition 11:18 to 11:25 UTC, top 11:33 to 11:42 UTC:
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The partition's flow is the same as run 45's, and its layout and every
figure of it came out the same: its ECO passed it unchanged. The top's
ECO sized one scan-enable buffer (``place8907``, ``sg13g2_buf_1`` to
``sg13g2_buf_2``) for seven slew misses on that net, as in run 45, and
routed 48 nets again. Its agreement check read the largest error against
sign-off at 12 ps (hold at the fast corner), against the 50 ps allowed.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition                      pass, layout unchanged
eco-sesheke_laf                         pass, one resize
clock-report-link_partition             pass, port registers -0.166 to
                                        +0.110 ns about the mean (slow)
clock-report-sesheke_laf                pass, port registers -0.180 to
                                        +0.138 ns about the mean (slow)
clock-slew-link_partition               pass, 185 ps at worst (slow)
clock-slew-sesheke_laf                  pass, 212 ps at worst, at
                                        ``clock_leaf_45/A`` (slow)
clock-slew-flat                         pass, the same pin
flat-timing                             pass, setup +0.280 ns, hold
                                        +0.063 ns (fast)
stage-margins, scan-shift, xcheck       pass at both levels
antenna-strict (both levels)            pass
check-link_partition                    pass, utilization 52.3%
check-sesheke_laf                       pass, strip at 54.9%
rc-correlation (both levels)            fail, pending
======================================  ====================================

The clock-path slew of run 45's ``u_part3_clock_buffer/A``, 248 ps, is
gone: with the spacing rule on the 13 clock nets whose pins span more than
600 um, the worst pin is ``clock_leaf_45/A`` at 212 ps and
``clock_leaf_46/A`` reads 202 ps, the figures that the worktree check of
run 45's record predicted.

Figures
-------

The clock figures are the project's clock report on sign-off's extraction,
midway between the early and the late arrival; power is the workload's,
from the hand-off's power table. Run 37 is release 1.2.

=============================================  ==================  ==================
figure                                         run 37              run 46
=============================================  ==================  ==================
partition, register arrival from its pin,      2.025 / 1.285 /     1.433 / 0.928 /
slow / typical / fast (ns)                     0.877               0.640
partition, spread, slow (ns)                   0.328               0.283
partition, SRAM clock ahead, slow (ns)         0.63                0.742
partition, clock path slew, slow (ps)          195                 185
partition, clock pin slew, typical (ps)        97                  65
partition, clock / total power (mW)            21.1 / 64.7         20.0 / 63.5
partition, setup slow / hold fast (ns)         +0.489 / +0.080     +0.492 / +0.061
partition, wire (um)                           2,402,846           2,415,235
top, register arrival, slow / typical / fast   4.935 / 3.090 /     2.835 / 1.806 /
(ns)                                           2.086               1.230
top, partitions' pins, slow (ns)               2.74 to 2.92        1.22 to 1.31
top, partitions' registers against the top's   -                   -0.18 to -0.09
mean, slow (ns)
top, spread, slow (ns)                         0.74                1.22
top, port registers about the mean, slow (ns)  -0.158 to +0.166    -0.180 to +0.138
top, clock path slew, slow (ps)                193                 212
top, clock pin slew, typical (ps)              101                 88
top, own clock / own cells / total power (mW)  7.1 / 10.6 / 269.3  5.0 / 8.5 / 262.5
top, setup slow / hold fast (ns)               +0.237 / +0.075     +0.299 / +0.093
top, wire (um)                                 2,277,595           2,291,032
flat, setup slow / hold fast (ns)              +0.237 / +0.075     +0.280 / +0.063
=============================================  ==================  ==================

The partition's hold at the fast corner is 19 ps below run 37's, and no
figure of either level lost more than 50 ps. Against run 45 the top's
registers are clocked 0.20 ns earlier at the slow corner: the rule lowers
the coupling of the trunk's and the feeds' long nets, which every register
path passes, and the partitions' pins moved from 1.41 to 1.60 ns to 1.22 to
1.31 ns. The top's setup rose from +0.226 to +0.299 ns.

The tree's cells, counted by ``scripts/clock_trace.py`` on these layouts,
beside the same trace of run 37's layouts (run 40):

=================================  ==========  ==========  ==========  ==========
cells, from the clock pin          partition,  partition,  top,        top,
                                   run 37      run 46      run 37      run 46
=================================  ==========  ==========  ==========  ==========
``sg13g2_buf_16``                  7           78          49          113
``sg13g2_buf_8``                   2,258       1,928       830         499
``sg13g2_slgcp_1`` (clock gates)   267         267         26          26
dummy loads                        412         445         8           14
of the buffers, the builder's      50          13          78          39
balance buffers
stages to the register nearest     16          9           38          19
the mean
cell / wire delay on that path,    1.975 /     1.348 /     4.924 /     2.707 /
late arrival, slow (ns)            0.154       0.158       0.264       0.269
=================================  ==========  ==========  ==========  ==========

The top's path to the register nearest the mean passes five of the
builder's balance buffers after the second trunk split, 0.67 ns in all:
they hold the top's registers back to the partitions' pin arrival plus
their own insertion. The top's spread stays 1.22 ns, as in run 45, and is
the one target of release 1.3 that is missed (the README's Open items).

.. image:: r46_top_clock_tree.png
   :width: 500

The top's clock tree at the slow corner on the placement estimate, after
the tree stage. runs/r46_partition_clock_tree.png is the partition's;
runs/r46_top_routed.png and runs/r46_partition_routed.png are the final
layouts.

What ran and what did not
-------------------------

Every stage of both levels ran from the sources, and every own check ran.
The hand-off views were built and compared with the layouts, and their
tables are in the integration notes and the plan with run 46 named. The
layer RC correlation was run and misses its target, as listed in
signoff/pending; this run's figures stand beside run 37's there.
