Run 51: first start of release 1.4, stopped at the partition's GDS
==================================================================

Run 51 is ``make -j2 signoff`` of commit 9e0a517 from a fresh clone
(/work/rel14) with an empty build folder and the lock beside it, on eight
threads per level, started at 15:13 UTC. The partition was built through
detailed routing, and the run stopped at its final stage at 16:14::

    link_partition: 1139.040 x 1366.850 um, 233 cells
    FAIL link_partition measures 1139.040 x 1366.850 um, not 1209.6 x 1451.52
    make: *** [flow.mk:279: /work/rel14/build/link_partition/final.done] Error 1

The GDS check held each level to the outline of the design freeze, written
into ``scripts/handoff.mk``, while release 1.4's outline follows from its
smaller cell area. The check now reads the outline that the level's
floorplan took from ``flow/lib/outline.py`` (commit c16f779). Run 52 is the
next start.

The partition's synthesis, placement, tree and global routes were those of
run 49, byte for byte. Detailed routing left 15 violations (10 Metal2
spacing, 4 Metal3 and 1 Metal4 shorts, between the stores' cells and the
packing registers' gated clock nets south of the SRAMs) for three
iterations and cleared them in its eighth, in 36 minutes against run 46's
41. The flow's own timing of the routed layout, on the extraction scaled
to each corner and before the ECO:

=====================================  ==============  ==============
figure                                 run 46          run 51
=====================================  ==============  ==============
setup, slow (ns)                       +0.492          +0.270
hold, fast (ns)                        +0.056          -0.096
register arrival, slow (ns)            1.262 to 1.545  1.395 to 1.795
spread, slow (ns)                      0.283           0.400
SRAM clock ahead, slow (ns)            0.742           0.751
wire (um)                              2,415,235       2,161,339
=====================================  ==============  ==============

The spread is that of run 49's global routes: the stores' registers in the
channel between the SRAMs are clocked about 0.26 ns after the mean, through
tree buffers in the channel whose parent nets run round the pair's west
end. It misses release 1.3's 0.283 ns, and release 1.3's own target, no
wider than release 1.2's 0.328 ns, so a layout of this flow cannot become
release 1.4. The hold miss, from ``scan_in[2]`` to ``u_store0/word_addr[4]``,
one of those late registers, is the ECO's to repair.
