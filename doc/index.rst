Adaptive surface extractor
==========================

Release 1.3 is the layout of the flow of commit 0176e66, built as ``rel_12`` by ``make signoff`` from an empty
build folder. It gives SIGNOFF PASS at both levels: ``ase_part`` with 29 checks and ``ase_top`` with 30. Against
release 1.2 (build ``rel_10``, commit 6a1d79c) it gives the global-route estimate of the RC correlation a wire
capacitance fitted to extraction, and its top's ECO no longer buffers nets that antenna diodes alone take over the
fanout limit, which sign-off does not count. The items still open (RC correlation of the worst endpoints at both
levels, 497 of 500 at each, the top's stage bands and the partition's aspect) are listed with their figures and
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
