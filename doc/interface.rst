Sorter interface
================

The sorter ``mts_sorter`` takes candidates from traversal's culling stage on
its west edge, takes ray setups and returns ray retires on its north edge,
and hands candidates to four intersectors on its east edge. This document
gives everything that is visible at the ports and in the ring registers, so
that you can verify the block from it. Bit ranges are inclusive, bit 0 is
the least significant, and every reserved field is ignored on input and
driven to 0 on output.

Ports
-----

Every functional port is synchronous to ``clk_core`` and every transfer
follows the usual valid and ready rules. A transfer happens on a rising
edge of ``clk_core`` at which valid and ready are both high. Once a sender
raises valid, it must hold valid and data until the transfer. A receiver
may lower ready at any time.

==================  =====  =====  ======================================================
Port                Dir    Bits   Use
==================  =====  =====  ======================================================
``clk_core``        in     1      core clock, 1.111 ns
``clk_ring``        in     1      ring clock, 10 ns, asynchronous to ``clk_core``
``clk_test``        in     1      test clock, 2.5 ns, used in shift only
``rst_core_n``      in     1      core reset, active low, asynchronous at the port
``rst_ring_n``      in     1      ring reset, active low, asynchronous at the port
``cand_tvalid``     in     1      candidate beat valid
``cand_tready``     out    1      candidate beat ready
``cand_tdata``      in     256    candidate beat
``cand_tlast``      in     1      last beat of a ray
``setup_valid``     in     1      ray setup valid
``setup_ready``     out    1      ray setup ready
``setup_data``      in     192    ray setup
``retire_valid``    out    1      ray retire valid
``retire_ready``    in     1      ray retire ready
``retire_data``     out    16     ray retire
``isect<n>_valid``  out    1      dispatch valid, n = 0 to 3
``isect<n>_ready``  in     1      dispatch ready
``isect<n>_data``   out    96     dispatched candidate
``hit<n>_valid``    in     1      hit return valid, n = 0 to 3 (no ready)
``hit<n>_data``     in     64     hit return
``ring_in_valid``   in     1      ring byte valid, on ``clk_ring``
``ring_in_data``    in     8      ring byte
``ring_out_valid``  out    1      ring byte valid, on ``clk_ring``
``ring_out_data``   out    8      ring byte
``test_mode``       in     1      0 in functional operation
``scan_en``         in     1      scan enable, 0 in functional operation
``scan_in``         in     16     scan chain inputs
``scan_out``        out    16     scan chain outputs
``scan_phase``      out    2      shift clock divider state
==================  =====  =====  ======================================================

``test_mode`` and ``scan_en`` must be 0 in functional operation. The test
ports are described in the specification's section on test.

Number formats
--------------

Two floating-point formats are used.

``F32`` is the IEEE 754 single-precision bit layout. It carries the ray's
maximum distance, hit distances and the ordered key. Distances are compared
as unsigned 32-bit integers of their bit patterns. For non-negative values
this is the numeric order. A pattern with bit 31 set compares greater than
every non-negative one.

``RF24`` is the reduced-precision format of the entry lanes: bit 23 is the
sign, bits 22:15 the exponent ``e`` with a bias of 127, and bits 14:0 the
fraction ``f``. Its value is ``(-1)^s x (1 + f/2^15) x 2^(e-127)`` for
``e`` from 1 to 255, and zero for ``e = 0`` whatever the fraction. There is
no infinity and no NaN, so ``e = 255`` is an ordinary exponent. The largest
magnitude, ``MAX``, has ``e = 255`` and ``f = 0x7FFF``.

Every RF24 operation below computes the exact result and then rounds it to
RF24 in the stated direction: ``DOWN`` (toward minus infinity) or ``UP``
(toward plus infinity). A nonzero result whose magnitude is below
``2^-126`` becomes zero if it is rounded toward zero, and ``2^-126`` with the
result's sign if it is rounded away from zero (``UP`` for a positive result,
``DOWN`` for a negative one). A result whose magnitude exceeds ``MAX`` becomes
``MAX`` with the result's sign if it is rounded toward zero. Rounded away from
zero, it has no RF24 value, and its axis drops out of the entry distance (see
Entry distance). Both range tests apply to the exact result, before
rounding. Every zero result is written as ``0x000000``.

