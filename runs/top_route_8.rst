Top, eighth pass
================

This pass builds the top from synthesis on the views of the signed-off tile (``tile_route_7``), on a new machine
from a clean checkout. Its scripts are those of the seventh pass with the route repair in the chain ahead of the
final stage (812dad7, 36de645), the port hold cells kept from the resizer (7a29552, f655b72), and the fixes below.
The tile's views give its clock pin 288.2 ps at SS and 174.6 ps at FF, which the tree balances against.

Placement and tree
------------------

Placement came out as in the first start of this pass (``top_place_8``), to the tenth of a picosecond, so it
repeats at eight threads. That start's tree stage did not finish.

.. list-table:: Placement and tree stage (placement estimates)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - global placement
     - -50.9
     - -18.4
   * - placement repair
     - +7.6
     - -18.4
   * - detailed placement (``top_place_8``)
     - +9.3
     - -18.5
   * - tree, after repair
     - -28.3
     - +4.3

The tree's worst groups are ``l1_req_ready`` into the miss queue's ``l1_req_addr`` and ``l1_req_tag`` registers (38
and 31 endpoints at -28.3 ps, eleven levels), ``rst_n`` into the reset pipe (-10.2 ps) and two fill port paths
(-6.6 ps). The tiles' registers sit at 766.0 ps at SS and 484.0 ps at FF, and every root from 765.8 to 783.0 ps at
SS. The 801 input port registers are on early roots, from -26.6 to +20.7 ps of their target, and 484 other port
registers lie within -14.9 to +16.0 ps of the mean. Port hold took three rounds (750, 565 and 3 registers short,
worst -84.1 ps before them), and the general hold repair inserted 3,015 buffers.

Starts that stopped
-------------------

The global route stage stopped twice, each time after about 30 minutes, at a cause now fixed in the scripts:

- Setup repair stopped with ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net43586`` after
  ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'port_hold_63445733/A' is dont_touch``. The port hold cells
  have been kept from the resizer since 7a29552, and a kept cell's input pin is a load that the resizer may not
  buffer ahead of. The nets into the hold cells are now kept as well (1,318 nets), so the resizer leaves them alone
  (1440504).
- The hold round at global route then stopped on ``can't use invalid octal number as operand of "+"``: the numbering
  of new port hold cells reads the index of the existing ones, and the message means that one of them starts with
  0. It is read as a decimal number now (e66f300).

Neither change alters the tree stage, which never calls ``keep_port_hold`` and has no port hold cell when it first
numbers them. Its database was kept, and its key was written by hand for the changed ``port_registers.tcl`` both
times.

Global route
------------

The global route ends with no overflow after 14 extra iterations (M2 29.3%, M3 19.3%, M4 28.5%, M5 10.9%, M6 31.4%,
M7 2.2%). On its wires the west end's tap is late again, as in the sixth pass: tap 0's root at 879.6 ps at SS
against 772.3 ps at the tiles' registers, and its port root at 821.7 ps. The trim took four and five delay buffers
out ahead of them (12 in all), which left the root at 754.9 ps and the port root at 700.2 ps, 37 ps ahead of its
target. Every other root lies from 749.1 to 792.1 ps.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``top_route_7``
     - This pass
   * - before repair, setup and hold
     - -222.0, -23.7 ps
     - -243.3, -111.5 ps
   * - setup after setup repair
     - not recorded
     - -139.5 ps, on the fill port's ``port_data_q``
   * - port hold buffers at the ``D`` pins
     - 9 registers, one round
     - 39 registers, one round (worst -8.2 ps before it)
   * - hold buffers of the general repair
     - 222
     - 199, with hold still short (RSZ-0064)
   * - saved stage, setup and hold
     - -33.8, -6.9 ps
     - -294.9, -71.5 ps
   * - setup TNS of the saved stage
     - -1,117.9 ps
     - -93,728.6 ps

Before repair, hold is worst inside the fill queue: ``u_queue.entry_q[3614]`` to ``entry_q[2670]`` is launched at
395.1 ps and captured at 616.8 ps at FF, a skew of 221.7 ps between two registers of one queue, where the tree
stage had every register within 38 ps of the mean. The worst setup groups before repair were the rows'
``buffer_count_q`` into ``message_q`` (-243.3 ps), the fill port (-221.0 ps) and the node buffer's ``late_valid_q``
into the rows' ``node_head_data_q`` (-218.5 ps). Setup repair cleared the row and node buffer groups, but the fill
port's input nets are now kept from the resizer, so it stopped at -139.5 ps there. Hold repair then put its buffers
into the fill queue's paths that have both misses, and the saved stage's worst groups are all in the fill queue:

.. code-block:: text

   endpoints  slack ps  depth  start -> end
        427    -294.9     17  u_bank_arbiter/fill_pop$_SDFF_PN0_ -> u_fill_queue/head_data[*]$_DFFE_PP_
         22    -285.2     13  u_bank_arbiter/fill_pop$_SDFF_PN0_ -> u_fill_queue/head_node[*]$_DFF_P_
        267    -277.2      3  l1_fill_data[*] -> u_fill_queue/port_data_q[*]$_DFF_P_
          1    -202.3      9  u_fill_queue/u_queue.read_q[*]$_SDFFE_PN0P_ -> u_fill_queue/head_slot[*]$_DFF_P_

The saved stage was loaded again afterwards in a scratch session, routed globally once more (with
``-allow_congestion``, so without the stage's extra iterations) and timed on those wires, to see where the spread
lies. The scratch session is not part of the flow. The worst setup path launches from ``u_bank_arbiter/fill_pop`` on tap 2 at 838.0 ps and is captured at
``u_fill_queue/head_data[362]`` behind ``clock_gate_716`` on tap 0 at 615.9 ps (SS), so 222 ps of its -311.6 ps is
clock. With placement estimates on the same database the two clocks are 918.2 and 705.4 ps, the same 213 ps
apart. Tap 0 came out of the global route with a mean of 879.6 ps, and its trim removed five delay buffers (one is
left) so that the mean lands on the tiles' registers. The branch behind ``clock_gate_716`` was already about 50 ps
early before the trim, so inside tap 0 the global route's wires spread the branches by some 150 ps, and a trim of
the whole tap moves its early branches further off. The data path of the same miss has one more fault: the
``fill_pop`` fan-out reaches the head registers through a ``BUFx6f_ASAP7_75t_SL`` that takes 297.8 ps
(``place33484``, 26.5 fF), and 47 loads on the buffer after it.

The next pass has to balance below the taps on the routed clock: route the clock nets first, then move registers
and gates between branches and set branch delays from those arrivals, as the tree stage does on its estimate, and
only then repair setup and hold.

This global route is far from met, so its detailed route was stopped in pin access and the pass ends here. The
tree is balanced on estimated clock wires, and the fill queue's registers spread by over 200 ps once the clock is
routed. A trim of whole taps cannot take that
out, because the spread lies inside tap 0.

Not run
-------

The detailed route, the route repair, the final stage and GDS of this pass were not run, nor any sign-off run,
flat timing or drop analysis on it. The route repair stage is still untested past its pin access, and the sign-off
routing markers that the seventh pass's final database showed in the spine are not yet looked at on a new route.
