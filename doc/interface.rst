Rajgir-RTU interface
====================

Rajgir-RTU has one clock (``clk``) and one active-low synchronous reset (``rst_n``) at both levels. Every functional
input and output of ``rtu_top`` is registered at the port. Bit 0 is the least significant bit of every field, and
floating-point fields are IEEE 754 binary32 (FP32) or bfloat16 (bf16, the upper half of an FP32 word) as stated.
Sizes that depend on the number of ray slots per tile use ``SLOTS`` from ``rtu_pkg`` (4 in this release).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Use
   * - North
     - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - North
     - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - North
     - ``sched_in_valid``, ``sched_in_ready``
     - in, out
     - 1
     - dispatch handshake, a beat moves when both are high
   * - North
     - ``sched_in_data``
     - in
     - 256
     - ray beats and configuration beats
   * - North
     - ``sched_out_valid``, ``sched_out_ready``
     - out, in
     - 1
     - result handshake
   * - North
     - ``sched_out_data``
     - out
     - 128
     - results and continuations
   * - West
     - ``l1_req_valid``, ``l1_req_ready``
     - out, in
     - 1
     - node request handshake
   * - West
     - ``l1_req_addr``
     - out
     - 42
     - 64-byte line address, node base plus node index
   * - West
     - ``l1_req_tag``
     - out
     - 32
     - request tag, echoed with the fill
   * - West
     - ``l1_fill_valid``
     - in
     - 1
     - fill strobe, never refused
   * - West
     - ``l1_fill_tag``
     - in
     - 32
     - tag of the request that the fill answers
   * - West
     - ``l1_fill_data``
     - in
     - 512
     - one node word
   * - East
     - ``tri_req_valid``
     - out
     - 1
     - leaf request, sent only with a credit
   * - East
     - ``tri_req_data``
     - out
     - 320
     - leaf request record
   * - East
     - ``tri_req_credit``
     - in
     - 1
     - returns one credit
   * - East
     - ``tri_hit_valid``
     - in
     - 1
     - leaf response strobe, never refused
   * - East
     - ``tri_hit_data``
     - in
     - 80
     - leaf response record
   * - South
     - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - South
     - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains, stitched after synthesis (``scan_out`` is 0 while ``scan_en`` is low)

A beat, result or node request moves at each clock edge at which its valid and ready are both high. Once the block
raises ``sched_out_valid`` or ``l1_req_valid``, it holds the valid high and the data unchanged until the transfer. The
block does not require the same of ``sched_in_valid``. A fill or leaf response is taken in every cycle in which its
valid is high.

``sched_in_ready`` is low in the cycle after each beat moves, so the block takes at most one beat every two cycles.

Scheduler input beats
---------------------

The kind field in bits 1:0 of every beat selects its format. A ray is a beat of kind 0 followed by a beat of kind 1.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - 0, ray first beat
     - 39:8, 71:40, 103:72
     - origin x, y, z (FP32)
   * -
     - 135:104, 167:136, 199:168
     - direction x, y, z (FP32, need not be normalized)
   * -
     - 231:200
     - t-min (FP32)
   * -
     - 255:232
     - root node index
   * - 1, ray second beat
     - 15:8
     - ray flags: bit 0 any-hit, bit 1 cull back faces, bit 2 cull front faces, bits 7:3 passed through
   * -
     - 47:16
     - t-max (FP32)
   * -
     - 79:48
     - ray tag, returned with the result
   * - 2, configuration
     - 49:8
     - node base address (64-byte lines)
   * -
     - 51:50
     - cull modes, passed to the triangle unit
   * -
     - 53:52
     - any-hit policy: 0 or 3 per ray flag, 1 every ray, 2 no ray
   * - 3
     -
     - reserved, accepted and dropped

Bits not listed are ignored. A kind 1 beat that does not follow a kind 0 beat is dropped. A kind 0 beat that is
followed by anything but a kind 1 beat is dropped, and the beat that follows is taken on its own. The effective any-hit
flag of a ray is set when the policy is 1, or when the policy is 0 or 3 and the ray's flag is set.

