Run 54: third start of release 1.4
==================================

Run 54 is ``make -j2 signoff`` of commit 1c62731 from a fresh clone
(/work/rel14c) with an empty build folder and the lock beside it, on eight
threads per level, started at 16:35 UTC with nothing else on the cores.
Its flow is run 52's with the channel feed of run 53, aimed at 0.11 ns
before the mean::

    [INFO FLW-0929] channel feed with 4 stages: channel registers -0.144 ns about the mean
    [INFO FLW-0929] channel feed with 5 stages: channel registers -0.051 ns about the mean
    [INFO FLW-0928] 14 channel buffers fed through 2 feed buffers and 4 stages from the SRAM branch's tap: +0.035 to -0.144 ns about the mean

This record was written while the run went on, and ends where the run
stood at 18:55 UTC.

Partition
---------

=====================================  ==============  ==============  ==============
figure                                 run 46          run 51          run 54
=====================================  ==============  ==============  ==============
spread after the tree, slow (ns)       0.251           0.236           0.236
spread on the global routes, slow      0.256           0.374           0.279
(ns)
setup on the global routes, slow (ns)  +0.337          +0.060          +0.060
hold on the global routes, fast (ns)   +0.047          +0.035          +0.059
spread on the extraction, before the   0.283           0.400           0.321
ECO, slow (ns)
register arrival, slow (ns)            1.262 to 1.545  1.395 to 1.795  1.362 to 1.684
setup on the extraction, slow (ns)     +0.492          +0.270          +0.227
hold on the extraction, fast (ns)      +0.056          -0.096          -0.022
SRAM clock ahead, slow (ns)            0.742           0.751           0.733
wire (um)                              2,415,235       2,161,339       2,157,579
=====================================  ==============  ==============  ==============

The channel feed narrows the spread on the extraction from 0.400 to
0.321 ns, inside release 1.3's own target (no wider than release 1.2's
0.328 ns) but not release 1.4's 0.283 ns. The registers that remain late
are the stores' registers in the channel and, about 0.11 ns after the
mean, the error counters of links 15, 20 and 23.

The layout misses hold at the fast corner by 22 ps, on scan stitches into
those late error counters (``g_link[14].u_delay/g_pack[0].pack_byte[3]`` to
``g_link[23].u_aligner/error_count[11]``) and on ``scan_in[2]`` to
``u_store0/word_addr[4]``. The ECO mended them, 55 cells and 1,321 nets
routed again, to hold +0.033 ns and setup +0.184 ns on its own timer, but
its route left 17 markers (Metal2 spacing and shorts) and three antenna
nets, and its three rounds of antenna repair ended with 59, 70 and 78.
Its check round ended at 18:55::

    fail: the round failed, the routed layout stands (build/link_partition/eco.log)
    largest error 10 ps, allowed 50 ps
    failed at sign-off: routing rules/Metal_Spacing/Metal2, routing rules/Short/Metal2, routing rules/Short/Metal3, routing shorts
    router not clean: repair route: 17 markers, antenna route: 59 markers, antenna route: 70 markers, antenna route: 78 markers

The markers are shorts and spacing on Metal2 between aligner nets next to
the ECO's new cells in the link front ends (for example link 21's
``hunt_bits[0]`` and ``hunt_bits[1]``), not in the channel. The flow keeps
the routed layout, whose hold misses by 22 ps, so sign-off will fail the
partition.

Not run at the time of writing: the partition's sign-off and release bars,
and the whole top. Run 54 therefore does not
give release 1.4, and release 1.3 stays the current release.
