Timing budgets
==============

Sesheke-LAF is timed at two levels. The top ``sesheke_laf`` carries the
specification's port budgets, and each hardened ``link_partition`` gets port
budgets derived from the top's. The constraints are
``constraints/sesheke_laf.sdc`` and ``constraints/link_partition.sdc``, one
file per level for both modes. The technology set-up adds the initial stage
margins and the wire parasitics that estimates use before extraction.

All figures are at the slow corner (1.08 V, 125 C) unless a table says
otherwise. Kit figures come from the IHP SG13G2 standard-cell Liberty and the
nominal extraction rules, as read by ``flow/tech/techsetup.py``.

Clocks
------

==========  ============  =============  ==============  =============
clock       func period   shift period   setup margin    hold margin
==========  ============  =============  ==============  =============
core_clk    7.352 ns      40 ns          0.22 ns         0.05 ns
hclk        20 ns         40 ns          0.22 ns         0.05 ns
==========  ============  =============  ==============  =============

Both levels derate cell and net delays by 5% early and late, on clock and data
paths. In the func mode ``scan_en`` and ``test_mode`` are held at 0, in the
shift mode at 1. The flow reads the same files with no mode named, which gives
the func clocks and leaves both controls free, so that shift paths are repaired
for hold in the same run.

Port delays count from the mean clock arrival at the registers of the level
(``at_mean_arrival``). The top's clock tree is balanced against the insertion
delay in each partition's timing view, so the mean arrival at a partition's
registers and at the top's registers are taken as equal. The budgets below
keep 0.2 ns for what that balance leaves over. The implementation plan,
section Clocking, gives the balance of the release's layouts.

Kit figures
-----------

These figures are used in the arithmetic below.

=============================================  ============  ==========================================
figure                                         value         origin
=============================================  ============  ==========================================
clock to Q, ``sg13g2_sdfrbpq_1``               0.41 ns       0.2 ns clock and data slew, 10 fF
setup, ``sg13g2_sdfrbpq_1``                    0.35 ns       0.2 ns clock and data slew
top port buffer, ``sg13g2_buf_4``              0.20 ns       50 um of wire and one buffer input
repeated wire                                  0.4 ns/mm     ``sg13g2_buf_4`` at its best spacing
map masking, two gate levels                   0.45 ns       ``sg13g2_nor2_1`` and ``sg13g2_and3_1``
register read select                           0.6 ns        ``sg13g2_mux4_1`` and one OR level
signal wire capacitance                        0.154 fF/um   Metal2 and Metal3, slow corner
=============================================  ============  ==========================================

Each budget that crosses the boundary is computed as 1.05 times the delay on
the far side, plus the 0.2 ns balance allowance, rounded up to 0.1 ns.

Top-level ports
---------------

The top's port delays are the specification's targets. The scan ports, which
the targets leave open, get a quarter of their clock's period.

==================================================  ========  ===========  ===========
ports                                               clock     func         shift
==================================================  ========  ===========  ===========
``phy_sample``                                      core_clk  in 2.9 ns    in 2.9 ns
``bx_strobe``, ``cal_start``                        core_clk  in 3.3 ns    in 3.3 ns
chip map and ``cal_trigger``                        core_clk  out 3.7 ns   out 3.7 ns
AHB inputs                                          hclk      in 10 ns     in 10 ns
``hrdata``, ``hreadyout``, ``hresp``                hclk      out 10 ns    out 10 ns
scan chains 0 to 18, ``scan_en``, ``test_mode``     core_clk  1.8 ns       10 ns
scan chain 19                                       hclk      5.0 ns       10 ns
==================================================  ========  ===========  ===========

Every minimum delay is 0. In the shift mode the functional ports keep their
func budgets, which the 40 ns period meets with room.

Partition ports
---------------

The partition's registers sit beside its pins, so its own share of each port
path is a clock to Q or a setup time and one buffer. The long wires lie at the
top, which gets the time it needs.

================================  ===================================================  =========  ===========
ports                             far side                                             sum        budget
================================  ===================================================  =========  ===========
``sample_in``                     top input 2.9 + 1.05 x port buffer 0.20 + 0.2        3.31 ns    in 3.4 ns
``xing_phase``, ``xing_rephase``  1.05 x (clock to Q 0.41 + 1 mm 0.40) + 0.2           1.05 ns    in 1.1 ns
register bus inputs               1.05 x (clock to Q 0.41 + 5 mm 2.00) + 0.2           2.73 ns    in 2.8 ns
``frame_bits``, ``frame_status``  1.05 x (1 mm 0.40 + masking 0.45 + setup 0.35)       1.46 ns    out 1.5 ns
                                  + 0.2
