Run 1: partition scripts on a stand-in netlist
===============================================

Before the partition RTL compiled, the floorplan, pin, power and scan scripts
were run on a throwaway netlist in ``build/``. It had the real ports of
``link_partition``, both SRAM wrappers, three clock gates, a reset
synchroniser and 6,613 flip-flops of counters and shift registers, so that
the flow met the real cell types at about the planned size. Its RTL and SDC
are not kept.

======================  ==========================================
figure                  value
======================  ==========================================
synthesized cells       30,675, of which 2,103 ``buf_1``
standard-cell area      538,935 um2 (scan flip-flops not counted)
outline                 1100 x 1320
utilization             51.6% at floorplan, 60% after placement
global placement        112 s, WNS -0.04 ns, TNS -0.09 ns
chains                  4, of 1,653 and 1,654 flip-flops, one clock
======================  ==========================================

What the run settled:

* ``scan_replace`` swaps every ``dfrbpq_1`` for ``sdfrbpq_1`` at floorplan and
  leaves ``SCE`` and ``SCD`` open, so the flow connects ``SCE`` to ``scan_en``
  itself.
* ``rtl_macro_placer`` reports ``MPL-0017 No unfixed macros`` and leaves the
  pair as ``place_macro`` put it, so the macro script needs no other guard.
* The stitcher's first trace of the chains stopped after 928, 315, 167 and 49
  flip-flops, because repair had put buffers on the ``Q`` nets. The report now
  follows buffers and inverters.
* 10,228 supply pins of cells added by placement were open until
  ``global_connect`` ran after placement.
* ``tee -variable`` does not substitute inside its command, so the SDC is
  read with ``[list read_sdc $::env(SDC_FILE)]``.

Nothing of the stand-in's timing carries over to the real design.
