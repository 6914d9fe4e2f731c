Run 11: first whole sign-off of the partition, and the tree and global route again
===================================================================================

``signoff run signoff/link_partition.toml`` was run whole on the routed
partition of run 10 (both modes, all three corners). It took 18 minutes,
11 of them in DRC. Routing, antenna, grid, macros, LVS, DRC (without
density), bench, coverage and mutants passed. The failures::

    ERROR rtl          ... final.v:59500: ERROR: Cannot add cell `\clock_split_0' because a
                       signal with the same name was already created
    FAIL  parasitics   22 of 54933 loaded nets have no or partial parasitics: clock_split_0, ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 71 pins over; worst
                       u_store1/u_sram/u_macro/A_DIN[24] 2.665 ns (at most 0.5952)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.041495 ns, crossing_phase[0] to
                       u_store0/write_data[21]; hold/func/fast_1p32V_m40C: -0.018854 ns;
                       recovery/shift/slow_1p08V_125C: -0.84842 ns, core_rst_n to
                       g_link[6].u_delay/word_new[16]/RESET_B; 4730 of 6864 endpoints miss
    FAIL  clocks       slew/func/typ_1p20V_25C: 279.87 ps (at most 150),
                       u_store0/read_word[30]/CLK; 21 of 6864 pins over
    ERROR record       runs/signoff.csv has no row for link_partition

The errors of rtl, structure, equiv, crossings, power, ir and gatesim all
come from the first line: the fanout split of the tree gave each new buffer
and its net the same name, which a Verilog netlist cannot hold. Port skew
passed at every corner (0.378 ns slow, 0.233 typical, 0.158 fast, against
0.5).

Causes and fixes
----------------

* Names. The split nets are now ``clock_split_net_N``.
* Slew and capacitance. The worst net runs from a register south of
  ``u_store1`` to its pins in the channel north of it, 274 fF and 1.2 kohm
  extracted, since the route goes round the macros' west end while the
  placement estimate runs straight through them. The stock repair on the
  global routes (slew and capacitance margins of 15%) is now on, with setup
  in the functional mode only, and an ECO stage on the extracted design
  (``flow/lib/eco.tcl``) follows detailed routing.
* Clock slew. The same detour: the leaf buffer ``clkbuf_leaf_211`` stood
  south of ``u_store1`` and clocked three channel registers. The tree's
  leaf buffers now move to their sinks' side of the SRAMs, and sinks on
  another side get a buffer of their own there (``cts_repair.tcl``).
* Recovery in the shift mode. There ``test_mode`` bypasses the reset
  synchronizer, so ``core_rst_n`` reaches every reset pin through the whole
  tree (5.5 ns). The 4.7 ns bound is the functional mode's. In the shift
  mode the bound is now 12.6 ns, the partition's share of the 40 ns shift
  cycle as for the scan ports, and the top's 20 ns.
* SRAM clock lead. The branch buffer now stands at the channel's mouth, so
  its input wire does not run round the macros, and the tap is the one whose
  estimate comes nearest 0.72 ns (0.40 ns routed from 0.61 estimated in
  run 10).
* Hold. The margin after the tree is 0.10 ns (0.03 left -19 ps), and the
  ECO repairs hold on the extracted design.
* Setup. Sign-off's slow extraction is the nominal one with capacitance
  times 1.12, where the flow's final report of run 10 read the nominal SPEF
  at both corners (+0.312 against sign-off's -0.041). The flow now scales
  the extraction the same way (``flow/lib/scale_spef.py``), and repairs at
  global route with a setup margin of 0.15 ns.

Tree of run 11
--------------

Synthesis and placement were rerun, since the constraints changed, and gave
the same placement figures. The tree step::

    [INFO FLW-0926] 7 leaf buffers moved to their sinks' side of the SRAMs, 7 added for sinks on another side
    [INFO FLW-0925] 22 buffers added where the tree exceeded a fanout of 8
    [INFO FLW-0922] tap clkbuf_4_11_0_core_clk, 201 um away and 0.905 ns early: SRAM clock 0.710 ns early
    [INFO FLW-0924] slow: registers at 2.163 ns, SRAM clock at 1.451 ns
    [INFO FLW-0924] fast: registers at 0.886 ns, SRAM clock at 0.585 ns

================================  ===============  ===============
figure, after the tree            run 8            run 11
================================  ===============  ===============
SRAM clock ahead, slow            0.611 ns         0.711 ns
register spread, slow             0.356 ns         0.356 ns
setup WNS, functional, slow       +0.488 ns        +0.488 ns
hold WNS, fast                    +0.027 ns        +0.096 ns
================================  ===============  ===============

Global route of run 11
----------------------

The stock repair inserted 48 buffers on 49 nets for slew and capacitance,
and 596 hold buffers. The route has no overflow::

    Metal2          313747        155795           49.66%             0 /  0 /  0
    Metal3          504135        142782           28.32%             0 /  0 /  0
    [INFO RSZ-0038] Inserted 48 buffers in 49 nets.
    [INFO RSZ-0032] Inserted 596 hold buffers.

================================  ===============  ===============
figure, at global route           run 9            run 11
================================  ===============  ===============
SRAM clock ahead, slow            0.460 ns         0.730 ns
register spread, slow             0.513 ns         0.558 ns
setup WNS, functional, slow       +0.070 ns        +0.322 ns
hold WNS, fast                    -0.014 ns        +0.092 ns
slew and capacitance violators    not read         0
fanout violators                  not read         3
================================  ===============  ===============

The three fanout violators are two ``u_store0/read_word`` registers
(fanout 12 and 11) and one repair buffer (9).

Not done
--------

* The first try of a repair hook after global routing of its own stopped
  with ``[ERROR EST-0104] inconsistent parasitics state`` at its first
  ``estimate_parasitics -global_routing``, which is why the stock repair
  serves instead.
* Detailed routing, the ECO stage, the partition's views from the routed
  database and a second sign-off run were not reached in this run.
* The flow's global-route figures read the estimate of the global routes,
  not the extraction scaled by 1.12, so they are not sign-off's.
