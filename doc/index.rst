Adaptive surface extractor
==========================

Release 1.0 is commit 26efb9a (tag ``v1.0``): its build ``rel_5``, one ``make signoff`` from an empty build
folder, gives SIGNOFF PASS at both levels, ``ase_part`` with 29 checks and ``ase_top`` with 30. The main line now
carries the flow of commit 8f36e2a, built as ``rel_6``: its partition gives SIGNOFF PASS, and its top had passed
27 of the 30 sign-off checks when this was written, with ``drc`` still running (``runs/clean_builds.rst``). The
items still open (the top's sign-off of ``rel_6``, RC correlation of the worst endpoints at both levels, the top's
stage bands and the partition's aspect) are listed with their figures and causes in ``signoff/pending`` and in the
chapters below, and the run records are in ``runs/``.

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
