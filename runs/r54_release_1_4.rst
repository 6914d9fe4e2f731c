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
``hunt_bits[0]`` and ``hunt_bits[1]``), not in the channel. The flow kept
the routed layout, with its 22 ps hold miss.

Sign-off
--------

::

    SIGNOFF FAIL link_partition (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    slack -0.022427 ns (at least 0), g_link[14].u_delay/g_pack[0].pack_byte[3]$_DFF_PN0_/Q to g_link[23].u_aligner/error_count[11]$_DFFE_PN0P_/SCD; 2 of 13582 endpoints miss, by 0.03175 ns in all
    electrical 2 pins over; worst u_store1/u_sram/u_macro/A_WEN 0.6262 ns (at most 0.5952), u_store1/u_sram/u_macro/A_MEN 0.6262 ns (at most 0.5952)

The own checks pass but three: the ECO (above), the layer RC correlation
(pending) and the clock-path slew, which reads ``clock_side_4/A`` at
0.310 ns in the shift mode at the slow corner. The floorplan check reads
52.3% of 1,312,873 um2, the stage margins pass at both stages, and the
clock report gives the registers 1.497 ns from the pin on average at the
slow corner (run 46: 1.433), with the SRAM clock 0.733 ns ahead and a
spread of 0.3215 ns. Sign-off reads 61.8 mW for the partition at the
workload, 31,662 cells and 799,650 um2 of cell area in the final layout,
against release 1.3's 63.5 mW, 48,172 cells and 899,616 um2 (run 46).

The error counters of links 15, 20 and 23 hang on ``clock_split_14``,
whose net reads 0.35 pF on the global routes, and ``clkbuf_7_82``'s stage
takes 0.24 ns there. Their lateness is what the scan stitches into them
miss hold against.

Top
---

The top's outline followed at 4707.39 x 1569.13 um, 7,386,507 um2
against release 1.3's 8,298,703 um2. Its strip kept 26 of 42 rows at
54.5% for 201,578 um2 of logic (release 1.3: 27 of 44 at 54.9%). On its
global routes its registers read 3.267 ns on average with a spread of
1.169 ns, setup +0.130 ns and hold +0.078 ns at the fast corner, with no
overflow. Its final stage stopped at the report::

    [ERROR STA-1670] /work/rel14c/build/sesheke_laf/results/ihp-sg13g2/sesheke_laf/base/6_final.spef line 13553, syntax error

The line names a net of a clock delay buffer that the top's tree step
added ahead of the gate of ``u_map/g_slice[0]``. Its name kept the escapes
and the dot of the instance's name, ``u_map_g_slice\_0\_\.u_gate_u_cell_clock_delay_0_net``,
which the extraction writes and its reader refuses. Release 1.3's tree
added no such buffer at a gate whose name holds brackets. The name now
drops them (commit ed4641b), which run 54 predates.

Run 54 therefore does not give release 1.4: the partition fails sign-off
on hold and on two SRAM pins' slew, and the top was not finished. Release
1.3 stays the current release.