Entry distance
--------------

Each candidate's key is a lower bound on the distance at which the ray
enters the candidate's box. It is computed from the ray's origin ``o`` and
inverse direction ``inv`` (from the setup), the beat's subtriangle origin
``s`` and ``scale``, and the candidate's quantized box ``qmin`` and
``qmax``. For each axis ``a`` in x, y and z:

1. ``neg = sign(inv_a)``.
2. ``q = qmax_a + 1`` if ``neg``, else ``q = qmin_a``. ``q`` is an integer
   from 0 to 256.
3. ``d = add(s_a, -o_a)``, rounded ``UP`` if ``neg``, else ``DOWN``.
4. ``A = mul(d, inv_a)``, rounded ``DOWN``.
5. ``B = inv_a x 2^(scale - 127)``, exact and without a range limit. ``B``
   is zero if ``inv_a`` is zero.
6. ``C = mul(q, B)``, rounded ``DOWN``, which rounds the exact
   ``q x inv_a x 2^(scale - 127)`` once. ``C`` is zero if ``q`` or ``B`` is
   zero.
7. ``t_a = add(A, C)``, rounded ``DOWN``.

An axis drops out when ``d``, ``A``, ``C`` or ``t_a`` exceeds ``MAX`` and is
rounded away from zero (``d`` positive and rounded ``UP`` or negative and
rounded ``DOWN``, or ``A``, ``C`` or ``t_a`` below ``-MAX``). Its slab is then
entered at minus infinity. The entry distance is the largest of ``0`` and
the ``t_a`` of the remaining axes by value. Its key is the F32 pattern ``{1'b0, e, f, 8'h00}`` of that RF24
value, so a key is the entry distance in F32 with the low byte clear.

The lane drops a candidate whose key is greater than the ray's maximum
distance (``tmax`` of the setup). A candidate that is not dropped becomes an
entry of its ray.

Candidate beat (west)
---------------------

One beat carries one subtriangle header and up to two micro-triangle
boxes. Every beat is decoded on its own.

============  ===========  ====================================================
Bits          Field        Meaning
============  ===========  ====================================================
5:0           slot         ray slot, 0 to 63
7:6           epoch        epoch of the ray in that slot
8             box0_valid   box 0 is present
9             box1_valid   box 1 is present
15:10                      reserved
31:16         subtri       subtriangle number, sent as bits 23:8 of the handle
39:32         scale        biased exponent of the quantization step, 2^(scale-127)
47:40                      reserved
71:48         s_x          subtriangle origin x, RF24
95:72         s_y          subtriangle origin y, RF24
119:96        s_z          subtriangle origin z, RF24
175:120       box 0        box layout below
231:176       box 1        box layout below
255:232                    reserved
============  ===========  ====================================================

============  ==========  ==========================================
Box bits      Field       Meaning
============  ==========  ==========================================
7:0           micro       micro-triangle number, bits 7:0 of the handle
15:8          qmin_x      quantized minimum x, unsigned
23:16         qmin_y
31:24         qmin_z
39:32         qmax_x      quantized maximum x, unsigned
47:40         qmax_y
55:48         qmax_z
============  ==========  ==========================================

A ray's beats arrive one after another, and the last carries ``cand_tlast``
high. The first beat of a ray is the first beat after reset or after a beat
with ``cand_tlast``. The slot and epoch of the first beat apply to every beat
of the ray, and those fields of later beats are ignored. Boxes are taken in
order, box 0 before box 1, and each box that is present and not dropped
takes the next entry index of its ray, starting from 0.

A ray's beats are taken only if its slot is filling and the first beat's
epoch is the slot's epoch. Otherwise every beat of the ray is accepted and
dropped, and the first beat counts in ``BEATS_DROPPED``. A slot takes one
ray for each setup, so a second ray for the same setup is dropped in the
same way, even while the first one is still in the lanes. The first beat of a
ray waits while a setup for its slot has been accepted but not yet
performed, so that a first beat that transfers at the same edge as its slot's
setup, or later, always sees that setup.

A ray's slot and epoch are checked when gather takes its first beat, which can
be some cycles after the transfer. A ray sent for a slot and epoch that are
not set up can therefore take a setup of that pair that transfers shortly
after it, and the ray sent for that setup is then dropped.

