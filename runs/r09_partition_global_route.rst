Run 9: global route of the partition
====================================

Global route of the clock tree database of run 8, with antenna repair and
without the stock repair at this stage (``SKIP_INCREMENTAL_REPAIR``), which
would time the test controls free. The layer reserves are set in
``flow/link_partition/global_route.tcl``.

First attempt
-------------

The first reserves were those that had halved detailed routing on other
IHP blocks of this size (Metal2 0.5, Metal3 0.25, Metal4 and Metal5 0.15).
The route did not converge in 30 extra iterations::

    Metal2          185106        109870           59.36%             1 /  2 / 300
    Metal3          361854        144772           40.01%             1 /  1 / 32
    Metal4          318050         65925           20.73%             1 /  2 / 376
    Metal5          411655         12612            3.06%             2 /  1 / 132
    Total          1276665        333179           26.10%             5 /  6 / 840
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 826 congested gcells, 819 had a capacity of 0: wires laid across the
SRAM pair, where Metal2 to Metal4 are blocked, between x = 497 and 1200 and
y = 1114 and 1441. Their nets were the read words of the links
(``g_link[n].read_word``, 264 of the entries), the write data of both
stores (144), and tree nets that feed the channel's registers (about 300).

Diagnosis
---------

Every net of the SRAM channel leaves through its west end, which is 52.92
tall, so its Metal3 and Metal5 tracks are the only way out. The trial route
of run 6 had filled them to within one track at a reserve of 0.05. The
tree added its leaf nets to the channel's registers, and each store's read
word reaches its twelve links through buffers that repair placed beside the
capture registers in the channel, so a copy of the word per link passes the
mouth. With a quarter of Metal3 held back, the router ran the overflow
straight over the macros instead.

Two trial routes of the same database, in a session of their own, took the
reserve at the mouth down step by step:

==========================================  ==========  ==========
reserves (Metal2, Metal3, Metal4, Metal5)   overflow    congested
                                                        gcells
==========================================  ==========  ==========
0.5, 0.25, 0.15, 0.15                       840         826
0.2, 0.1, 0.1, 0.1                          not read    39, all at
                                                        the mouth
0.2, 0.05, 0.1, 0.05                        1           1, at the
                                                        mouth
0.2, 0, 0.1, 0 (kept)                       0           0
==========================================  ==========  ==========

The gcell left at 0.05 held 32 wires in 31 tracks, at x = 518 and
y = 1260, all of them read words of the links.

Result
------

::

    Metal2          313747        155240           49.48%             0 /  0 /  0
    Metal3          504135        143079           28.38%             0 /  0 /  0
    Metal4          343946         22073            6.42%             0 /  0 /  0
    Metal5          502749          8311            1.65%             0 /  0 /  0
    Total          1664577        328703           19.75%             0 /  0 /  0
    [INFO GRT-0012] Found 78 antenna violations.
    [INFO GRT-0302] Inserted 89 jumpers for 70 nets.
    [INFO GRT-0015] Inserted 9 diodes.
    [INFO ANT-0002] Found 0 net violations.

Slack on global-route parasitics, both corners in one session:

================================  ===============  ===============
figure                            slow             fast
================================  ===============  ===============
register clock arrival, mean      2.214 ns         0.909 ns
register clock spread             0.513 ns         0.194 ns
SRAM clock ahead of registers     0.460 ns         0.173 ns
setup WNS, functional mode        +0.070 ns        +2.079 ns
setup TNS, functional mode        0                0
hold WNS                          +0.063 ns        -0.014 ns
hold TNS                          0                -0.025 ns
================================  ===============  ===============

Two endpoints miss hold at the fast corner, both SRAM data inputs fed
straight from their write data registers::

    Startpoint: u_store0/write_data[0]$_DFF_PN0_
    Endpoint: u_store0/u_sram/u_macro
     2    0.18    0.06    0.07    0.61 ^ clkbuf_3_5_0_core_clk_regs/X (sg13g2_buf_8)
     4    0.03    0.03    0.16    0.77 ^ sram_clock_branch/X (sg13g2_buf_8)
                          0.27    1.07   library hold time
                                 -0.01   slack (VIOLATED)

The branch's tap is 391 from the channel, and its wire (0.18 pF on the tap
net) is slower on global-route parasitics than on the placement estimate.
The SRAM clock is then 0.46 ns ahead at the slow corner, under the planned
0.5, and only 0.17 ns at the fast corner. The tap was the first candidate
inside the window (0.608 ns at the tree stage), so it sat at the window's
edge.

Open
----

* The branch should take the candidate whose advance is nearest 0.65 ns,
  not the nearest one inside the window, so that routing keeps it inside.
  That also mends the two hold misses.
* The read word could be buffered west of the mouth, one wire per bit
  through it, which would give the mouth back most of its tracks and allow
  a reserve on Metal3 again.
* The spread of the register arrivals rose from 0.356 to 0.513 ns at the
  slow corner with the routed tree wires.
