engine-base-first-place
=======================

First placement of the top ``ndt_engine`` on the derived floorplan, with
the partitions as hardened blocks from their abstracts (the lane from its
resized placement, the front end from its clock tree). With the real lane
outline the die grew from the planned 433.8 x 352.1 um to
460.4 x 373.7 um (1.232:1, and 1.158:1 for revision B with its 27.6 um
strip).

The global route after legal placement has no overflow on any layer. In
the corridor the busiest cut carries 372 M4 and 185 M6 wires, 59% and 39%
of the derated capacity, so the corridor height of 40.2 um holds the trunk
of 763 wires (finding R9).

Placement timing at the slow corner with ideal clocks misses:

.. code-block:: text

   setup WNS -220 ps, TNS -447 ps, 5 endpoints
   hold  WNS -27.6 ps (no clock tree yet)

The -220 ps path starts at ``res_ready``, which is not registered in its
first cycle, and runs through the result path and the iteration control to
the ``vox_`` and ``map_`` ready registers on the other side of the die. An
earlier placement also showed the scan-buffer address formed from the
``vox_`` buffer state without a register at the macros (-109 ps), and the
read-bank select driving all 256 read-mux bits (-108 ps). All three are RTL
structure, and the fix is to register ``res_ready`` on entry and to
register the macro address and a copy of the bank select next to the
macros. Clock tree, top-level scan insertion, routing and IR drop were not
run.

.. image:: ../doc/images/ndt_engine.png
   :width: 400