``reg_rdata``, ``reg_ack``        1.05 x (5 mm 2.00 + select 0.6 + setup 0.35) + 0.2   3.30 ns    out 3.3 ns
================================  ===================================================  =========  ===========

The register bus inputs are ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata``. The crossing phase comes from per-partition copies of the timer's registers,
which the placer puts within 1 mm of each partition's pin band. The register
bus is shared by the four partitions and answered by ``core_regs`` at the west
end, so it is budgeted for 5 mm, the distance to the pin band of ``u_part3``
with room for a larger partition. The frames go to the map assembler's
registers, at most 1 mm away in the strip above the partition.

What is left for the partition, period less setup margin less budget:

================================  ===========
ports                             inside
================================  ===========
``sample_in``                     3.73 ns
``xing_phase``, ``xing_rephase``  6.03 ns
register bus inputs               4.33 ns
``frame_bits``, ``frame_status``  5.63 ns
``reg_rdata``, ``reg_ack``        3.83 ns
================================  ===========

The partition's scan ports connect straight to the top's scan pins on the west
edge. Their budget is the top's plus 1.05 x (port buffer 0.20 + 5 mm 2.00) +
0.2 = 2.51 ns, which gives 4.4 ns in the func mode and 12.6 ns in the shift
mode. ``scan_en`` and ``test_mode`` take the same budget in the flow, where
they are free.

Drivers and loads
-----------------

Every input, clocks included, is driven by ``sg13g2_buf_4``, a mid-size buffer
as a neighbouring block would use. Every output drives 20 fF, which is the
input of a ``sg13g2_buf_4`` (3.5 fF) at the end of 100 um of wire (15.4 fF)
in the receiving block. Timing views are written with the environment
variable ``SDC_FOR_VIEWS`` set, which leaves the drivers out, because
``write_timing_model`` folds the clock port's driver into every arc.

Resets
------

``core_rst_n`` and ``hresetn`` are asserted asynchronously and released
through two-flop synchronizers, so their release needs no removal check. The
specification counts the reset flags in cycles after the pin, so the pin must
reach every reset input within one core_clk cycle.

=================  ==============================================  ==========
level              bound                                           value
=================  ==============================================  ==========
top                core_clk period 7.352 less setup margin 0.22    7.1 ns
partition          7.1 less 1.05 x (port buffer 0.20 + 5 mm 2.00)  4.7 ns
=================  ==============================================  ==========

Both are rounded down to 0.1 ns. They hold in the functional mode.

In the shift mode the pin reaches every register through the bypass of
``reset_sync``, and with it the whole reset tree. Inside a partition that
path arrived at 5.5 ns at the slow corner in run 10 (runs, record 11), and
at 5.34 ns in run 32's sign-off (run 37's partition repeats run 32's
sign-off figures), counted as the constraints count it from
the clock edge at the mean register. The shift cycle is 40 ns, so the bound
there is half of it at the top (20 ns) and, as for the scan ports, 12.6 ns in
a partition.

=================  ==========  ==========
level              func        shift
=================  ==========  ==========
top                7.1 ns      20.0 ns
partition          4.7 ns      12.6 ns
=================  ==========  ==========

Each bound is a
``set_max_delay -ignore_clock_latency`` with a hold false path on the same
port, so the paths stay timed. A zero input delay gives each reset a launching
clock, so that the timer counts every endpoint it reaches as constrained. The
bound then replaces the setup check.

Clock crossings
---------------

Every path between core_clk and hclk is a toggle synchronizer or the held
data that it qualifies. Each direction is bounded to 7.1 ns, one core_clk
period less the setup margin, with no hold check. The data then settles
before the synchronized toggle can select it, whichever clock is faster. The
timer applies no clock uncertainty to these bounds.

Clock tree slew
---------------

Sign-off holds every clock pin to 150 ps at the typical corner. For the
tree's buffers at a leaf load of eight sinks and 62 um of wire (48 fF), the
slow corner's transition is 1.48 times the typical one, so both SDC files
limit clock paths to 0.22 ns. That limit is met where it binds, at the slow
corner.

SRAM paths
----------

=====================  ==========  ==========
figure                 slow        fast
=====================  ==========  ==========
read access B_DOUT     5.28 ns     1.93 ns
largest input hold     0.94 ns     0.30 ns
=====================  ==========  ==========

