Run 14: whole sign-off of both levels
=====================================

``signoff run signoff/link_partition.toml --record`` was run whole on the
partition of run 12 without the ECO (both modes, all three corners), then
``signoff run signoff/sesheke_laf.toml --record`` on the top of run 13.

Partition
---------

The run took 28 minutes on five cores, DRC 2.5 of them. Its verdict::

    SIGNOFF FAIL link_partition (not signed off): 25 passed; failed: structure, slack, electrical;
    not applicable: frozen, rebuilt, levels, goals, faults, record

Every check that failed in run 11 for the tree's name clash (rtl, structure,
equiv, crossings, power, ir, gatesim) now runs, and all but structure pass.
Clocks pass, so the clock slew misses of run 11 are gone, and the SRAM
clock leads the registers by 0.690 ns at the slow corner. The failures::

    FAIL  structure    fail constant_output: 16 constant outputs not listed under [[allow]]
                       what = "constant_output": reg_rdata[16], reg_rdata[17], ...
                       fail unread_input: 16 unread inputs ... reg_wdata[16], reg_wdata[17], ...
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 7 pins over; worst
                       u_store1/write_addr[2]$_DFF_PN0_/D 2.818 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
                       u_store0/read_word[19]$_DFF_PN0_/Q 317.5 fF (at most 300)
                       fail port_buffers: 4 ports meet logic with no buffer or pad between:
                       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.11447 ns (at least 0),
                       crossing_count[1]$_DFFE_PN0P_/Q to g_link[22].u_delay/frame_out[2]$_DFF_PN0_/D;
                       3 of 14075 endpoints miss, by 0.1643 ns in all

The structure finding is the partition's register port: the bus is 32 bits
wide and every partition register at most 16, so the upper bits read 0 and
writes to them are ignored, as the interface specification gives. They are
now listed under ``[[allow]]``, and ``--only structure`` then passes. The slew and capacitance misses are on the
register nets into the SRAM channel, which the flow's own extraction shows
as well (7 and 2 before the ECO of run 12). The chains' last flops drive
``scan_out`` directly. Each of these stands in signoff/pending.

==============================  ===============  ===============
figure, partition               run 11           run 14
==============================  ===============  ===============
setup WNS, func, slow           -0.041 ns        -0.114 ns
hold WNS, fast                  -0.019 ns        +0.068 ns
slew misses, slow               71               7
capacitance misses, slow        7                2
clock slew misses, typical      21               0
SRAM clock lead, slow           0.40 ns          0.690 ns
port register spread, slow      0.378 ns         0.262 ns
IR drop                         not run          0.08% (0.97 mV)
power, workload                 not run          64.8 mW
DRC, LVS, antenna               pass             pass
==============================  ===============  ===============

Own checks on the partition
---------------------------

============================  ======  ==================================================
check                         result  figure
============================  ======  ==================================================
scan shift                    pass    4 chains and the bypass, 1,980 cycles, two seeds
four-state reset              pass    every control output known after reset release
clock report                  pass    spread 0.654 ns slow, port registers -0.128 to
                                      +0.262 ns of their mean, SRAM lead 0.690 ns
flat timing, alone            fail    -0.1145 ns func slow, as sign-off
layer RC correlation          fail    24.2% of 5,564 nets within 10% (fit: 54.8%)
stage margins                 fail    one endpoint, +1.129 ns after the tree to -0.114
strict antenna deck           pass    20 items from 200 to 219, accepted up to 220
============================  ======  ==================================================

Top
---

The top's layout of run 13 reached GDS with no router violation, but with
no repair on its global routes and no antenna repair. The flow's own final
report read setup -2.407 ns at the slow corner and hold -0.048 ns at the
fast. The sign-off run::

    FAIL  structure    fail unread_input: 21 unread inputs ... haddr[12], haddr[13], ...
    FAIL  antenna      fail nets: 94 nets break an antenna rule: ack_rdata[5] on Metal3 at
                       u_ahb/_527_/B_N (ratio 680.09, at most 200.00), ...
    FAIL  crossings    fail unlisted/func: 184 crossings with no [[crossing]] entry
    FAIL  slack        fail setup/func/slow_1p08V_125C: -2.407 ns (at least 0),
                       u_regs/command_addr[2]$_DFFE_PN0P_/Q to u_map/g_mask[4].u_gate/u_cell/GATE;
                       63 of 5595 endpoints miss, by 44.15 ns in all
                       fail hold/func/fast_1p32V_m40C: -0.047969 ns (at least 0),
                       u_map/g_mask[7].word[29]$_DFF_PN0_/Q to u_map/g_slice[1].slice_status[36]$_DFF_PN0_/SCD
                       fail recovery/func/slow_1p08V_125C: -0.017823 ns, core_rst_n to u_core_reset/stage2
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 70 pins over; worst
                       u_cal/g_slice[3].u_gate/u_cell/GATE 4.459 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 44 pins over; worst u_cal/_07889_/Y 479 fF
    FAIL  gatesim      fail synth/test=workload: ... Assertion failed in
                       sesheke_laf_tb.dut.u_u_part0.g_link[0].u_tracker.window_bounded
    FAIL  clocks       fail port_skew/func/slow_1p08V_125C/core_clk: 0.56589 ns (at most 0.5)
                       fail slew/func/typ_1p20V_25C: 623.23 ps (at most 150), u_timer/xing_rephase[3]

LVS, routing, IR drop, power, equivalence, bench, coverage and mutants pass.
DRC passed with the partitions as black boxes, read from their own run, in
22 of the run's 23 minutes on twelve cores; density was not checked. The
IR drop is 0.08% (0.93 mV) and the workload's power 268.6 mW.

Most of these follow from the missing repairs. The slow setup paths run from
the register block to the mask clock gates in ``u_map`` and the calibration
engine's gates, whose enable nets are the long, unrepaired ones that break
the slew and capacitance limits. The top's configuration has no
``[[crossing]]`` entries yet, and the register map decodes only
``haddr[11:0]``. The gate-level failure, an assertion inside the partition's
phase tracker in the synthesized top netlist, is not yet understood; the
partition's own gate-level runs pass.

=======================================  =============================
figure, top                              run 14
=======================================  =============================
setup WNS, func, slow                    -2.407 ns
hold WNS, fast                           -0.048 ns
port register spread, slow               0.566 ns (limit 0.5)
registers' clock spread, slow            0.953 ns
antenna nets over                        94
router violations                        0
=======================================  =============================

Own checks on the top
---------------------

============================  ======  ==================================================
check                         result  figure
============================  ======  ==================================================
scan shift                    pass    20 chains through the four partitions and the top
four-state reset              pass    every control output known after reset release
clock report, views           fail    13 core_clk port registers over 0.5 ns, slow
flat timing, both levels      fail    -2.407 ns setup slow, -0.048 ns hold fast, both
                                      modes; 4 partition instances, 240,898 leaf cells
layer RC correlation          fail    6.1% of 4,355 nets within 10%, table 26% low
stage margins                 fail    62 endpoints over 100 ps after routing
strict antenna deck           fail    1,033 items over 220 on 223 gates, worst ratio
                                      4,141; 126 more between 200 and 220 accepted
============================  ======  ==================================================

The strict antenna deck took 45 minutes on the top's GDS. All of its
violations are on gates of the top's own cells, where the sign-off
command's antenna check finds 94 nets over the rule; the top had no antenna
repair (run 13).

The clock report first stopped on an argument list: its make variable for
the views folder had the name of the flow's list of view files. It was
renamed, and the report ran.
