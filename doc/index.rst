Adaptive surface extractor
==========================

Release 1.1 is the layout of the flow of commit 8f36e2a, first built as ``rel_6`` (its top's sign-off was run once
more alone, see ``runs/clean_builds.rst``) and built again as ``rel_8`` by ``make signoff`` at commit e7f23db from
an empty build folder, with the same netlists, DEF and databases. Both give SIGNOFF PASS at both levels:
``ase_part`` with 29 checks and ``ase_top`` with 30. Release 1.0 (commit 26efb9a, build ``rel_5``) is the one
before it. The items still open (RC correlation of the worst endpoints at both levels, the strict antenna check,
the top's stage bands and the partition's aspect) are listed with their figures and causes in ``signoff/pending``
and in the chapters below, and the run records are in ``runs/``.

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
