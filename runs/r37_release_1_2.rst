Run 37: release 1.2
===================

Run 37 is one ``make -j2 signoff`` of commit 6605649 from a fresh clone
with an empty build folder and the lock beside it, on eight threads per
level. It started at 09:10 UTC, in the first minute of the session, with
nothing else on the cores, and ended at 11:26 UTC (2 h 16 min). The
checkout stayed at its commit, and only ``make signoff`` wrote to it
(runs/signoff.csv and runs/signoff_result.rst). The result table reads
"with uncommitted changes" because the same ``make signoff`` had written
runs/signoff.csv just before it; no other file of the checkout had
changed. The script that writes the table now leaves those two files out
of its test for changes. ``signoff run --release`` of each level ran on the same layouts,
in the same clone, as soon as the level's verdict was in, each with its
own output folder (build/release/LEVEL). ``make -j2 handoff
handoff-compare`` then built the hand-off views from the same layouts, and
``make handoff-doc HANDOFF_RUN=37`` put their tables into the integration
notes and the plan.

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    --release, each in its own folder (build/release/LEVEL), partition 10:33 to
    10:41 UTC, top 11:07 to 11:17 UTC:
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The lock was compared at both levels. The top's DRC and LVS read the
partition as a black box, which its own run passed. The DRC of both levels
in ``make signoff`` ran the whole deck, 862 rules (1,071 s and 904 s). The
release runs ran the kit's deck without its extra rules, 590 rules, which
the command leaves out of a release of over 10,000 cells. Neither ran a
metal density rule.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition                      pass, layout unchanged
eco-sesheke_laf                         pass, one resize, one hold buffer
                                        and one diode
clock-report-link_partition             pass, port registers -0.164 to
                                        +0.141 ns about the mean (slow)
clock-report-sesheke_laf                pass, port registers -0.158 to
                                        +0.166 ns about the mean (slow)
clock-slew-link_partition               pass, 195 ps at worst (slow)
clock-slew-sesheke_laf                  pass, 193 ps at worst (slow)
clock-slew-flat                         pass, 195 ps at worst (slow)
flat-timing                             pass, setup +0.237 ns, hold
                                        +0.075 ns (fast)
stage-margins, scan-shift, xcheck       pass at both levels
antenna-strict (both levels)            pass, ten TopMetal ratios of 206.7
                                        on a partition pin accepted
                                        against 220
check-link_partition                    pass, utilization 52.3%
check-sesheke_laf                       pass, strip at 54.9% of 407,280
                                        um2, 37 rules
rc-correlation-link_partition           fail, pending (54.8% slow)
rc-correlation-sesheke_laf              fail, pending (68.7% slow)
======================================  ====================================

The top's ECO read sign-off's extraction of the routed layout as setup
+0.252 ns (slow) and hold +0.021 ns (fast), under its hold margin of
0.03 ns, with nine pins inside its 10% slew margin on the net of
``place8875``. It sized that buffer up, added one hold buffer, routed 68
nets again and mended the one antenna net that this left with a diode.
Its check round read::

    setup slow: eco +0.252 ns, sign-off +0.237 ns, error +15 ps
    hold slow: eco +0.247 ns, sign-off +0.247 ns, error -0 ps
    hold fast: eco +0.071 ns, sign-off +0.075 ns, error -4 ps
    setup fast: eco +2.663 ns, sign-off +2.759 ns, error -96 ps, shown, not judged
    largest error 15 ps, allowed 50 ps

Figures
-------

==================================  ==================  ==================
figure                              link_partition      sesheke_laf
==================================  ==================  ==================
global route, func setup slow (ns)  +0.293              +0.160
global route, hold fast (ns)        +0.086              +0.081
global route overflow               0                   0
detailed route violations           0                   0
sign-off setup, slow (ns)           +0.489              +0.237
sign-off hold, fast (ns)            +0.080              +0.075
port skew, slow (ns)                0.164               0.166
clock pin slew, typical (ps)        97                  101
IR drop VDD / VSS                   0.067%, 0.063%      0.063%, 0.052%
workload power (mW)                 64.7                269.3
logic cells                         46,377              10,809
cell area (um2)                     906,948             312,579
routed wire length (um)             2,402,846           2,277,595
==================================  ==================  ==================

