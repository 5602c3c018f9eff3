Adaptive surface extractor
==========================

Release 1.0 is commit 26efb9a (tag ``v1.0``). Its build ``rel_5``, one ``make signoff`` from an empty build
folder, gives SIGNOFF PASS at both levels: ``ase_part`` with 29 checks and ``ase_top`` with 30. The items still
open (RC correlation at both levels, the stage bands, the slew at the partitions' clock pins and the partition's
aspect) are listed with their figures and causes in ``signoff/pending`` and in the chapters below, and the run
records are in ``runs/``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   processing
   design_review
   verification
   flow
   flow_top
   integration
