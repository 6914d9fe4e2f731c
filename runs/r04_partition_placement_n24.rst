Run 4: partition at N = 24, with setup repair
==============================================

The partition at 24 links, P = 1212.00 from ``outline.py``, with setup repair
after detailed placement (``flow/lib/place_repair.tcl``, ``scan_en`` and
``test_mode`` held low while it runs) and slack reported in the functional
mode.

======================================  ================
figure                                  value
======================================  ================
cell area at floorplan                  792,829 um2
utilization at floorplan                52.2% of 1,519,678 um2
WNS at global placement                 -0.011 ns
TNS at global placement                 -0.019 ns
WNS after placement and repair          +0.902 ns
TNS after placement and repair          0
hold after placement (ideal clocks)     -0.394 ns
cell area after placement               834,334 um2
chains                                  1,715 and 1,716 flip-flops
run time, synthesis to views            9 min 54 s
======================================  ================

Setup repair found one endpoint inside the placement margin (0.34 ns) and
mended it with one pin swap in 12 s. The worst path after
placement is a register that every link reads::

    Startpoint: crossing_phase[1]$_DFF_PN0_
    Endpoint: g_link[19].u_delay/retime_present[3]$_DFFE_PN0P_
         3    0.115    0.728    0.812    0.812 ^ crossing_phase[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         8    0.265    0.225    0.486    1.298 ^ place13831/X (sg13g2_buf_8)
         8    0.206    0.337    0.521    1.820 ^ place13830/X (sg13g2_buf_4)
         7    0.079    0.505    0.576    2.396 ^ place13828/X (sg13g2_buf_1)
                                         5.945   data arrival time
                                         0.85    slack (MET)

The fanout tree of ``crossing_phase`` costs 2.4 ns before the aligner's tag
logic starts. It meets timing here, so no RTL change is asked for, but it is
the first path to watch once the tree and the routing add their delay. A copy
of the register per group of links would take the tree off it.

The hold slack is that of the SRAM inputs (``u_store0/write_data`` into the
macro), which the early SRAM clock branch and hold repair after the tree are
planned to pay.

A trial global route of the placed database::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          367317        148608           40.46%             0 /  0 /  0
    Metal3          475213        136766           28.78%             1 /  0 /  3
    Metal5          472778          7115            1.50%             1 /  0 /  1
    Total          1684258        303014           17.99%             2 /  0 /  4

All four overflowing gcells lie between x = 518 and 526 and y = 1252 and
1310, at the west end of the channel between the SRAMs, among the write data,
write address and read word nets of both stores. Run 6 takes this up.

.. image:: partition_placed.png