The partition is run 32's again: the same figures and a picture identical
byte for byte. The top repeats run 35 and run 36 at every stage to the
picosecond, since the commits after run 35's build changed only comments,
the ECO check's cases, documents and the hand-off rules.

Against release 1.1
-------------------

Release 1.1 is run 32, on the same partition. The top's figures:

=========================================  ==================  ==================
figure                                     run 32              run 37
=========================================  ==================  ==================
strip utilization at floorplan             33.7%               54.9%
strip rows                                 the whole strip     27 of 44, spread
placement, func setup slow (ns)            +0.882              +0.534
global route, func setup slow (ns)         +0.228              +0.160
global route, hold fast (ns)               +0.065              +0.081
global route wire length (um)              2,462,277           2,651,896
Metal3 / Metal5 use at global route        42.6% / 36.3%       48.1% / 36.6%
hold buffers, tree / global route          98 / 2              152 / 5
sign-off setup, slow (ns)                  +0.371              +0.237
sign-off hold, fast (ns)                   +0.071              +0.075
routed wire length (um)                    2,120,690           2,277,595
cell area (um2)                            306,757             312,579
partitions' clock pins, slow (ns)          2.67 to 2.78        2.74 to 2.92
register clock arrival, mean, slow (ns)    4.781               4.935
register arrival spread, slow (ns)         0.73                0.74
clock path slew, slow (ps)                 207                 193
IR drop VDD / VSS                          0.046%, 0.055%      0.063%, 0.052%
layer RC correlation, slow                 69.1% of 4,724      68.7% of 5,354
=========================================  ==================  ==================

The strip at 54.9% costs the top 0.134 ns of setup at sign-off, 7.4% of
routed wire and 1.9% of cell area, mostly the repair of the longer wires.
The clock reaches the registers 0.15 ns later on average: the trunk is the
buffer at ``core_clk`` and three repeaters over 1,964 um, against 1.9 mm,
and the register tree's region is 3,682 um by 113 um. Hold, port skew,
clock slew and drop stay far inside their limits. The worst path at
global route is the same in both, from ``u_regs/command_addr`` into the
clock gate of a mask word of the map assembler.

Hand-off views
--------------

``make -j2 handoff handoff-compare`` took 2 min 32 s from an empty
build/handoff. Each slow model's clock-to-output values equal the derated
layout within 1 ps (partition) and 2 ps (top), and each setup or hold
requirement equals the layout without derates. With the derates the
layout's input requirements are 0.11 to 0.26 ns (partition) and 0.04 to
0.30 ns (top) harder than the models', as runs/handoff_views.rst explains.
``make handoff-doc HANDOFF_RUN=37`` then wrote the integration notes' clock,
drop, power, scan and antenna tables and the plan's tree figures from these
layouts. The chip's tree must now reach ``core_clk`` at the block's pin
4.94 ns (slow), 3.09 ns (typical) or 2.09 ns (fast) before the PHYs' and the
trigger logic's registers, against run 32's 4.78, 3.00 and 2.03 ns. The
top's fast model ends its longest clock path at a register (2.283 ns),
where run 32's ended at a partition pin (1.193 ns). The hand-off GDS and
netlists had no DRC or LVS of their own.

What ran and what did not
-------------------------

Every stage of both levels ran from the sources. The own checks ran as
``make signoff`` runs them, each level's groups side by side. The layer RC
correlation fails as pending at both levels. No other check was skipped.

Pictures: runs/r37_top_routed.png, runs/r37_top_clock_tree.png,
runs/r37_partition_routed.png, and the strip placed and under the global
router's congestion, runs/r37_strip_placed.png and
runs/r37_strip_congestion.png, each identical byte for byte to run 35's or
run 32's picture of the same view.