The read data leaves 7.132 - 1.05 x 5.28 - 0.35 = 1.24 ns to the capture
register, before the clock advance of the SRAM's branch.

Stage margins
-------------

Repair after placement and after the clock tree works to a setup margin, so
that no endpoint that meets timing at those stages misses by more than 100 ps
once routed and extracted.

The wire part is the error in wire capacitance along a full path. A path of
``sg13g2_nand2_1`` stages, each driving three inputs and 20 um of wire
(3.9 fF), fills the cycle in 44 stages. At 6.67 ns/pF per stage, a
20% error on that wire (10% from the layer table, 10% of routing detour) gives
43.6 x 6.67 x 0.2 x 3.9 fF = 0.23 ns. Placement also times ideal clocks, so it
adds 150 ps of launch to capture skew, half the spread that sign-off allows at
port registers.

===============  ============
stage            margin
===============  ============
placement        0.38 ns
clock tree       0.23 ns
===============  ============

These are initial values. They are replaced by the largest slack loss
measured from each stage to the routed and extracted design.

Wire parasitics
---------------

The layer table gives each routing layer one resistance and one capacitance
per micron for estimates before extraction. Resistance is the nominal
extraction rules' value for a minimum-width wire. Capacitance is the rules'
coupling and fringe, averaged over the wire's surroundings.

* On its own layer, each routing track is taken as used with a probability
  that follows the routed levels: 42% on Metal2, 48% on Metal3, 28% on Metal4
  and 66% on Metal5 (20% on TopMetal1 and TopMetal2). The nearest neighbour
  on each side is weighed by that.
* Below and above, each layer covers the wire in proportion to its use and
  its wire width over pitch, or its use alone where it runs the same way.
* Metal1 covers 27% of the area, from the cells' own Metal1 (42% of their
  area) at 52% utilization and the rails (11.6%) elsewhere.
* The top has its own track use, 43% on Metal2, 64% on Metal3, 31% on
  Metal4 and 77% on Metal5, because its long nets run in bundles through the
  channels and the strip. The flow takes it when the loaded block is the top.

The slow and fast corners scale each layer's capacitance by the ratio of the
kit's maximum and minimum rule sets to its nominal set (1.11 and 0.87 to 0.93).
Sign-off scales the extracted capacitance by 1.12 and 0.88.

==========  ==========  ===============  ===============  ===============
layer       r (ohm/um)  c slow (fF/um)   c typ (fF/um)    c fast (fF/um)
==========  ==========  ===============  ===============  ===============
Metal1      0.688       0.131            0.118            0.105
Metal2      0.440       0.178            0.161            0.143
Metal3      0.440       0.209            0.188            0.163
Metal4      0.440       0.141            0.127            0.113
Metal5      0.440       0.240            0.217            0.202
TopMetal1   0.011       0.148            0.133            0.118
TopMetal2   0.0055      0.089            0.079            0.073
==========  ==========  ===============  ===============  ===============

Placement estimates take signal wires as the mean of Metal2 and Metal3 and
clock wires as the mean of Metal3 and Metal4, which assumes that clock nets
are routed from Metal3 up. Via resistance is the technology LEF's, 20 ohm a
cut up to Via4. With an even track use of 30%, the table read 15% below
the extraction of the routed partition and 26% below that of the top on
nets over 100 um (run 14). The track use by layer above is the one whose
capacitance matches a least-squares fit of each layer to the extracted
nets of both levels. The net-to-net scatter about the fit remains, so the
correlation on nets over 100 um is measured again on each routed level.

==========  ==========  ===============  ===============  ===============
top layer   r (ohm/um)  c slow (fF/um)   c typ (fF/um)    c fast (fF/um)
==========  ==========  ===============  ===============  ===============
Metal1      0.688       0.132            0.118            0.105
Metal2      0.440       0.182            0.163            0.145
Metal3      0.440       0.240            0.216            0.187
Metal4      0.440       0.153            0.137            0.122
Metal5      0.440       0.259            0.234            0.218
TopMetal1   0.011       0.151            0.136            0.121
TopMetal2   0.0055      0.090            0.080            0.074
==========  ==========  ===============  ===============  ===============

The top's shares put its table where the largest share of run 16's top nets
over 100 um falls within 10% of extraction. The same search on the partition
gained nothing on held-out nets, so the partition keeps the shares above.
One value per layer cannot follow the spread in how much of each net runs
beside a neighbour on the next track, which sets the rest of the error
(run 17). The shares have not been fitted again since run 17, so these runs
still give their origin. The implementation plan, section Correlation, gives
the correlation that run 37 measured with them.
