Partition early sign-off
========================

``signoff run signoff/ase_part.toml --early build/ase_part/5_place.odb`` (``make part-early``) on the placed
partitions of ``part_placement_strips`` and ``part_placement_read_rows`` passed lock, exceptions (3 items) and
constrained (19 items), and failed sdc on the port budgets only:

.. code-block:: text

   fail input_delay/func: cap_data[0], cap_data[10], cap_data[11] and 117 more: no [[timing.port]] gives input_ns
   (the SDC has [0, 2.5] ns as written at slow_1p08V_125C)
   fail driver/func: cap_data[0], cap_data[10], cap_data[11] and 123 more: driven by sg13g2_buf_4, and no
   [[timing.port]] gives its driver

The configuration states no port budgets yet. With the budgets of the flow manual added as ``[[timing.port]]``
entries (20% for every port with ``sg13g2_buf_4``, 15 fF and the mean arrival, then 30% for ``cap_*``, ``pix_*``,
``dly_*`` and ``psum_*``, 40% for ``rst_n``, 50% for the scan ports) in a scratch copy of the configuration, the
same databases gave sdc 20 of 20 and ``SIGNOFF PARTIAL``, the best verdict of an early run.

Not run: the full sign-off, which needs a routed partition.