Each ray keeps at most 32 entries. A candidate that would be the 33rd or a
later entry is dropped and counted in ``CANDS_OVERFLOW``, and the ray's
retire reason is then ``overflowed``.

Ray setup (north)
-----------------

============  ==========  ======================================
Bits          Field       Meaning
============  ==========  ======================================
5:0           slot        ray slot
7:6           epoch       new epoch of the slot
15:8                      reserved
39:16         o_x         ray origin x, RF24
63:40         o_y         ray origin y, RF24
87:64         o_z         ray origin z, RF24
111:88        inv_x       inverse direction x, RF24
135:112       inv_y       inverse direction y, RF24
159:136       inv_z       inverse direction z, RF24
191:160       tmax        maximum distance, F32
============  ==========  ======================================

A setup is performed some cycles after its transfer. If the slot is idle
then, the slot becomes filling with the setup's epoch, and the setup counts
in ``SETUPS``. Otherwise the setup is dropped and counts in
``SETUPS_DROPPED``. A slot becomes idle at reset and when its retire
transfers. Traversal must send a setup for a slot only after that slot's
previous retire has transferred.

A slot and epoch pair may be set up again only when no candidate dispatched
with that pair is still held by an intersector, including across a core
reset. The sorter cannot tell a late hit of an earlier ray from a hit of the
current one with the same slot and epoch, and would apply it to the current
ray.

Ray retire (north)
------------------

============  ==========  ==================================================
Bits          Field       Meaning
============  ==========  ==================================================
5:0           slot        ray slot
7:6           epoch       epoch of the ray
13:8          count       entries of the ray, 0 to 32
15:14         reason      0 exhausted, 1 aborted, 2 overflowed
============  ==========  ==================================================

A ray retires once it has been sorted. The reason is ``overflowed`` if any
candidate of the ray was dropped for lack of space. Otherwise it is
``aborted`` if a hit ended the ray while entries remained that had not been
read, and ``exhausted`` if every entry was dispatched or removed by a hit.
The retire transfers only after each offered entry of the ray has
transferred, two edges after the last of those transfers at the earliest.
Retires of different rays may come in any order.

A hit ends its ray early, unless ``CONTROL.abort_disable`` is 1, when its
distance is below the key of an entry of that ray already offered on a
dispatch port, and at least ``2 x
WINDOW_DEPTH + 4`` entries of the ray (20 at depth 8) had not yet been
offered when the hit was sampled. Entries whose key is greater than an
earlier hit distance of the ray are not counted. The ray then retires with
the reason ``aborted``, or ``overflowed`` if it overflowed. The ray ends
even while its context still holds an earlier retire, and its own retire
follows once that one has left the context. If
``retire_ready`` and every ``isect<n>_ready`` have been high since the hit
was sampled, the retire transfers no more than 4 cycles after that edge,
plus 2 cycles for each other retire that transfers in between.

Dispatch (east)
---------------

============  ==========  ==================================================
Bits          Field       Meaning
============  ==========  ==================================================
5:0           slot        ray slot
7:6           epoch       epoch of the ray
12:8          index       entry index within the ray, 0 to 31
14:13         context     sorting context that emitted the entry
15                        reserved
47:16         key         ordered key, F32
71:48         handle      {subtri, micro}
95:72                     reserved
============  ==========  ==================================================

A ray's entries are emitted in ascending order of {key, index}, and each
entry of a ray is emitted at most once. Every entry whose key is not greater
than the smallest hit distance received for its ray is emitted, unless the
ray retires as ``aborted``, which happens only when every entry not yet
emitted has a key greater than that distance. An entry whose key is greater
may still be emitted if it was emitted before the hit took effect.

Any port may carry any entry. A port holds its valid and data until the
transfer, whatever hits arrive meanwhile, so an entry already offered can
leave after a nearer hit. With every port ready in every cycle, an entry
whose key is greater than a hit distance of its ray leaves no more than 5
cycles after the cycle in which that hit is sampled. Whatever the ports do,
no entry whose key is greater than a hit distance of its ray is loaded onto a
port later than the edge after the one that samples the hit. With every port
ready, the entries of one ray leave in the order emitted. When some ports
are not ready, entries of one ray on different ports may leave out of order,
but each port transfers its own entries of one ray in ascending order.

