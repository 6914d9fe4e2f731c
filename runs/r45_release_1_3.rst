Run 45: release 1.3 sign-off run, third
=======================================

Run 45 is one ``make -j2 signoff`` of commit b02d8de from a fresh clone
(/work/rel13c) with an empty build folder and the lock beside it, on eight
threads per level. It started at 06:07 UTC, in the first minutes of a
session, with nothing else on the cores, and ended at 08:40 UTC (2 h 33 min).
The commit carries run 44's flow unchanged, with run 42's two pending rows
removed. ``signoff run --release`` of each level ran on the same layouts in
the same clone as soon as the level's verdict was in, each with its own
output folder (build/release/LEVEL), and ``make -j2 handoff
handoff-compare`` built the hand-off views from them.

The sign-off command passes both levels, in ``make signoff`` and at the
release bars. One own check fails: the top's clock-path slew check reads
248 ps at the input of ``u_part3_clock_buffer`` at the slow corner, against
the specification's 220 ps. Release 1.2 meets that limit, so this layout
cannot be release 1.3. Its cause and fix are below; run 46 is the next
sign-off run.

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    --release, each in its own folder, partition 07:53 to 08:03 UTC, top 08:26 to 08:35 UTC:
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The partition is run 44's: its ECO passed it unchanged with the same
reading (setup +0.492 ns, hold +0.056 ns at the fast corner). The top's ECO
sized one scan-enable buffer (``place8907``, ``sg13g2_buf_1`` to
``sg13g2_buf_2``) for seven slew misses on that net, and routed 47 nets
again.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition                      pass, layout unchanged
eco-sesheke_laf                         pass, one resize
clock-report-link_partition             pass, port registers -0.166 to
                                        +0.110 ns about the mean (slow)
clock-report-sesheke_laf                pass, port registers -0.155 to
                                        +0.129 ns about the mean (slow)
clock-slew-link_partition               pass, 185 ps at worst (slow)
clock-slew-sesheke_laf                  fail, 248 ps at
                                        ``u_part3_clock_buffer/A`` (slow)
clock-slew-flat                         fail, the same pin
flat-timing                             pass, setup +0.203 ns, hold
                                        +0.063 ns (fast)
stage-margins, scan-shift, xcheck       pass at both levels
antenna-strict (both levels)            pass
check-link_partition                    pass, utilization 52.3%
check-sesheke_laf                       pass, strip at 54.9%
rc-correlation (both levels)            fail, pending
======================================  ====================================

Cause of the clock-path slew miss
---------------------------------

The tree stage clocks a late partition from higher up the tree, and a feed
longer than the reach gets one 16x repeater halfway. ``u_part3``'s pin
buffer was taken up to the net below ``clock_trunk_3``, whose driver stands
1.8 mm to the west, so its repeater ``clock_leaf_46`` drives 956 um of wire,
884 um of it on Metal5. ``u_part0``'s feed is the same on the other side:
``clock_leaf_45`` drives 1,053 um, 864 um on Metal5. The two read 248 ps
and 185 ps at the pin buffers' inputs. Sign-off's extraction gives the
difference::

    net                  total (pF)  to ground  coupling  resistance
    clock_leaf_net_46    0.237       0.050      0.187     580 ohm
    clock_leaf_net_45    0.183       0.090      0.093     704 ohm

79% of ``clock_leaf_net_46``'s capacitance is coupling to neighbours on the
next tracks, twice the share of its twin. The reach of the plan's Clocking
section counts the layer table's average coupling, and the tree stage's
own slew report, on the placement estimate, read under 184 ps at that pin.
The builder gives its own root nets a rule of twice the spacing, but the
flow's own repeater nets had none.

The fix gives every clock net whose pins span more than a 16x buffer's
reach (600 um) and that has no rule the builder's spacing (FLW-0992). On
run 45's placement it takes 13 nets, the two feeds among them. Rebuilt from
run 45's placement in a worktree, the top's tree is unchanged and its
global routes have no overflow, with setup +0.254 ns and hold +0.083 ns at
the fast corner (run 45: +0.221 and +0.081 ns) and 0.6% more wire. The
same worktree then routed the top in detailed routing with no violation,
and sign-off's parasitics step alone (``--only parasitics``, in a folder
of its own) extracted it. The clock-path slew check on that extraction,
before any ECO, passes at every corner and mode: 212 ps at worst, at
``clock_leaf_45/A`` (run 45: 216 ps there), 202 ps at ``clock_leaf_46/A``,
and ``u_part3_clock_buffer/A`` below 146 ps, since it is no longer among
the 20 pins closest to the limit. Commit da34b20 carries the rule, and
run 46 is a fresh ``make -j2 signoff`` of a later commit with the same
flow (runs/r46_release_1_3.rst).

The ECO stage did not flag the pin, though it reads the same extraction
and the constraints hold the clock path to 220 ps: its two-corner session
counted seven slew misses, all on the scan-enable net. Why its timer reads
that pin under the limit was not found; the clock-slew check, one corner at
a time, is what judges it.

Figures
-------

The clock figures are the project's clock report on sign-off's extraction,
midway between the early and the late arrival; power is the workload's,
from the hand-off's power table.

=============================================  ==================  ==================
figure                                         run 37              run 45
=============================================  ==================  ==================
partition, register arrival from its pin,      2.025 / 1.285 /     1.433 / 0.928 /
slow / typical / fast (ns)                     0.877               0.640
partition, spread, slow (ns)                   0.328               0.283
partition, SRAM clock ahead, slow (ns)         0.63                0.742
partition, clock path slew, slow (ps)          195                 185
partition, clock pin slew, typical (ps)        97                  65
partition, clock / total power (mW)            21.1 / 64.7         20.0 / 63.5
partition, setup slow / hold fast (ns)         +0.489 / +0.080     +0.492 / +0.061
partition, wire (um)                           2,402,846           2,415,200
top, register arrival, slow / typical / fast   4.935 / 3.090 /     3.035 / 1.960 /
(ns)                                           2.086               1.351
top, partitions' pins, slow (ns)               2.74 to 2.92        1.41 to 1.60
top, spread, slow (ns)                         0.74                1.22
top, port registers about the mean, slow (ns)  -0.158 to +0.166    -0.155 to +0.129
top, clock path slew, slow (ps)                193                 248
top, clock pin slew, typical (ps)              101                 122
top, own clock / own cells / total power (mW)  7.1 / 10.6 / 269.3  5.2 / 8.7 / 262.7
top, setup slow / hold fast (ns)               +0.237 / +0.075     +0.226 / +0.074
top, wire (um)                                 2,277,595           2,275,400
=============================================  ==================  ==================

The trace of ``scripts/clock_trace.py`` on these layouts puts the
partition's register nearest the mean 9 stages from its pin (run 37: 16),
with 1.348 ns of cell delay and 0.158 ns of wire, and the top's 19 stages
from its port (run 37: 38), with 2.591 ns of cell and 0.384 ns of wire.
The partition's cell delay counts the clock gate's 0.191 ns; this record
first gave 1.157 ns, a sum that left the gate out, and run 46, whose
partition is the same layout, reads 1.348 ns on the same trace. The
top's sum was not read again, since run 45's top was not kept.

.. image:: r45_top_clock_tree.png
   :width: 500

The top's clock tree at the slow corner on the placement estimate, after
the tree stage.

What ran and what did not
-------------------------

Every stage of both levels ran from the sources, and every own check ran.
The hand-off was built and compared, but its tables were not copied into
the documents, since this layout is not the release.
