Run 29: make signoff of commit 7b0ea75
======================================

Run 29 is one ``make -j2 signoff`` of commit 7b0ea75 from a fresh clone
with an empty build folder and the lock beside it, on eight threads per
level. It started at 15:43 UTC and ended at 18:47 UTC. The checkout stayed
at its commit, and only ``make signoff`` wrote to it (runs/signoff.csv and
runs/signoff_result.rst). Run 30 is ``signoff run --release`` of both
levels on the same layouts, in the same clone, each with its own output
folder (build/release/LEVEL).

The sign-off command passes at both levels, in ``make signoff`` and at the
release bars. Two own checks of the top fail, the ECO round and the clock
report, so run 29 is not release 1.1. Both causes were found and fixed
in the flow, the second in commit 43a5af6 and the first in two steps
(below), and the fixed flow is built again from a fresh clone.

Verdicts
--------

::

    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    run 30, --release:
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC and LVS read the partition as a black box, which its own run
passed. The release DRC of both levels ran the kit's deck without its
extra rules, which the command leaves out of a release of over 10,000
cells. The DRC of both levels in ``make signoff`` ran the whole deck and
passed.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition                      pass, layout unchanged
clock-report, clock-slew,               pass
stage-margins, scan-shift, xcheck,
antenna-strict, check (partition)
rc-correlation-link_partition           fail, pending (54.8% slow)
eco-sesheke_laf                         fail, the routed layout stands
clock-report-sesheke_laf                fail, 2 port registers over
clock-slew-sesheke_laf,                 pass
clock-slew-flat, flat-timing,
stage-margins, scan-shift, xcheck,
antenna-strict (top)
rc-correlation-sesheke_laf              fail, pending (70.2% slow)
check-sesheke_laf                       fail, pending (strip at 33.7%)
======================================  ====================================

Stages against the trial runs
-----------------------------

The partition repeated run 28 exactly: the same detailed-route marker
counts in every iteration, setup +0.293 ns and hold +0.086 ns on the global
routes, no overflow, and the ECO passed it unchanged. The top was built on
these views for the first time. Its views' insertion delay is 2.126 ns at
the slow corner (run 23's views: 2.05 ns).

==================================  ============  ============  ============
figure                              run 28/23     run 27 top    run 29 top
                                    partition
==================================  ============  ============  ============
global route, func setup slow (ns)  +0.290        +0.164        +0.267
global route, hold fast (ns)        +0.093        +0.081        +0.040
register spread at global route,    0.292         0.700         0.876
slow (ns)
detailed route violations           0             0             0
sign-off setup, slow (ns)           +0.489        +0.348        +0.317
sign-off hold, fast (ns)            +0.075        +0.040        +0.054
port skew, slow (ns)                0.164         0.180         0.169
==================================  ============  ============  ============

The partition's own figures in run 29: setup +0.489 ns, hold +0.080 ns,
clock pin slew 97 ps at the typical corner, clock-path slew 195 ps at
``clkbuf_leaf_218_core_clk_regs/A`` (limit 220 ps), IR drop 0.067% (VDD)
and 0.063% (VSS), workload power 64.7 mW, DRC in 1,137 s.

Clock insertion at the slow corner, from the clock reports and from OpenSTA
on the routed top with its slow extraction:

==========================================  ==========================
point                                       arrival, slow (ns)
==========================================  ==========================
partition registers, from its pin (mean)    2.025
top: end of the trunk (``clock_trunk_3``)   1.35
top: partitions' clock pins                 2.66 to 2.81
top: registers (mean)                       4.786
==========================================  ==========================

The trunk is the buffer at ``core_clk`` and three repeaters over 1.9 mm.
The register tree then starts behind a chain of delay buffers, at 2.51 ns,
which the tree builder put there to meet the clock gates' pins.

Causes and fixes
----------------

The top's clock report::

    fault: slow: 2 port registers of core_clk lie beyond their limit from the mean 4.786 ns,
      worst u_core_reset/stage2$_DFF_PN0_/CLK at +0.421 ns (limit 0.3)

Both stages of the core reset synchroniser stand at the strip's east end
and are clocked through a chain of ten 16x buffers from
``clkbuf_3_1_2_clock_trunk_3_net_regs``. The chain step built five hops of
393 to 397 um, and the long-wire step that follows measured them from pin
to pin as just over its 400 um reach and put a repeater into each. The
tree stage's hold of late port registers took the two stages one buffer up,
which left them +0.336 ns late on the global routes.

The first fix (71445ff) spaced the chain's hops at most 90% of the reach.
Its trial (worktree, the top from its tree on run 29's views) had no port
register past +0.19 or -0.197 ns at global route, but the new spacing gave
other chains one buffer more, and the tree stage took 24 port registers
that were now late one buffer up, onto the net of
``clkbuf_3_3_0_u_map/g_slice[0].map_clk``. Sign-off's electrical check of
the trial's routed layout::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_3_0_u_map/g_slice[0].map_clk/X 28 (at most 8)

Run 31, ``make -j2 signoff`` of commit c0b5382 with that fix, had started
at 19:03 UTC from a fresh clone, and was stopped during the partition's
placement, since its top would have been the trial's. The chain's spacing
is now as before, the long-wire step leaves the chain's own hops alone,
and a late port register goes one buffer up only where that net has fewer
than eight loads.

The top's ECO round::

    [INFO FLW-0950] signoff setup_slow 0.317 hold_slow 0.137 setup_fast 2.834 hold_fast 0.002 slew 0 capacitance 0 fanout 1 misses 1
    [INFO FLW-0952] 102 cells changed, 973 nets to route again
    [INFO FLW-0954] 97 non-default rules lifted, 6 markers and 4 antenna nets after the route
    largest error 74 ps, allowed 50 ps

The one miss was the scan enable tree's buffer ``place8671`` with nine
loads. Sign-off does not count it, because the mode holds the net
constant, and its electrical check passed. Once started, the round also
repaired hold to its 30 ps margin against its own reading of +0.002 ns,
where sign-off read +0.054 ns, and its route of 973 nets ran 47 minutes
and ended with 6 markers. The round failed its check and the routed
layout stood, which is the layout that sign-off passed. The ECO now skips
nets that the mode holds constant when it counts fanout (43a5af6).

What was not run
----------------

``make handoff handoff-compare`` was not run on these layouts, since run
29 is not the release. The hold figure of the ECO's own timer differs from
sign-off's by 52 ps at the fast corner on this layout. The cause was not
found (open item).

Pictures: runs/r29_partition_routed.png, runs/r29_partition_clock_tree.png,
runs/r29_top_routed.png and runs/r29_top_clock_tree.png.
