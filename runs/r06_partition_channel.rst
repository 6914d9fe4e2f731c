Run 6: congestion at the mouth of the SRAM channel
===================================================

The trial route of run 4 overflowed in four gcells, all at the west end of
the channel between the two SRAMs, 15 to 22 east of the macros' west edge::

    violation type: Horizontal congestion
        srcs: net:g_link\[0\].read_word\[18\] ... net:u_store0/write_data\[10\] ...
              net:u_store1/write_addr\[1\] net:u_store1/write_data\[12\] ...
        comment: capacity:29 usage:30 overflow:1
        bbox = (518.4000, 1288.8000) - (525.6000, 1296.0000) on Layer -

Diagnosis
---------

Every signal of both stores enters the channel at its west end: 32 bits of
write data, 8 of write address and 8 of read address into each macro, and
32 captured read bits out of each. The write data registers and the read
capture registers sit at the pins, spread along the 702 of the faces, so the
wires to them run east along the channel on Metal3 and Metal5, and the
placer had also packed the channel's first rows with logic. The channel then
had ten rows (37.8) between its halo rows, about 90 Metal3 tracks for some
164 long wires and the local ones.

Fix
---

Two changes, one at a time, each judged at global route:

* a partial placement blockage at the mouth, 40 either side of the macros'
  west edge and the channel's height, with the rows held to 40%;
* two more rows in the channel, 14 (52.92) in all, which adds 7.56 of
  Metal3 and Metal5 tracks along the whole channel and 5,300 um2 of rows.

=====================================  ============  ============  ============
figure                                 run 4         mouth only    mouth and
                                                                   14 rows
=====================================  ============  ============  ============
logic cells from synthesis             46,464        46,313        46,330
overflow (gcells, all layers)          4             2             0
Metal3 / Metal5 overflow               3 / 1         0 / 2         0 / 0
routing resources used                 18.0%         18.2%         18.1%
WNS after placement                    +0.902 ns     +0.612 ns     +0.811 ns
hold after placement                   -0.394 ns     -0.394 ns     -0.391 ns
cell area after placement              834,334 um2   833,944 um2   833,548 um2
=====================================  ============  ============  ============

The RTL changed a little between the runs (the logic cell counts above), so
the slack differences are not all the floorplan's. The route after the fix::

    Metal2          365214        152327           41.71%             0 /  0 /  0
    Metal3          474027        132726           28.00%             0 /  0 /  0
    Metal5          472038          7112            1.51%             0 /  0 /  0
    Total          1677003        303599           18.10%             0 /  0 /  0

Not checked: detailed routing of the channel, and the pin access of the
macros' Metal2 pins, which only the router shows.