Each context offers at most one entry in each cycle, and the ports share
out the contexts' entries as follows. A port is free at an edge of
``clk_core`` when it holds no offer or its offer transfers at that edge. At
each edge the free ports are loaded lowest port first, each with an entry
of a different context, until the free ports or the contexts with an entry
run out. The contexts are served in round-robin order, 0, 1, 2, 3 and back
to 0, starting with the context after the one loaded last, which is the one
on the highest port loaded at the last edge that loaded any port. After a
core reset the order starts with context 0. A context with an entry to offer
is therefore loaded before any other context is loaded twice. Which
context emits a ray's entries is shown in the context field, so these rules
can be checked at the ports.

Hit return (east)
-----------------

============  ==========  ======================================
Bits          Field       Meaning
============  ==========  ======================================
5:0           slot        ray slot
7:6           epoch       epoch of the ray
31:8          handle      triangle hit, not used by the sorter
63:32         distance    hit distance, F32
============  ==========  ======================================

A hit is sampled on each rising edge of ``clk_core`` with ``hit<n>_valid``
high. It takes effect if a sorting context holds a ray with its slot and
epoch, and then counts in ``HITS``. A ray that has finished sorting and
waits for its retire to leave no longer takes hits. Otherwise it is ignored and counts in
``HITS_IGNORED``. Hits for one ray on several ports in one cycle act as the
nearest of them, and each counts in ``HITS``. A hit never raises a ray's hit
distance.

Register ring
-------------

The ring carries packets of six bytes on ``clk_ring``, one byte in each cycle
with ``ring_in_valid`` high. The bytes of one packet may have idle cycles
between them. The ring carries one packet at a time, so the ring master
sends a packet only after the previous one has come back.

==========  ==================================================================
Byte        Request
==========  ==================================================================
0           bits 7:6 operation (0 read, 1 write, 2 response, 3 reserved), bits 5:0 hop count
1           register address
2 to 5      write data, least significant byte first, ignored in a read
==========  ==================================================================

A read or write with a hop count of 0 is for this sorter. Any other read or
write leaves on ``ring_out_*`` with its hop count decreased by 1, and
responses and reserved packets leave unchanged. A forwarded byte that
``ring_in_*`` carries in one ``clk_ring`` cycle is on ``ring_out_*`` two cycles
later. A request for this sorter is answered with a response packet of six
bytes.

==========  ==================================================================
Byte        Response
==========  ==================================================================
0           bits 7:6 = 2, bits 5:1 = 0, bit 0 error
1           register address
2 to 5      read data, least significant byte first (0 after a write or an error)
==========  ==================================================================

The error bit is set when the core logic is in reset while the request
waits for it. A read with an error returns no data, and a write with an
error may or may not have been performed. Reads of unmapped
addresses return 0 and writes to them are ignored, without an error.

Both resets must stay low for at least 8 ``clk_ring`` cycles. While the ring
logic is in reset, ``ring_out_valid`` is low and incoming bytes are
discarded.

Registers
---------

Registers are 32 bits wide and addressed by word. Event counters count
while ``CONTROL.count_enable`` is 1, wrap at 2^32 and clear on a core reset.
Release 1.3 adds the ``DISPATCH_STALLS`` counter and a new ``ID`` value, and
release 1.5 adds ``CONTROL.abort_disable`` and another ``ID`` value. Every
other register means the same in releases 1.2 to 1.5, release 1.4 reads as
release 1.3, and the repair release reads as release 1.5. Read ``ID`` to
tell the others apart.

