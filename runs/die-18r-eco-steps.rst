Die run 18r: the ECO's shared steps
===================================

The ECO's three sessions each carried their own copy of the same steps: the
first and third noted every placed cell, locked the unchanged ones and
legalised the rest, and all three wrote the finished netlist, DEF and
database. Commit ``7a1eb82`` moves these steps into procedures in
``flow/lib/eco_cells.tcl``, which every session reads. The second session
also no longer streams a GDS when a third session follows, since the third
streams it again.

``make eco BLOCK=rast_top`` ran at ``7a1eb82`` on a copy of die run 18's
build, from the finish stage's database (``6_pre_eco.odb``), with 12
threads as in the run of record. No other stage ran again.

.. list-table::
   :header-rows: 1

   * - Session
     - Die run 18 (``258fdbb``)
     - Die run 18r (``7a1eb82``)
   * - First (repair, every net routed again)
     - 3,247 s
     - 3,593 s
   * - Second (49 flavour swaps)
     - 35 s, with a GDS
     - 24 s, without
   * - Third (21 drivers resized, 42 nets routed again)
     - 3,239 s
     - 3,071 s

The session times differ by the load beside them. The results do not::

   eco: 49 changes that keep every wire written to build/rast_top/6_eco_swaps.txt
   eco_write: the GDS is streamed after eco_resize.tcl
   timing: 6_resize_after setup WNS 9.6 ps TNS 0.0 ps (slow), hold WNS 8.2 ps (fast)
   eco_resize: 0 tile inputs over 40 ps after the routing

The first session's ``eco:`` and ``timing:`` lines are those of die run 18,
``6_eco_swaps.txt`` is the same file, and ``6_final.v`` and ``6_final.def``
are byte for byte those of die run 18. ``6_final.spef`` differs only in its
date line, and ``strmcmp`` finds the two GDS files equal. Sign-off was not
run again on this build, since its inputs are those of die run 18.
