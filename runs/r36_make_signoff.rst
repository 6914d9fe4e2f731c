Run 36: make signoff of the derived strip
=========================================

Run 36 is one ``make -j2 signoff`` of commit 7c5269d from a fresh clone
with an empty build folder and the lock beside it, on eight threads per
level, as release 1.2 is to be built. It started at 06:27 UTC and ended at
08:37 UTC (2 h 10 min), two and three quarter hours into a session, so it is a rehearsal and not the
release, which must start within a session's first quarter hour. The
checkout stayed at its commit, and only ``make signoff`` wrote to it.

Verdicts
--------

::

    make signoff:
    SIGNOFF PASS link_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sesheke_laf: 30 passed; not applicable: frozen, rebuilt, faults, record

    --release, each in its own folder (build/release/LEVEL), partition 07:53 to
    08:00 UTC, top 08:27 to 08:36 UTC:
    SIGNOFF PASS link_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sesheke_laf: 31 passed; not applicable: frozen, rebuilt, faults

The lock was compared at both levels. The top's DRC and LVS read the
partition as a black box, which its own run passed. The DRC of both levels
in ``make signoff`` ran the whole deck (1,167 s and 837 s).

Both levels repeat run 35 at every stage that the two share. The
partition is run 32's again, and the top's global route, ECO and sign-off
figures are run 35's to the picosecond, since the commits between the two
changed only comments, a log message and the ECO check's cases.

Own checks
----------

======================================  ====================================
step                                    result
======================================  ====================================
eco-link_partition                      pass, layout unchanged
eco-sesheke_laf                         pass, one resize, one hold buffer
                                        and one diode, as in run 35
clock-report, clock-slew (both levels)  pass
clock-slew-flat, flat-timing            pass, setup +0.237 ns, hold
                                        +0.075 ns (fast)
stage-margins, scan-shift, xcheck,      pass at both levels
antenna-strict
check-link_partition                    pass, utilization 52.3%
check-sesheke_laf                       pass, strip at 54.9%
rc-correlation-link_partition,          fail, pending
rc-correlation-sesheke_laf
======================================  ====================================

Figures
-------

==================================  ==================  ==================
figure                              link_partition      sesheke_laf
==================================  ==================  ==================
sign-off setup, slow (ns)           +0.489              +0.237
sign-off hold, fast (ns)            +0.080              +0.075
port skew, slow (ns)                0.164               0.166
clock pin slew, typical (ps)        97                  101
IR drop, worse rail                 0.067%              0.063%
workload power (mW)                 64.7                269.3
cell area (um2)                     906,948             312,579
routed wire length (um)             2,402,846           2,277,595
==================================  ==================  ==================

Against release 1.1 (run 32) the top gives up 0.134 ns of setup at
sign-off for the strip at 54.9% in place of 33.7%, and its hold, skew and
drop stay far inside their limits. The partition is unchanged.

What ran and what did not
-------------------------

Every stage of both levels ran from the sources. ``make -j2 handoff
handoff-compare`` then stopped at once on a missing rule for the
partition's antenna table, which the document tables read
(``No rule to make target .../antenna.txt``). The table is written by the
LEF's rule but was not declared as its output, so under two jobs the
tables were reached first. With the rule declaring both outputs (commit
da78a67, applied to the clone's checkout), ``make -j2 handoff
handoff-compare`` built every view and the tables in 1 min 45 s, and the
slow models' clock-to-output values equal the derated layouts within
1 ps (partition) and 2 ps (top). ``make handoff-doc`` was not run, since the documents are to name
the release run. The layer RC correlation fails as pending at both
levels. No other check was skipped.