=======  ======================  ======  ===============================================
Address  Name                    Access  Contents
=======  ======================  ======  ===============================================
0x00     ``ID``                  RO      0x4D545303 in release 1.5, 0x4D545302 in releases 1.3 and 1.4, 0x4D545301 in release 1.2
0x01     ``CONFIG``              RO      bits 3:0 ``WINDOW_DEPTH``, bits 7:4 contexts (4), bits 15:8 slots (64), bits 23:16 entries per ray (32)
0x02     ``CONTROL``             RW      bit 0 count_enable (1 after reset); writing 1 to bit 1 clears every counter, and bit 1 reads 0; bit 2 abort_disable (release 1.5, 0 after a core reset)
0x03     ``STATUS``              RO      bits 6:0 slots not idle, bits 11:8 one bit per context, set while the context sorts or emits a ray or holds its retire before the retire output register takes it
0x10     ``BEATS``               RO      beats transferred on the candidate port
0x11     ``ENTRIES``             RO      candidates stored as entries
0x12     ``CANDS_FILTERED``      RO      candidates dropped by the lanes against ``tmax``
0x13     ``CANDS_OVERFLOW``      RO      candidates dropped beyond the 32nd entry
0x14     ``BEATS_DROPPED``       RO      rays dropped because the slot was not filling or the epoch differed
0x15     ``SETUPS``              RO      setups performed
0x16     ``SETUPS_DROPPED``      RO      setups dropped because the slot was not idle
0x17     ``HITS``                RO      hits that took effect
0x18     ``HITS_IGNORED``        RO      hits ignored
0x19     ``DISPATCHED``          RO      entries transferred on the dispatch ports
0x1A     ``RETIRED_EXHAUSTED``   RO      rays retired as exhausted
0x1B     ``RETIRED_ABORTED``     RO      rays retired as aborted
0x1C     ``RETIRED_OVERFLOWED``  RO      rays retired as overflowed
0x1D     ``PARITY_ERRORS``       RO      queue entries read with a byte parity error
0x1E     ``DISPATCH_STALLS``     RO      ports with ``isect<n>_valid`` high and ``isect<n>_ready`` low, 0 to 4 in each cycle (release 1.3); reads 0 in release 1.2
=======  ======================  ======  ===============================================

``BEATS_DROPPED`` counts once for each dropped ray, on its first beat. A
counter that sees several events in one cycle adds them all. Address 0x1F
still reads 0 in release 1.3.

Abort disable
~~~~~~~~~~~~~

``CONTROL`` bit 2, ``abort_disable``, turns the early end of a ray off. It is
0 after a core reset, so ``CONTROL`` reads 1 after a reset, and a ring reset
alone leaves it as it is. While it is 1, a hit never ends a ray early. The
hit still removes every entry of its ray beyond it and filters later
candidates, so no entry beyond the hit is offered more than 5 cycles after
the hit arrives, and the ray sorts its remaining entries, which are all
filtered, and retires as ``exhausted`` (or ``overflowed``). Software written
for release 1.3 writes bit 2 as 0 and keeps the abort on. In releases 1.2 to
1.4, bit 2 reads 0 and a write to it has no effect.

Take ``p`` as the edge of ``clk_core`` at which the core performs the write,
as the next section defines it. The new value holds from edge ``p`` and
decides the aborts from edge ``p + 1`` on. A hit sampled at edge ``h`` can end its ray at edge ``h + 2`` at
the earliest, and the retire transfers two edges after the ray ends at the
earliest, later while its context's retire register is busy or an entry of
the ray is still offered.

================================  =================================================================
Write performed at edge ``p``     Rays in flight
================================  =================================================================
bit 2 from 0 to 1                 a hit sampled at ``p - 2`` or earlier may still end its ray; a hit
                                  sampled at ``p - 1`` or later does not while the bit stays 1
bit 2 from 1 to 0                 a ray whose hit below an offered entry was held by the bit ends at
                                  edge ``p + 1`` (or ``h + 2`` if later), as if the hit had been
                                  sampled at ``p - 1``, provided the ray is still reading a pass or is
                                  done with a pass that evicted entries and holds none of its entries
                                  in the emit buffer. If its context's retire register is busy then,
                                  the ray still ends at that edge, and its retire is written once the
                                  register is free
================================  =================================================================

Note that a held ray that has already ended its last pass retires as
``exhausted`` and is not ended by a later clear. How long a ray stays able
to abort depends on how many of its entries remain to be read and on the
memory banks that other rays share, so no fixed window is given. If one
write changes both bit 0 and bit 2, ``count_enable`` applies to the events
sampled from edge ``p - 1`` on and ``abort_disable`` to the aborts from edge
``p + 1`` on.

Dispatch stall counter
~~~~~~~~~~~~~~~~~~~~~~

