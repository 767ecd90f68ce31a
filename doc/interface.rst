Jujube-SRC interface
====================

Jujube-SRC takes stride streams from the prefetch trainer, requests each
stream's lines from the channel scheduler, collects the returns in any order
and releases every stream's lines to the mesh stop in stream order. A demand
lookup from the home agent can pull a line out of order. This page states what
is seen at the ports and in the registers. It is written so that a testbench
can be built from it alone.

All ports of ``jujube_src`` are synchronous to ``clk`` except the ring
(``ring_clk``) and the scan pins. Every top port is registered in the spine
with no logic between the pin and the flop. A transfer on a valid/ready port
happens in a cycle in which valid and ready are both high at the rising edge.

Lines and streams
-----------------

A line address is a 46-bit line number (byte address bits 51:6). A stream is
installed as ``(base, stride, length)``. Its line ``n`` (0 <= n < length) has the
address ``base + n * stride`` modulo 2^46. The stride is a signed 8-bit value
whose legal range is -64 to -1 and 1 to 64. The length is at least 1.

Each install is given to one of the four slices, and that slice's lines leave
on the mesh port with the slice's number (slice ``s`` owns ``meshs_*``). Lines
of one stream leave in stream order, except lines that leave early for a
demand lookup (``meshP_dmd`` = 1). Lines of different streams interleave
freely: in-order lines of a slice's streams take turns in round-robin order. A stream ends when its last line has left, and its slot is then free
for a new install.

Every line that leaves carries the data and poison bit of its own return.

The data outputs (``meshP_addr``, ``meshP_data``, ``meshP_poison``,
``meshP_dmd``, ``reqC_addr``, ``reqC_tag`` and ``dmd_rsp_id``) are not reset.
They mean something only while their valid is high, and can be unknown after
power-up.

Ports
-----

Install
~~~~~~~

=================  ====  ======  ===================================================
Port               Dir   Width   Meaning
=================  ====  ======  ===================================================
``ins_valid``      in    1       an install is offered
``ins_ready``      out   1       the block takes an install in this cycle
``ins_base``       in    46      line address of line 0
``ins_stride``     in    8       signed stride in lines
``ins_length``     in    16      number of lines
=================  ====  ======  ===================================================

``ins_ready`` is registered. It is high only when some slice has a free slot
that no earlier install has claimed, when ``CONTROL.INS_ENABLE`` in the head
is set, and when every slice is out of reset. A slot is reserved for every
cycle in which ``ins_ready`` is shown, so with a single free slot left
``ins_ready`` is high at most every other cycle. The spine gives an install to
the next slice, in rotation after the slice that took the previous one, that
has a free slot. The rotation starts at slice 0 after a reset, and an illegal
install does not move it.

An install with a stride of 0 or outside -64 to 64, or with a length of 0, is
taken and then dropped. It sets the sticky bit ``STATUS.INS_REJECT`` in the head
and increments ``INS_REJECTS``. It uses no slot.

Demand lookup
~~~~~~~~~~~~~

=================  ====  ======  ===================================================
Port               Dir   Width   Meaning
=================  ====  ======  ===================================================
``dmd_valid``      in    1       a lookup is offered
``dmd_ready``      out   1       the block takes a lookup in this cycle
``dmd_addr``       in    46      line address
``dmd_id``         in    12      identifier, returned with the answer
``dmd_rsp_valid``  out   1       an answer
``dmd_rsp_id``     out   12      the lookup's identifier
``dmd_rsp_hit``    out   1       1 when the line will be delivered to the mesh
=================  ====  ======  ===================================================

``dmd_ready`` is high whenever every slice is out of reset, so the block takes
a lookup every cycle. Each lookup gets exactly one answer, exactly 7 cycles
after its transfer (a lookup taken in cycle t is answered in cycle t+7), in
the order of the lookups. There is no ready on the answer.

A lookup is compared with every line that a live stream holds. A stream holds
its lines from the cycle in which it requests them until its release pointer
passes them. The outcome depends on the state of the matching line when the
lookup reaches the slice's line-state stage:

==========================  ========  ==============================================
Line state                  Answer    What happens
==========================  ========  ==============================================
no live stream holds it     miss      nothing
pending                     hit       the line is promoted; its return is sent
                                      straight to the mesh port (``meshP_dmd`` = 1)
