Antenna ratios layer by layer at the top (``scripts/antenna_layers.py``)
========================================================================

Why
---

The project's strict antenna deck (``scripts/antenna_strict.py``) failed the top of build ``rel_16`` (the scan
data pin of ``u_sample.upper_q[92]``, 200.9), of ``rel_17`` and ``rel_18`` (the hold cell behind ``u_part3``'s input
``cap_data[10]``, 1898.5) and of ``rel_19`` (``hold27001``'s input on ``part_dly_out[37]``, 200.3). In each, a diode
or driver is on the net but joined only above the layer whose wire reaches the gate. The route stage's diode rounds
(``ase_route_antennas`` in ``flow/common/antenna.tcl``) read the router's check, which counts a diode or driver
joined at any layer: it read ``upper_q[92]``'s pin at 187.06 on Metal4 against a limit of 12,648 that already counts
the driver. Judging every pin against the limit without diffusion would flag about 2,300 pins of such a top
(``rel_16``: 2,295 at 160 or more), nearly all of them passing the strict deck, so the router's figures cannot
pick the few that fail.

What the script does
--------------------

``scripts/antenna_layers.py`` (``make top-antenna-layers``, no part of ``make signoff``) reads each signal net's
routed wire from the database (``odb.dbWirePathItr``), and for each routing layer from Metal1 up splits the net into
the parts that the wires up to that layer and the vias between them join, as the strict deck does. A gate's ratio
on a layer is the metal of that layer in its part over the part's gate area (LEF ``ANTENNAGATEAREA``), and 0 where
the part holds a diode or driver with over 0.16 um2 of diffusion (LEF ``ANTENNADIFFAREA``); its cumulative ratio is
the sum over Metal1 to that layer, and the script lists gates whose largest cumulative ratio reaches 160 (200 less
20%). A partition's input pin counts as one hidden gate of 0.1 um2, its output pin as no diffusion. Metal area is
the sum of the wire rectangles; the cells' own Metal1 and the router's patch rectangles are left out, and vias
stacked at one point join the layers between them. A first version that did not join stacked vias listed about
600 pins a top, most of them partition inputs whose diode the deck passes; with them joined:

.. code-block:: text

   final top   pins listed   strict deck's failures and the script's figure for them
   rel_16      3             u_sample.upper_q[92] SCD: 200.9 in the deck, 199.9 here (first in the list)
   rel_18      4             u_part3 cap_data[10]: 1898.5 in the deck, 2039.2 here (first)
   rel_19      8             hold27001 A: 200.3 in the deck, 197.6 here (first)

Each run read about 69,100 routed nets in about seven minutes on one thread (on the final
databases of the three builds, with the script of commit 314f1a7). Every gate that the deck failed is in the list, and the list holds 2 to 7 further
pins between 160 and 198, which the deck passes.

On the final top of build ``rel_12`` (release 1.3), which the strict deck passed, the script lists 83 gate pins at
160 or more, two of them over 200: image bank 1's ``A_DIN[5]`` at 254.0 and ``hold27039``'s input at 239.1, both on
Metal2. ``rel_12`` predates the route stage's diode rounds, which in the later builds gave most pins near the limit a
diode. The two readings over 200 are the script's error, not the layout's: the SRAM's pin takes its gate area from
the macro's LEF, where the deck measures the macro's own gates, and the script counts overlapping wire rectangles
twice; how much each contributes was not measured. The script therefore reads high on some nets, by at least 27%
on the SRAM pin (254.0 where the deck read under 200), and it listed every gate that the deck failed on these
four tops.

Release 1.5 (build ``rel_22``)
------------------------------

On ``rel_22``'s final top (``openroad -python -exit scripts/antenna_layers.py`` on ``final/6_final.odb``, as
``make top-antenna-layers`` runs it), 68,850 routed nets read, the script lists four gate pins at 160 or more:
``u_part0/cap_data[25]`` (net ``part_cap_data[217]``) at 201.5 on Metal3, ``u_image.read_data[1][47]``'s data pin
at 181.6 on Metal3, ``u_part0/cap_data[14]`` at 179.1 on Metal3 and ``place20545/A`` at 162.2 on Metal2. The
strict deck fails on the first alone: the two gates of ``hold4044`` behind that partition input read 237.9 on the
cumulative rules from Metal3 up. The partition's diode beside that gate (commit 54bc686) did not keep it under the
limit in the strict deck; how the diode is joined was not traced.

Release 1.6 (build ``rel_24``)
------------------------------

On ``rel_24``'s final top (``make top-antenna-layers``), 68,541 routed nets read, the script lists five gate pins
at 160 or more: image bank 0's ``A_DIN[28]`` at 274.3 on Metal2, ``hold26438/A`` (net ``u_sample.upper_q[158]``)
at 198.8 on Metal3, the data pin of ``u_boundary1.part_cap_data[21]`` at 189.7 on Metal4, the data pin of
``u_image.read_data[1][48]`` at 167.6 and ``_187051_/A`` at 167.4, both on Metal3. The strict deck fails on two
gates at 203.2 on the cumulative rules from Metal3 up; they lie in ``hold26438`` (``sg13g2_dlygate4sd3_1``, at x
1,983 to 1,988 um and y 2,317 to 2,321 um, found by their location in ``final/6_final.odb``). ``u_part0``'s
``cap_data[25]``, which ``rel_22`` failed on, is not listed. The SRAM pin reads high for the reason given above.

Not done
--------

``tests/antenna_layers/run.py`` (in ``make checks-test``) builds two small routed databases from the kit's cells
(``tests/antenna_layers/make_case.py``): a gate reached by a 2.4 mm Metal4 wire whose driver and diode are joined
by Metal5 only, which the script must list over the limit on Metal4 (it reads 2,658.6), and the same net with the
diode joined at Metal4, which it must not list; a database that does not exist and a net that the database does not
hold must each stop it with status 1. The script is not in the flow. Put in the route stage's diode rounds, beside the
router's check, it would give each listed pin a diode beside it; for a partition input, whose gate the top cannot
reach, the diode would stand beyond the partition's halo again, which the main line's diodes behind the
partition's input ports (commit 54bc686) answer inside the partition. Neither was run.
