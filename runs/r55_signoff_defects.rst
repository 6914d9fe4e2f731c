Run 55: sign-off defects of release 1.4's layouts
=================================================

Run 55 builds commit 0fa76be's flow on this machine's build folder. The
partition's synthesis, floorplan and placement were built at 13:04 UTC
from the inputs of commit 926d763, which are unchanged; ``make
views-link_partition`` rebuilt it from the tree on at 14:55. ``make -j2
signoff`` followed at 16:50, on eight threads per level, after a first
start of the top's global route had stopped (below). The extra bench run of
commit a2892f6 was added during the run and is in the top's sign-off. This is not a release run from a fresh clone.

Partition
---------

The write enable of ``u_store1`` comes from a ``sg13g2_nor2b_1`` whose
other input is the test_mode net, driven by ``place15807``
(``sg13g2_buf_1``) at 0.19 pF and 1.18 ns. That slew is under the cells'
2.5 ns, so no repair acts on it, and the gate passed it on to ``A_WEN`` and
``A_MEN``::

    u_store1/u_sram/u_macro/A_WEN           0.60    0.61   -0.02 (VIOLATED)
    u_store1/u_sram/u_macro/A_MEN           0.60    0.61   -0.02 (VIOLATED)

Each input of an SRAM pin's driver that is slower than the pin now gets a
buffer, where the pin is over 70% of the macro's limit::

    [INFO FLW-0993] 4 buffers ahead of SRAM pin drivers' inputs slower than their pins over 0.417 ns: u_store0/u_sram/_3_/A, u_store0/u_sram/_3_/B_N, u_store1/u_sram/_2_/A, u_store1/u_sram/_3_/A

The hold miss of run 54 was on scan stitches into error counters behind
``clock_split_14``, which held +0.11 ns on the global routes and lost
0.13 ns to the extraction. The hold margin on the global routes is now
0.15 ns (431 endpoints, 480 buffers).

=====================================  ==============  ==============
figure                                 run 54          run 55
=====================================  ==============  ==============
hold on the global routes, fast (ns)   +0.059          +0.121
setup on the global routes, slow (ns)  +0.060          +0.060
slew or capacitance violators on the   2               0
global routes
spread on the extraction, slow (ns)    0.321           0.303
setup at sign-off, slow (ns)           +0.227          +0.245
hold at sign-off, fast (ns)            -0.022          +0.072
SRAM pins over their slew limit        2               0
ECO                                    failed          changed nothing
cells at sign-off                      31,662          31,662
power at the workload (mW)             61.8            61.8
=====================================  ==============  ==============

::

    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock-path slew check still fails on the branch behind
``clock_split_14``, as in run 54 but lower: ``clock_side_4/A`` at
0.2472 ns and ``clock_side_3/A`` at 0.2288 ns at the slow corner in both
modes, against 0.220 ns. The flat check reads the same two pins in each
partition. Both checks stand in signoff/pending, and no fix was tried.

Top
---

Three defects of run 54's top had their own causes.

* The keep-out's inner corner was at x = 3765.912 um, off the 5 nm grid,
  and the TopMetal2 straps cut 2 um west of it were too (10 markers of each
  Offgrid rule). It is now snapped outward onto the grid.
* The tree stage moved the registers that launch clock-gate enables one
  buffer up with no regard to that net's load, so
  ``clkbuf_3_2_0_clock_trunk_3_net_regs`` drove 13 loads and
  ``clkbuf_3_3_0`` 9. The move now needs room under the limit of 8::

      [INFO FLW-0943] 20 registers launching clock-gate enables clocked one buffer earlier, 3 left where the net above was at the fanout limit

* The stock repair on the global routes holds the test controls low, and
  repair_design leaves a net that case analysis holds constant. On the
  partition's global routes with a 1 ns limit, the test_mode buffer's net
  was repaired with the controls free and left with them held. The clock
  gates that the tree stage moves to their sinks left their scan enable
  wires long, and u_cal's gates read 2.64 ns at ``SCE``. A repair with the
  controls free now follows the stock one::

      [INFO FLW-0995] 10 slew or capacitance violators on the global routes with the test controls free
      [INFO FLW-0996] 0 slew or capacitance violators left

  Its first start held the clock gates with the tree's buffers and stopped
  with ``RSZ-3006`` (load pin ``u_cal/g_slice[3].u_gate/u_cell/SCE`` is
  dont_touch). The gates are no longer held.

=====================================  ==============  ==============
figure                                 run 54          run 55
=====================================  ==============  ==============
setup on the global routes, slow (ns)  +0.130          +0.203
hold on the global routes, fast (ns)   +0.078          +0.071
setup at sign-off, slow (ns)           not reached     +0.302
hold at sign-off, fast (ns)            not reached     +0.070
spread in the final report, slow (ns)  not reached     1.077
ECO                                    not reached     changed nothing
power at the workload (mW)             not reached     255.7
=====================================  ==============  ==============

::

    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

The layouts are in r55_partition_routed.png and r55_top_routed.png. The
own checks of both levels are in the result table of this run
(signoff_result.rst), which was written before the two clock-path slew
rows were added to signoff/pending and so shows them as failed. Every
other own check passes but the layer RC correlation, which is pending.