Origins and node bases must be finite. Directions, t-min and t-max may be any number but NaN, infinities included.
Subnormal inputs are taken as zeros of the same sign. Where the block passes such an input on (the leaf request's
origin, direction, t-min and t-max, or a result's t-max), it may send it as dispatched or as that zero. A direction
component of zero gives an infinite inverse of the same sign, and an infinite component gives a zero inverse.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Use
   * - node base
     - 42
     - 0
     - added to the node index to form ``l1_req_addr``
   * - cull modes
     - 2
     - 0
     - sent with every leaf request
   * - any-hit policy
     - 2
     - 0
     - see above

A configuration beat is held at the input (``sched_in_ready`` low behind it) until the block is drained: no ray in
the dispatch unit or on a command bus, no active slot, no node, leaf, spill or refill request outstanding and no result
or continuation waiting. It then takes effect. A change of node base address clears every node buffer valid bit
before the first ray behind the beat reaches the node buffer, so no read after the change sees a node of the old base.
Rays behind the configuration beat use the new values.

Results
-------

Each ray returns exactly one result on ``sched_out_data``, in completion order, so results of different rays may
pass each other. A ray may also return continuations ahead of its result.

.. list-table::
   :header-rows: 1

   * - Bits
     - Result (bit 99 = 0)
     - Continuation (bit 99 = 1)
   * - 31:0
     - ray tag
     - ray tag
   * - 63:32
     - hit distance (FP32), t-max of the ray when there is no hit
     - t-max in force when the continuation was made
   * - 95:64
     - primitive id of the closest hit, 0 when there is no hit
     - node index in bits 87:64, bits 95:88 zero
   * - 96
     - hit
     - 0
   * - 97
     - walk ended by an opaque hit on an any-hit ray
     - 0
   * - 98
     - at least one continuation was returned for this ray
     - 0
   * - 127:100
     - 0
     - 0

A continuation is a subtree that the ray could not keep because its spill region was full. The scheduler traces it
as a new ray with the same origin, direction, t-min and flags, the given node as root and the given t-max, and keeps
the closest hit over the ray and its continuations. A continuation is always returned before its ray's result.

Node request and fill
---------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``l1_req_tag`` and ``l1_fill_tag``
   * - tile
     - 3:0
   * - slot
     - 6:4
   * - generation
     - 7
   * - node index
     - 31:8

``l1_req_addr`` is the node base plus the node index, modulo 2^42. The L1 returns each requested node once, with the
request's tag, in any order and with any latency. A request is sent only when a fill queue entry is reserved for its
fill, so ``l1_fill_valid`` is never refused. At most ``FILL_DEPTH`` (8) requests are outstanding.

Node word
---------

A node is one 512-bit word with four children.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - base x, y, z (FP32)
   * - 103:96, 111:104, 119:112
     - scale exponent x, y, z (biased as in bf16, 1 to 247)
   * - 127:120
     - reserved, 0
   * - 128 + 48c + 7:0, 15:8, 23:16
     - child c lower offsets x, y, z (unsigned)
   * - 128 + 48c + 31:24, 39:32, 47:40
     - child c upper offsets x, y, z (unsigned)
   * - 320 + 32c + 29:0
     - child c index: a node index (bits 23:0, bits 29:24 ignored) or a leaf address
   * - 320 + 32c + 31:30
     - child c type: 0 empty, 1 internal node, 2 leaf, 3 empty
   * - 479:448
     - tag field, reserved in memory, overwritten by the fill path with node index bits 23:9
   * - 511:480
     - reserved, ignored

The planes of child c on axis a lie at base + offset x 2^(exponent - 127). Node indices are 24 bits wide.

Triangle link
-------------

``tri_req_valid`` is raised only while a credit is held. The block holds ``TRI_CREDITS`` (8) credits after reset,
spends one for each request and regains one for each cycle in which ``tri_req_credit`` is high. Credits beyond
``TRI_CREDITS`` are ignored. The triangle unit answers every request exactly once on ``tri_hit_valid``, in any order.

.. list-table::
   :header-rows: 1

   * - Bits of ``tri_req_data``
     - Field
   * - 95:0
     - origin x, y, z (FP32, x in 31:0)
   * - 191:96
     - direction x, y, z (FP32)
   * - 223:192
     - t-min (FP32)
   * - 255:224
     - t-max in force at the push that made the leaf (FP32)
   * - 287:256
     - leaf address (child index bits 29:0, upper bits 0)
   * - 291:288, 294:292, 295
     - ray id: tile, slot, generation
   * - 303:296
     - ray flags as dispatched, bit 0 replaced by the effective any-hit flag
   * - 305:304
     - cull modes
   * - 319:306
     - 0

.. list-table::
   :header-rows: 1

   * - Bits of ``tri_hit_data``
     - Field
   * - 7:0
     - ray id, as in the request
   * - 8
     - hit
   * - 9
     - opaque
   * - 41:10
     - hit distance (FP32)
   * - 73:42
     - primitive id
   * - 79:74
     - 0

The triangle unit reports the closest hit in the leaf with t-min <= t <= t-max of the request. The block accepts a
returned hit when its distance is below the ray's t-max in force, or equal to it while the ray has no hit yet. A hit
distance is compared as given, a subnormal one included. An accepted hit becomes the ray's hit record and its t-max. An
accepted opaque hit on a ray whose effective any-hit flag is set ends the walk.

Tile ports
----------

Tile pins face the spine. Every tile input is registered in the tile, and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - gated clock from the top
   * - ``rst_n``
     - in
     - 1
     - registered reset from the top
   * - ``node_valid``
     - in
     - 1
     - node word strobe, at least two cycles apart
   * - ``node_slot``, ``node_gen``
     - in
     - 3, 1
     - ray that requested the node
   * - ``node_data``
     - in
     - 440
     - node word bits 119:0 in 119:0 and bits 447:128 in 439:120
   * - ``cmd_valid``, ``cmd_kind``
     - in
     - 1, 2
     - command strobe and kind
   * - ``cmd_slot``, ``cmd_gen``
     - in
     - 3, 1
     - ray that the command is for (``cmd_gen`` is not used by installs)
   * - ``cmd_data``
     - in
     - 160
     - command payload
   * - ``req_valid``
     - out
     - 1
     - node request strobe, sent only with a credit
   * - ``req_slot``, ``req_gen``, ``req_node``
     - out
     - 3, 1, 24
     - requesting ray and node index
   * - ``req_credit``
     - in
     - 1
     - returns one request credit (the tile starts with ``REQ_CREDITS``, 2)
   * - ``msg_valid``, ``msg_kind``
     - out
     - 1, 3
     - message strobe and kind, sent only with a credit
   * - ``msg_slot``, ``msg_gen``
     - out
     - 3, 1
     - ray that the message is for
   * - ``msg_data``
     - out
     - 104
     - message payload
   * - ``msg_credit``
     - in
     - 1
     - returns one message credit (the tile starts with ``MSG_CREDITS``, 2)
   * - ``busy``
     - out
     - 1
     - a slot is active, a tile queue holds an entry, or a credit is out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains (``scan_out`` is 0 in the RTL)

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits of ``cmd_data``
     - Field
   * - 0, install first beat
     - 95:0, 127:96, 135:128, 159:136
     - origin (FP32 x, y, z), t-min, ray flags with bit 0 the effective any-hit flag, root node index
   * - 1, install second beat
     - 47:0, 95:48, 127:96, 159:128
     - inverse direction rounded down (bf16 x, y, z), rounded up, t-max, ray tag
   * - 2, leaf response
     - 31:0, 63:32, 64, 65
     - hit distance, primitive id, hit, opaque
   * - 3, refill
     - 23:0, 39:24
     - node index, entry distance (bf16)

An install's second beat follows its first beat in the next cycle, for the same slot. The top installs only into a slot
that has returned its result. Commands and node words whose generation differs from the slot's are dropped.

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits of ``msg_data``
     - Field
   * - 0, leaf
     - 31:0, 63:32, 71:64
     - leaf address, t-max in force, ray flags
   * - 1, spill
     - 23:0, 39:24, 47:40
     - node index, entry distance (bf16), entry number in the spill region
   * - 2, refill request
     - 47:40
     - entry number in the spill region
   * - 3, result
     - 31:0, 63:32, 95:64, 96, 97, 98
     - ray tag, hit distance or t-max, primitive id, hit, ended by any-hit, continued
   * - 4, continuation
     - 31:0, 63:32, 87:64
     - ray tag, t-max in force, node index

Unlisted bits are 0. Kinds 5 to 7 are not sent.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two tiles request the same bank in one cycle
     - One is granted, round robin over the tiles; the other waits. Each bank serves one read or one fill per cycle.
   * - A read and a fill on one node-buffer entry
     - They are never in one cycle, since both need the bank. A read before the fill misses and queues its own request; a
       read after it hits.
   * - Two rays miss on one entry with different nodes
     - Each sends its own L1 request. Each fill is written and forwarded to its own ray in the cycle it is scheduled, so
       both rays progress even if the second fill overwrites the first.
   * - Two rays miss on one node
     - Each sends its own L1 request, and each fill is forwarded to its own ray.
   * - Install and leaf response on one slot
     - Cannot meet: a slot is installed only after its result, and its result leaves only when no leaf is outstanding.
   * - Two leaf responses for one ray in consecutive cycles
     - Each is applied in its own cycle. The second compares with the t-max that the first wrote.
   * - Leaf response in the cycle that children are pushed
     - The new t-max is applied to the push, so no child beyond it lands on the stack.
   * - Spill and refill of one ray
     - Both travel on ``msg_`` in order, and spills and refills stay in one ordered queue up to the spill SRAM, so a
       refill always reads what the ray spilled before it.
   * - Results of different rays
     - Completion order. A continuation precedes its ray's result.
   * - Configuration beat in mid-traffic
     - Held until the block is drained, then applied; rays behind it wait.
   * - Reset in mid-traffic
     - Everything in flight is dropped. The scheduler, the L1 and the triangle unit share the reset.
   * - First cycle after reset
     - ``sched_in_ready`` is low until every tile is out of reset (``RESET_CYCLES``, 4, after ``rst_n`` rises). No port
       accepts a transfer while the logic behind it is in reset: ``sched_in_ready`` and ``sched_out_valid`` are low,
       ``l1_req_valid`` and ``tri_req_valid`` are low, and fills and leaf responses are dropped.