``DISPATCH_STALLS`` samples the four dispatch ports at every rising edge of
``clk_core`` and adds the number of ports whose offer does not transfer at
that edge. It counts, wraps and clears like the other event counters, and a
write of 1 to ``CONTROL`` bit 1 clears it together with them.

The stall condition is registered beside the port registers and again in
the register block, so the counter lags the ports by two cycles. A stall
sampled at edge ``n`` is in the counter from edge ``n + 2``. ``DISPATCHED``
has the same lag, so a transfer and a stall sampled at the same edge are
always counted together, or removed together by a clear.

The core performs a ring request at one rising edge of ``clk_core``, after
the ``clk_ring`` edge that samples the request's last byte and before the
first byte of the response leaves. With ``p`` as that edge, requests act on
the stalls as follows.

================================  =================================================================
Request performed at edge ``p``   Stalls it acts on
================================  =================================================================
read of ``DISPATCH_STALLS``       returns the stalls sampled at every edge up to ``p - 3``
write of 1 to ``CONTROL`` bit 1   removes the stalls sampled at every edge up to ``p - 1``, and those from ``p`` on are counted
write of ``CONTROL`` bit 0        the new ``count_enable`` applies to the stalls sampled from edge ``p - 1`` on
================================  =================================================================

Note that a clear removes the stalls of edge ``p - 1`` although they have
not reached the counter when the write is performed, because they arrive
at the edge at which the clear acts. A core reset removes every stall
sampled before it, and a read performed after the core leaves reset returns
only the stalls sampled since then. A ring reset alone leaves the counter
running.

Resets
------

A core reset alone ends every ray. Every slot becomes idle, the contexts,
queues and counters clear, and ``cand_tready``, ``setup_ready``,
``retire_valid`` and ``isect<n>_valid`` are low until the core logic leaves
reset. Hits are ignored during it. The queue and ray memories keep their
contents, which are never read for a slot before a new setup. A ring request
during a core reset gets a response with the error bit. The ring keeps
forwarding packets for other sorters.

A ring reset alone leaves the core running. The ring logic discards bytes
and sends nothing while in reset, and a request that was being handled is
lost without a response. Any register write already passed to the core is
performed.

No port accepts a transfer while the logic behind it is in reset. After
``rst_core_n`` falls, a port can transfer at the first four rising edges of
``clk_core`` and at none after them until the core logic leaves reset. After
``rst_ring_n`` falls, ``ring_out_valid`` is low after the fourth rising edge
of ``clk_ring``.

After ``rst_core_n`` rises, the ready outputs rise within 4 ``clk_core``
cycles. The ring logic leaves reset at the second or third rising edge of
``clk_ring`` after ``rst_ring_n`` rises, and a request whose first byte is
sampled at the third edge or later is answered. Bytes sampled at the first
two edges may be discarded.

Ordering and conflicts
----------------------

============================================  ==================================================================
Case                                          Outcome
============================================  ==================================================================
Two hits for one ray in one cycle             the nearer one takes effect, and both count in ``HITS``
Hit for an idle, filling or retired slot      ignored and counted in ``HITS_IGNORED``
Hit with an epoch other than the slot's       ignored and counted in ``HITS_IGNORED``
Hit for a ray that waits for its retire       ignored and counted in ``HITS_IGNORED``, since the ray has finished sorting
Setup for a slot that is not idle             dropped and counted in ``SETUPS_DROPPED``
Beat for a slot that is not filling           the ray's beats are dropped, counted once in ``BEATS_DROPPED``
Second ray for one setup of a slot            dropped like a ray for a slot that is not filling
Ray for a pair not set up, then its setup     dropped, unless gather takes its first beat after the setup transfers, in which case it takes the setup and the ray sent for that setup is dropped
First beat while its slot's setup is pending  the beat waits until the setup is performed
33rd and later entry of a ray                 dropped, counted in ``CANDS_OVERFLOW``, reason ``overflowed``
Lanes and contexts on one queue bank          the lanes' writes go first; the contexts share the rest, so read order is free
More contexts with entries than free ports    free ports loaded lowest first, contexts in round-robin order after the one loaded last
Setup write and first-beat read, ray table    the read goes first, unless the beat waits for that setup
Ring access while the core is in reset        error response; a read returns no data, and a write may or may not have been performed
Equal keys within one ray                     ordered by entry index
============================================  ==================================================================
