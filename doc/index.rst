Adaptive surface extractor
==========================

Release 1.2 is the layout of the flow of commit 6a1d79c, built as ``rel_10`` by ``make signoff`` from an empty
build folder. It gives SIGNOFF PASS at both levels: ``ase_part`` with 29 checks and ``ase_top`` with 30. Against
release 1.1 (the flow of commit 8f36e2a, builds ``rel_6`` and ``rel_8``) it puts a diode in front of each SRAM input
at both levels, so that the strict antenna check passes, and times the top's clock on a wire fitted to the
extraction, so that the top, placed again, still meets the port skew. The items still open (RC correlation of the
worst endpoints at both levels, the top's stage bands and the partition's aspect) are listed with their figures and
causes in ``signoff/pending`` and in the chapters below, and the run records are in ``runs/``.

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
