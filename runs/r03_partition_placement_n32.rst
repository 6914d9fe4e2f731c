Run 3: first placement of the partition at N = 32
==================================================

The first real partition, at P = 1372.80 and 52.2% utilization, placed with
the stock placement steps (timing-driven global placement, design repair,
detailed placement) and no timing repair. The constraints leave ``scan_en``
and ``test_mode`` free in the flow, so that hold repair after the clock tree
also covers the shift paths.

The stock reports, from ``3_global_place.rpt`` and ``3_detailed_place.rpt``::

    global place report_wns
    wns max -0.07
    detailed place report_tns
    tns max -1661.94
    detailed place report_wns
    wns max -0.88

The worst path after detailed placement::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: g_link[12].u_delay/g_pack[2].pack_byte[1]$_DFF_PN0_
              (recovery check against rising-edge clock core_clk)
                              4.40    4.40 ^ input external delay
         4    0.11    0.35    0.30    5.13 ^ u_reset_sync/_7_/Y (sg13g2_nand2_2)
                                      7.69   data arrival time
                                     -0.88   slack (VIOLATED)

and the worst path of the clock group::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: g_link[7].u_delay/retime_byte[9]$_DFFE_PN0P_
                                     -0.63   slack (VIOLATED)

Diagnosis
---------

Both paths exist only while the test controls are free. The first runs from
``test_mode`` through the reset synchroniser's bypass into every reset pin,
and the second from ``scan_en`` through its buffer tree into every scan
enable. In the functional mode sign-off holds both low, so neither path is
timed there, and in the shift mode the period is 40 ns. Design repair after
global placement had built the fanout-8 trees for them, which took the
worst slack from -0.07 to -0.88 and the total to -1662 ns over thousands of
reset and enable pins. The first real path of the clock group was
``crossing_phase[1]`` into ``g_link[16].u_delay/retime_byte[6]`` at -0.40 ns,
a register that fans out to every link. Hold was -0.64 ns at
``u_store0/write_data[13]`` into the SRAM, which the early SRAM clock branch
and hold repair after the tree are planned to pay.

Fix
---

* Slack is reported as sign-off sees the functional mode: the layout report
  sets ``scan_en`` and ``test_mode`` to 0 before it times the database.
* Detailed placement is followed by setup repair (``flow/lib/place_repair.tcl``)
  with the same two ports held at 0 and the technology set-up's placement
  margin, then the case analysis is removed, so that the database and the SDC
  stay as they were for the hold repair to come.

The RTL moved to N = 24 before the fix could be tried at N = 32, so its effect
is in run 4.