promoted                    hit       nothing more (an earlier lookup promoted it)
filled                      hit       the line leaves early (``meshP_dmd`` = 1)
queued for early release    hit       nothing more
sent                        miss      nothing (the line has already left)
==========================  ========  ==============================================

A hit means that the line reaches this block's mesh port at or after the
cycle of the lookup, so the home agent can drop its DRAM read. A miss promises
nothing, and the home agent reads DRAM. A missed line can still leave later in
stream order with ``meshP_dmd`` = 0.

A lookup taken in the cycle in which the line's request appears at a
``reqC`` port, or later, is compared with it. One taken earlier may find it
too.

Each slice has an early queue of 16 entries. Every promoted line holds one
from its lookup until it leaves, since its return may find no mesh credit,
and every filled line hit by a lookup holds one until it leaves. At most 8 of
them are promoted lines. A lookup that would need a ninth promoted line or a
seventeenth entry answers miss and changes nothing. For example, with 3
promoted lines outstanding, 13 filled hits can wait, and the fourteenth
answers miss. Queued lines leave lowest entry first.

Requests
~~~~~~~~

==================  ====  ======  ==================================================
Port                Dir   Width   Meaning
==================  ====  ======  ==================================================
``reqC_valid``      out   1       a line request on channel C (0 to 3)
``reqC_addr``       out   46      line address
``reqC_tag``        out   16      ``{slice[1:0], line[7:0], generation[5:0]}``
``reqC_credit``     in    1       the scheduler has taken one request
==================  ====  ======  ==================================================

The scheduler grants 8 credits per channel at reset and returns one, by a
one-cycle pulse on ``reqC_credit``, for each request that it takes. The block
sends on a channel only while it holds a credit for it. A line's channel is a
fixed hash of its address:
``chan = addr[1:0] ^ addr[3:2] ^ addr[5:4] ^ addr[7:6]``.

The tag names the slice, the pool line and the line's generation, which counts
the reallocations of that pool line modulo 64. At most one request with a
given tag is outstanding.

Each channel has a queue of 16 in the spine. Requests leave a queue in the
order in which they reached it, and requests that reach it in the same cycle
go in slice order 0, 1, 2, 3. A ``reqC_credit`` pulse in cycle p can be used
for a request in cycle p+3.

