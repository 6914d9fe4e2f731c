Run 50: trial synthesis at 32 links
===================================

Run 50 synthesizes both levels of release 1.4's RTL (commit 2df3acf) with
``LINKS_PER_PARTITION`` set to 32 in a scratch copy, for the record only.
The chip keeps 24 links per partition. Cells are counted as run 2 counts
them, with ``make synth-link_partition`` and ``make netlist-sesheke_laf``.

=================================  ===============  ===============  ===============
figure                             run 2, N = 32    N = 24 (run 49)  N = 32
=================================  ===============  ===============  ===============
partition logic cells              63,601           30,533           40,523
partition flip-flops               8,892            6,670            8,796
partition clock gates              227              267              355
partition area with scan           1,045,962 um2    682,898 um2      903,118 um2
cells a link, partition            1,988            1,272            1,266
top logic cells                    not built        7,150            9,427
=================================  ===============  ===============  ===============

At 32 links the partition comes to 1,266 logic cells a link with its
shared units, against the planned 530. A chip of 128 links would hold four
such partitions and a top of 9,427 cells, 171,519 logic cells in all,
against the requirements' estimate of 78,000. The stores then serve 16
links each. The frame store's equivalence proof was run at 12 links, not
at 16.
