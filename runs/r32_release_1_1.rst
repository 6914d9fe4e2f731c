Run 32: release 1.1
===================

Run 32 is one ``make -j2 signoff`` of commit b0e5e19 from a fresh clone
with an empty build folder and the lock beside it, on eight threads per
level. It started at 19:31 UTC and ended at 21:40 UTC. The checkout
stayed at its commit, and only ``make signoff`` wrote to it
(runs/signoff.csv and runs/signoff_result.rst). Run 33 is ``signoff run
--release`` of each level on the same layouts, in the same clone, started
as soon as the level's verdict was in, each with its own output folder
(build/release/LEVEL). ``make handoff handoff-compare`` then built the
hand-off views from the same layouts.

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    run 33, --release (partition 20:57 to 21:08 UTC, top 21:31 to 21:43 UTC):
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The top's DRC and LVS read the partition as a black box, which its own run
passed. The release DRC of both levels ran the kit's deck without its
extra rules, which the command leaves out of a release of over 10,000
cells. The DRC of both levels in ``make signoff`` ran the whole deck.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition, eco-sesheke_laf     pass, both layouts unchanged
clock-report-link_partition             pass, port registers -0.164 to
                                        +0.141 ns about the mean (slow)
clock-report-sesheke_laf                pass, port registers -0.165 to
                                        +0.093 ns about the mean (slow)
clock-slew-link_partition               pass, 195 ps at worst (slow)
clock-slew-sesheke_laf, clock-slew-     pass, 207 ps at worst (slow)
flat
flat-timing                             pass, setup +0.371 ns, hold
                                        +0.071 ns (fast)
stage-margins, scan-shift, xcheck,      pass at both levels
antenna-strict
check-link_partition                    pass, utilization 52.3%
check-sesheke_laf                       fail, pending (strip at 33.7%)
rc-correlation-link_partition           fail, pending (54.8% slow)
rc-correlation-sesheke_laf              fail, pending (69.1% slow)
======================================  ====================================

Figures
-------

==================================  ==================  ==================
figure                              link_partition      sesheke_laf
==================================  ==================  ==================
global route, func setup slow (ns)  +0.293              +0.228
global route, hold fast (ns)        +0.086              +0.065
global route overflow               0                   0
detailed route violations           0                   0
sign-off setup, slow (ns)           +0.489              +0.371
sign-off hold, fast (ns)            +0.080              +0.071
port skew, slow (ns)                0.164               0.165
clock pin slew, typical (ps)        97                  81
DRC in make signoff (s)             1,196               1,103
workload power (mW)                 64.7                269.3
IR drop VDD / VSS                   0.067%, 0.063%      0.046%, 0.055%
logic cells                         46,377              10,809
cell area (um2)                     906,948             306,757
==================================  ==================  ==================

The partition is run 29's exactly: the same figures and the same picture.
The top's stages repeat the trial that found the fix (runs/r29_make_signoff.rst)
to the picosecond. Its ECO read setup +0.371 ns and hold +0.063 ns at the
fast corner from sign-off's extraction, with no miss, and passed the layout
unchanged.

Clock insertion at the slow corner, from the clock reports and from OpenSTA
on the routed top with its slow extraction, read at the inputs of the
trunk's loads:

==========================================  ==========================
point                                       arrival, slow (ns)
==========================================  ==========================
partition registers, from its pin (mean)    2.025
top: end of the trunk (``clock_trunk_3``)   1.32
top: register tree root                     2.49
top: partitions' clock pins                 2.67 to 2.78
top: registers (mean)                       4.781
==========================================  ==========================

The trunk is the buffer at ``core_clk`` and three repeaters over 1.9 mm.
Between its end and the register tree's root stand the tree builder's delay
buffers, which it puts there to meet the clock gates' pins, and the tree
below takes another 2.3 ns. That depth is where later work on the clock
would start.

What ran and what did not
-------------------------

Every stage of both levels ran from the sources, and the ECO passed both
layouts unchanged, since sign-off's extraction showed no miss. The own
checks ran as ``make signoff`` runs them, each level's groups side by side.
The hand-off views were built and compared (below). The layer RC
correlation and the strip utilization fail as pending misses. No other
check was skipped.

``make handoff handoff-compare`` took 1 min 59 s on two jobs from an empty
build/handoff. The comparison of the slow timing models with the layouts
gives the same picture as in runs/handoff_views.rst: each model's
clock-to-output values equal the derated layout within 1 ps (partition) and
3 ps (top), and each setup or hold requirement equals the layout without
derates. With the derates the layout's input requirements are 0.11 to
0.26 ns (partition) and 0.05 to 0.30 ns (top) harder than the models', as
that record explains. The hand-off GDS and netlists had no DRC or LVS of
their own.

Against release 1.0
-------------------

=================================  ==========================  ==========================
item                               release 1.0 (run 20)        release 1.1 (run 32)
=================================  ==========================  ==========================
verdict, link_partition            SIGNOFF FAIL (lvs,          SIGNOFF PASS
                                   electrical)
verdict, sesheke_laf               SIGNOFF FAIL (drc, lvs,     SIGNOFF PASS
                                   electrical, levels)
release runs                       FAIL, FAIL                  PASS, PASS
setup, slow (ns)                   +0.114, +0.201              +0.489, +0.371
hold, fast (ns)                    +0.028, +0.027              +0.080, +0.071
clock path slew, slow (ps)         360, 612                    195, 207
top DRC                            no result (memory)          pass in 1,103 s
flat timing                        hold -0.198 ns              pass
own checks failing                 clock slew (both levels),   layer RC correlation,
                                   clock report, flat timing,  strip utilization
                                   layer RC correlation,
                                   strip utilization
layer RC correlation, slow         55.6%, 68.3%                54.8%, 69.1%
strip utilization                  33.7%                       33.7%
workload power (mW)                64.6, 268.8                 64.7, 269.3
=================================  ==========================  ==========================

Pictures: runs/r32_partition_routed.png, runs/r32_partition_clock_tree.png,
runs/r32_top_routed.png and runs/r32_top_clock_tree.png.
