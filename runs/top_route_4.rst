Top, fourth pass
================

The top was built again from its RTL on the rebuilt tile's views (``tile_route_4``) with ``make THREADS=8
top-route-global`` at commit f2fa7c1, which adds to ``top_route_3`` the new order of the scan chains and the gates on
``scan_out`` (``top_scan_out.rst``). The RTL and every other script are as in ``top_route_3``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top_route_3``
     - This pass
   * - synthesis
     - 67,983 cells
     - 67,983 cells
   * - detailed placement, setup and hold (ps)
     - +9.3, -27.4
     - +3.5, -19.6
   * - clock tree and repair
     - -93.2, -7.1, 4,570 hold buffers
     - -86.3, -13.5, 2,984 hold buffers
   * - registers against their mean after the tree
     - -38.4 to +78.8 ps, 657 outside 30 ps
     - -38.2 to +74.6 ps, 302 outside 30 ps
   * - port registers against their mean
     - -14.9 to +53.2 ps, 50 outside 30 ps
     - -14.7 to +47.9 ps, 40 outside 30 ps
   * - global route before repair
     - -313.8, -85.4
     - -270.1, -112.8
   * - global route overflow
     - none after 13 extra iterations
     - none after 16 extra iterations (M2 29.9%, M6 29.8%, M7 2.3%)

The tree's taps met the tiles within -21.5 to 0.0 ps at SS and -0.6 to +12.9 ps at FF behind the tiles' registers,
with 64 delay buffers on the trunk.

The setup repair after global route took setup from -181.6 ps to -10.5 ps (15 endpoints left), by its own log.
The hold repair comes after it and can cost setup again: ``top_route_3`` ended both at -106.4 ps, most of it on the
fill port's hold buffers::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -181.634 |  -140397.1 |   -24904.2 |    576
     final   |      16 |     654 |       39 |      2 |     6 |    +0.0% |  -10.539 |  -132757.8 |      -77.2 |     15

Its hold repair then went from -112.8 ps to -54.2 ps within 220 iterations and stayed there on the fill port's
registers (``u_fill_queue/port_data_q[373]``, where hold and setup meet, as in ``top_route_3``) for more than 1,100
more. It was still running when the session ended, so this pass has no saved global route, no detailed route and no
sign-off run.
