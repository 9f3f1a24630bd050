Tile, M3 spacing at the ground straps
=====================================

The tile's route has left the same two violations in every build since ``tile_route_3``, both M3 spacing against
VSS under the north pins (``5_2_route.drc.rpt``):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net5633 net:VSS
           bbox = (55.4250, 118.7830) - (55.4400, 118.7840) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:net6837
           bbox = (55.4250, 119.8630) - (55.4400, 119.8970) on Layer M3

Cause
-----

Neither net is a port's. Both are short nets between the input buffers and hold cells of two ``node_data`` bits,
whose buffers sit under the M5 strap pair at x = 55.3 to 55.6 um. The grid puts an M2 to M5 via stack at every VSS
rail under each VSS M5 strap, and each stack leaves an M3 pad 90 nm wide, centred on the strap. With the M5 offset
of 0.3 um the VSS strap is centred at x = 55.380 um, so its pads span 55.335 to 55.425 um, 3 nm east of the M3 track
at 55.377 um. A wire on the next track east (55.449 um, edges at 55.440 and 55.458 um) then stands 15 nm from the
pad, against the M3 spacing of 18 nm. The router uses that track freely, 1,418 times across the tile, and only these
two wires pass a pad. Since placement, the tree and the global route repeat to 0.1 ps, the same two are left every
time, and the route repair stage's reroute met them again after its first two passes.

Fix
---

The M5 offset is now 0.297 um, which centres the ground strap's pads on an M3 track, 18 nm from the wires on both
neighbouring tracks. The VDD strap's pads stay 12 nm off their track and leave the track east of them unusable, as
before. The top's core grid had the same offset and left two of its sixth route's violations the same way, so it
takes the same value (runs/top_route_7.rst).

A scratch run from the pin stage with the new grid placed all 59,549 instances exactly where the build has them,
with the same timing after placement and after the tree, and the abstract's pins are unchanged. Its global route
ended at +20.6 ps of setup and +7.8 ps of hold with no overflow (+18.7 and +7.9 ps in the build). Its detailed
route, at three threads, had these violations after each pass when this record was written:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3 to 5
   * - ``tile_route_3`` and ``tile_route_4``
     - 23,289
     - 4,326
     - 3,290
     - 69 (177), 2 (69), 2
   * - new grid
     - 23,255
     - 3,953
     - 2,879
     - not finished

Whether the route ends clean is not known yet, and the tile has not been rebuilt with the change. The next build
of the tile starts from its grid stage.
