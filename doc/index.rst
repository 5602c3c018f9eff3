Adaptive surface extractor
==========================

Release 1.1 is the flow of commit 8f36e2a, built as ``rel_6`` by ``make signoff`` from an empty build folder (its
top's sign-off was run once more alone, see ``runs/clean_builds.rst``); it gives SIGNOFF PASS at both levels:
``ase_part`` with 29 checks and ``ase_top`` with 30. Release 1.0 (commit 26efb9a, build ``rel_5``) is the one before
it. The items still open (RC correlation of the worst endpoints at both levels, the top's stage bands and the
partition's aspect) are listed with their figures and causes in ``signoff/pending`` and in the chapters below, and
the run records are in ``runs/``.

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
