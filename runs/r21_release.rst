Run 21: release runs of the sign-off command on run 20's layouts
================================================================

``signoff run --release`` was run once at each level on the layouts of run
20, in the same checkout, each with its own output folder
(build/release/LEVEL). The release bars leave nothing open, so every
pending item fails. Both levels came out SIGNOFF FAIL:

::

    SIGNOFF FAIL link_partition (not signed off): 28 passed; failed: lvs, electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL sesheke_laf (not signed off): 23 passed; failed: antenna, drc, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

==============  ==========================================================================
check           what failed
==============  ==========================================================================
partition lvs   one short, ``g_link[20].u_delay/_116_`` with ``g_link[20].u_delay/_120_``
partition       capacitance 314.5 fF at ``u_store1/read_word[11]`` against 300 fF, slow
electrical      corner, both modes
top electrical  slew 2.595 ns at ``place8284/A`` against 2.507 ns, slow corner, both modes
top lvs         error: the partition is not signed off, so nothing shows that it is clean
top levels      the partition's report says FAIL
top drc         error: KLayout was killed (exit -9) at 7.8 GB while the top's sign-off of
                run 20 ran its own DRC of the same layout beside it
top antenna,    stale rows: the release run of the top started before the pending list was
slack, clocks   brought to run 20, and nothing failed under the rows of run 16 for these
                three checks
top record      runs/signoff.csv of the checkout still held run 16's figures when the
                release run read it (setup -0.294 recorded against +0.201 measured)
==============  ==========================================================================

The top's release run measured setup +0.201 ns and hold +0.027 ns, clock
slew 90 ps at the typical corner, workload power 268.8 mW and IR drop
0.075% (VDD) and 0.078% (VSS). Its antenna, slack and clocks checks passed
on every item of the layout; each failed only on its stale pending row.

The top's DRC was not repeated alone in a release run. Run 20's own
sign-off of the same layout lost its DRC to memory too, later, so the top
of release 1.0 has no DRC result.