Each slice sends at most one request a cycle. A stream is ready when its next
line fits in its window of 16 held lines, a line of bank n mod 4 (64 of the
pool's 256 lines) is on offer for its next line n, and the slice holds a
credit for the line's channel. A bank offers each free line at most once in
three cycles. Among the channels of the ready streams the slice takes the one
with the most credits, the lower channel on a tie. On that channel it takes
the first ready stream in slot order after the slot of its previous request,
on whichever channel that request went, and wraps round after the last slot.

While every request of a slice goes to one channel, this is a plain
rotation. A stream that stays ready on that channel is requested before any
other stream of the slice is requested twice, so it waits for at most 22
requests with the slice's 23 slots. No such bound holds once the slice's
requests change channel, because a request on another channel moves the
start of the rotation to that request's slot. For example, a stream in
slot 0 that waits on channel 3 is passed over for as long as the slice's
requests alternate between slot 1 on channel 0 and slot 2 on channel 3.
The wait has no bound in cycles either, because a channel's credits come
back only as the scheduler takes its requests.

Returns
~~~~~~~

==================  ====  ======  ==================================================
Port                Dir   Width   Meaning
==================  ====  ======  ==================================================
``retC_valid``      in    1       a returned line on channel C
``retC_tag``        in    16      the request's tag
``retC_poison``     in    1       the data is poisoned
``retC_data``       in    512     the line
==================  ====  ======  ==================================================

Returns are never stalled and come back in any order. The scheduler returns
at most one line per channel per cycle and never two lines for the same slice
in one cycle. A return whose tag does not name a pending or promoted line
(wrong generation, a line already filled, or a free line) is dropped,
increments the slice's ``STRAY_RETURNS`` and sets its ``STATUS.STRAY``. It
writes nothing, so the line's stored data and poison are unchanged.

If two channels return lines for the same slice in one cycle, the lower
channel's return is taken and the other is dropped. The head's sticky
``STATUS.RET_COLLISION`` is set and ``RET_COLLISIONS`` is incremented. The
dropped line stays pending until the next ``clk`` reset, so its stream stops
at that line. This breaks the contract with the scheduler, and the block does
not recover from it.

Mesh ports
~~~~~~~~~~

==================  ====  ======  ==================================================
Port                Dir   Width   Meaning
==================  ====  ======  ==================================================
``meshP_valid``     out   1       a line on mesh port P (0 to 3)
``meshP_addr``      out   46      line address
``meshP_data``      out   512     the line
``meshP_poison``    out   1       the return's poison bit
``meshP_dmd``       out   1       the line left ahead of stream order for a lookup
``meshP_credit``    in    1       the mesh stop has drained one line
==================  ====  ======  ==================================================

The mesh stop grants 16 credits per port at reset and returns one by a pulse on
``meshP_credit`` for each line it drains. A port sends only while it holds a
credit. The last credit of each port is kept for early lines, so an in-order
line leaves only while the slice holds at least two credits.

A promoted line reaches its mesh port within 11 cycles of its return at the
``retC`` pins, provided that the slice holds a credit when the return arrives.
A promoted line that finds no credit leaves from the stream buffer as soon as
a credit comes back, ahead of in-order lines.

Register ring
~~~~~~~~~~~~~

``ring_in`` and ``ring_out`` are 16-bit words on ``ring_clk``. The ring passes
the head station in the spine, then slices 0, 2, 3 and 1, and comes back
through the head to ``ring_out``. A word takes 9 ``ring_clk`` cycles from
``ring_in`` to ``ring_out``: the head holds it four cycles on the way in and
one on the way out, and each slice holds it one cycle.

An access is two consecutive words, a command word followed by a data word.
Any other word is idle, and an all-zero word is the usual idle word.

==========  =====================================================================
Bits        Command word
==========  =====================================================================
15          1: command
14          1: write, 0: read
13          done, set by the station that served the access
12:10       hop count: 0 is the head, 1 slice 0, 2 slice 2, 3 slice 3, 4 slice 1
9:3         zero
2:0         register index
==========  =====================================================================

A station serves a command whose done bit is 0 and whose hop count is 0. It
sets done, and then for a read replaces the data word with the register's
value, and for a write stores the data word and passes it on. A station
decrements the hop count of any command that it does not serve and whose
done bit is 0. A command that comes back with done 0 named no station. Idle
words pass every station unchanged. The head serves and counts down commands
only on their way in.

Registers that count or report ``clk`` events (indices 2 to 7) are copied to
the ring domain continuously, so a read returns a value at most about 10
``ring_clk`` cycles old. During a ``clk`` reset they read the last values
copied before it. After a ring reset they read 0 until the first copy
arrives. Counters are 16 bits and wrap. Sticky bits clear only at a ``clk``
reset.

The crossings assume that the ``ring_clk`` period is more than three ``clk``
periods and at most 10 ns, as it is at 5 ns against 952 ps.

Head registers (hop 0):

=====  ===================  ====  =========  ==========================================
Index  Name                 Type  Reset      Meaning
=====  ===================  ====  =========  ==========================================
0      ``CONTROL``          RW    0x0001     bit 0 ``INS_ENABLE``, bits 15:1 are stored
                                             and read back, with no function
1      ``SCRATCH``          RW    0x0000     no function
2      ``STATUS``           RO    0x0000     bit 0 ``RET_COLLISION``, bit 1
                                             ``INS_REJECT``, bit 2 ``ALL_READY``
3      ``RET_COLLISIONS``   RO    0          dropped returns from collisions
4      ``INSTALLS``         RO    0          installs taken and given to a slice
5      ``INS_REJECTS``      RO    0          installs dropped as illegal
6, 7   none                 RO    0          read as 0
=====  ===================  ====  =========  ==========================================

Slice registers (hop 1 to 4):

=====  ===================  ====  =========  ==========================================
Index  Name                 Type  Reset      Meaning
=====  ===================  ====  =========  ==========================================
0      ``CONTROL``          RW    0x0001     bit 0 ``REQ_ENABLE``: 0 stops new requests,
                                             bits 15:1 are stored and read back, with no
                                             function
1      ``SCRATCH``          RW    0x0000     no function
2      ``STATUS``           RO    0x0000     bit 0 ``STRAY``
3      ``RETURNS``          RO    0          returns accepted
4      ``RELEASES``         RO    0          lines sent to the mesh port
5      ``DMD_HITS``         RO    0          lookups answered hit by this slice
6      ``STRAY_RETURNS``    RO    0          returns dropped as stray
7      ``LIVE_STREAMS``     RO    0          slots holding a live stream
=====  ===================  ====  =========  ==========================================

Writes to read-only registers are ignored and still set done.

Where requests meet
-------------------

Line state in a slice is read and written in one stage, in a fixed order per
cycle: the return's fill first, then the release, then the lookup. Each sees
the result of the ones before it.

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
lookup and its line's return, same cycle       filled hit: the line leaves early from the
                                                 stream buffer
lookup and any release of its line in the      hit, and nothing more is sent: the copy that
same cycle (in order, bypass or early)         leaves in that cycle is the delivery
lookup after its line left early or in order   miss
lookup and a promotion by an earlier lookup    hit, nothing more
two lookups for one line, any spacing          each is answered by the table above, in order;
                                                 the line leaves once per holding stream
lookup and a slot being reinstalled            a lookup inside the slice while its slot is
                                                 reinstalled misses, for lines of the old and
                                                 of the new stream alike
lookup in the cycle in which its stream skips  miss; the line has already left once and its
its sent line and frees the pool line          pool line is freed once
line held by two streams                       one answer; in each slice the lowest-numbered
                                                 matching slot acts, other holders release the
                                                 line in their own stream order
return and release in one bank, same cycle     the release never reads the bank being written
                                                 in that cycle; it takes a line from another
                                                 bank or waits
stray or duplicate return                      dropped and counted; stored data unchanged
two returns for one slice, same cycle          lower channel wins; see Returns
request credits at zero                        no request on that channel; other channels go on
mesh credits at zero                           the port sends nothing; early lines wait for the
                                                 first credit back
one mesh credit left                           only early lines may use it
=============================================  ===============================================

Contracts with the neighbours
-----------------------------

``rst_n`` is shared with the channel scheduler, the mesh stop and the home
agent. It clears their state toward this block. After a ``clk`` reset no
return, credit or answer from before the reset is delivered, and every credit
count restarts at its reset value (8 per request channel, 16 per mesh port).

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (ring domain) are asynchronous
inputs. Each level releases them through its own reset synchronizer.

A ``clk`` reset alone ends every stream, frees every pool line, clears the
counters and sticky bits and restarts the credit counts. While it lasts and
until every slice is ready, ``ins_ready`` and ``dmd_ready`` are low. Return
and credit inputs are ignored while ``rst_n`` is low and for two cycles after
it rises, and the neighbours send none before the block's first request or
line. The ring keeps running, and the ring registers keep their values. The
``clk`` copy of each ``CONTROL`` register returns to its reset value and takes
the ring's value again within about 10 ``ring_clk`` cycles.

A ring reset alone returns the ring registers to their reset values and loses
the accesses on the ring. ``ring_out`` carries idle words while it lasts.
Streams, lookups, returns and releases go on. The ``clk`` copies of the
``CONTROL`` registers follow the reset values within about 10 ``ring_clk``
cycles after the ring reset is released, so a slice whose ``REQ_ENABLE`` was
cleared stays stopped while the ring reset lasts and starts requesting again
after it.

The first cycle in which ``ins_ready`` or ``dmd_ready`` is high after a
``clk`` reset may carry an install or a lookup. The first ``ring_clk`` cycle
after a ring reset may carry a command word.

Test
----

In scan shift (``scan_mode`` = 1, ``scan_en`` = 1) every flop except those of
the reset synchronizers is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``, clocked by ``scan_clk``. Whether a chain inverts is given for
each chain in the integration notes. In functional mode ``scan_mode`` and
``scan_en`` are 0 and ``scan_clk`` may stop. ``scan_mode`` selects the clocks
through plain multiplexers that are not glitch-free, so it may change only
while the clocks are stopped.
