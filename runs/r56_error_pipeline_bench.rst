Run 56: the top bench's transfer in the second cycle of an ERROR
=================================================================

Run 56 runs the function checks (``signoff run ... --only function``) of
both levels at commit ed16966 with the top bench replaced by its locked
copy, on run 55's synthesised and final netlists. No RTL, constraint or
flow file changed, so no layout was built. The same bench was then run on
the RTL with the fault that keeps ``ahb_slave`` from starting a transfer in
``ERROR_LAST`` (``start`` taken in ``READY`` only), in a separate clone
with its own build folder.

The bench's ``ahb`` run now takes, after its back-to-back reads, a write
to MASK[1] held through the ERROR of an unaligned read, and a read of LINKS
held through the ERROR of an unmapped read. With the fault each second
transfer is answered OKAY at once with ``hrdata`` 0, and MASK[1] keeps its
old value::

    ERROR at 35033.1 ns, cycle 5789: write of 00000104 in the second cycle of an ERROR: OKAY after 0 wait states, hrdata 00000000
    ERROR at 35313.1 ns, cycle 5827: read of 0000000c in the second cycle of an ERROR: OKAY after 0 wait states, hrdata 00000000
    ERROR at 35563.1 ns, cycle 5861: MASK[1] written in the second cycle of an ERROR at 00000104 reads cafe0001, expected 0f0f5a5a

=============================  ====================  ====================
check                          link_partition        sesheke_laf
=============================  ====================  ====================
bench, RTL                     15 of 15 passed       16 of 16 passed
bench, RTL with the fault      not run               15 of 16 passed,
                                                     ``ahb`` failed with
                                                     3 errors
coverage, own bench alone      lines 100.0%,         lines 99.3%,
                               branches 98.7%        branches 98.6%
gate-level simulation          24 of 24 passed       24 of 24 passed
mutants, own bench alone       all 83.3%,            all 90.0%,
                               control 90.0%         control 95.0%
=============================  ====================  ====================

The extra bench's ``ahb_error_pipeline`` run passed on the RTL with 0
errors inside the coverage check. ``signoff lock`` passes with the copy in
place (0 of 22 locked files missing or changed).

The partition's surviving mutants are ``phase[1]`` stuck at 1 in the
tracker's ``phase == 2'd3``, the store's ``write_request`` without its
reset, and the aligner's ``present[2]`` stuck at 1 in the late hunt test.
The top's are the removal of one window's offset in the hunt,
``present[0]`` stuck at 1, and ``quad_many[0]`` stuck at 1 in
``remaining_single`` (all), and ``pair_both[3]`` stuck at 0 in
``quad_many`` (control). None is in ``ahb_slave``.

Two of the partition's caught mutants, ``threshold[2]`` stuck at 0 and
``threshold[9]`` stuck at 1 in the aligner's ``count_above``, are caught
only by the extra bench's ``errors`` run. Its draw of all modules is
therefore 83.3% (25 of 30) by its own bench alone, against the 85% that
binds at a release. Run 55's sign-off read the same figures. The fault was
run only on the top bench, and no other check was run.
