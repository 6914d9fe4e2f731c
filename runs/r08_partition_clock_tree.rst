Run 8: clock tree of the partition
==================================

The first clock tree of ``link_partition``, built on the placed database of
run 7 (rebuilt from the keys, with the same figures to the last digit). The
tree builder ran with leaf clusters of 8 and a buffer every 100, the SRAM
clock pins held out of its sinks (``flow/link_partition/cts.tcl``). The
stock repair after the tree was skipped, and the tree stage's own script
(``cts_repair.tcl``) read the constraints again on the built tree, hung the
SRAM clock pins on an early branch, and repaired setup in the functional
mode and hold at both corners. Slack and arrivals are from
``flow/lib/timing.tcl`` on placement parasitics, both corners loaded.

First attempts
--------------

The first complete run met timing but broke the fanout limit on the tree
itself::

    max fanout
    Pin                                   Limit Fanout  Slack
    clkbuf_0_g_link[10].u_delay/unpack_clk/X      8     16     -8 (VIOLATED)
    clkbuf_0_g_link[12].u_delay/unpack_clk/X      8     16     -8 (VIOLATED)

Eleven of the 24 unpacking gates (64 registers each) got a tree whose first
buffer drives 16 leaf buffers directly. The builder's leaf clusters keep to
8, but where a gated tree is small it leaves out the middle levels. The
tree script now splits every tree net with more than 8 loads into groups of
8 in x order, each behind a buffer of its own (22 buffers), so that all the
leaves of such a tree keep the same depth. The report then had no fanout,
slew or capacitance violator.

SRAM branch
-----------

The branch is one ``sg13g2_buf_8`` in the channel between the SRAMs,
midway between the four clock pins, fed from an ungated buffer of the
register tree. Candidates are taken nearest first among the tree buffers
whose output is 0.6 to 1.1 ns ahead of the registers' mean, and the first
that puts the SRAM pins 0.5 to 0.8 ns ahead at the slow corner is kept::

    [INFO FLW-0921] registers at 2.160 ns, 51 tree buffers to tap
    [INFO FLW-0922] tap clkbuf_3_5_1_core_clk_regs, 202 um away and 0.653 ns early: SRAM clock 0.490 ns early
    [INFO FLW-0922] tap clkbuf_3_7_0_core_clk, 366 um away and 0.657 ns early: SRAM clock 0.481 ns early
    [INFO FLW-0922] tap clkbuf_3_6_0_core_clk, 384 um away and 1.032 ns early: SRAM clock 0.836 ns early
    [INFO FLW-0922] tap clkbuf_3_5_0_core_clk_regs, 391 um away and 0.777 ns early: SRAM clock 0.608 ns early

The branch buffer and its wire cost 0.16 to 0.20 ns at the slow corner.

Results
-------

Hold repair found 155 endpoints below the margin (worst -0.054 ns, on
``u_regs/request_write``, then the phase trackers' sample registers and a
few scan inputs) and mended them with 155 ``sg13g2_dlygate4sd3_1``. Setup
repair found nothing inside the tree stage's margin (0.19 ns).

================================  ===============  ===============
figure                            slow             fast
================================  ===============  ===============
register clock arrival, mean      2.162 ns         0.886 ns
register clock arrival, range     1.996 to 2.352   0.818 to 0.968
register clock spread             0.356 ns         0.150 ns
SRAM clock arrival                1.551 ns         0.628 ns
SRAM clock ahead of registers     0.611 ns         0.257 ns
setup WNS, functional mode        +0.488 ns        +2.177 ns
setup TNS, functional mode        0                0
hold WNS                          +0.153 ns        +0.027 ns
================================  ===============  ===============

================================  ===============  ===============
figure                            placement        clock tree
================================  ===============  ===============
setup WNS (slow, functional)      +0.811 ns        +0.488 ns
hold WNS (worst corner)           -0.409 ns        +0.027 ns
standard-cell area                834,383 um2      894,966 um2
clock buffers                     0                2,338
hold delay cells                  0                155
================================  ===============  ===============

The worst setup path is a clock-gating check: ``crossing_phase[0]`` through
the frame aligner's tag logic into the enable of
``g_link[20].u_delay/g_retime[3].u_entry_gate``, whose clock pin is 0.63 ns
earlier than the launching register's, since the gate sits above the
levels that its own registers add. It meets with 0.49 ns.

Open
----

The tree is deep: 12 to 13 levels to the registers and 2.16 ns of insertion
at the slow corner, all of it ``sg13g2_buf_8``, 2,178 tree buffers and 92
dummy loads, 60,600 um2 in all. A buffer every 100 along the trunk makes most
of the levels. The top must balance its trunk against this insertion, so a
longer buffer distance and smaller leaf buffers are the next step for the
tree, after routing has been seen. The skew and insertion figures are on
placement parasitics. Hold in the shift mode was repaired with the test
controls free and is not reported on its own.
