Request rate in the sustained workload
======================================

The bench's ``workload`` run measures 3.967 returns a cycle against the 4
that the specification asks for (commit ``c9f3efd``, seed 1). Releases
(3.965), the demand latency (7) and the promote latency (7) meet their
limits. This record holds the diagnosis and three attempts at a fix. None
reached 4.000, so the miss stays listed in ``signoff/pending``.

Diagnosis
---------

A scratch copy of the RTL counted, per slice, every cycle in which the slice
made no request over the bench's 6,000-cycle window, and its cause:

==========================================  =======  =======  =======  =======
Cause                                       Slice 0  Slice 1  Slice 2  Slice 3
==========================================  =======  =======  =======  =======
no slot with a next line                    0        0        0        0
window full                                 0        0        0        0
no free line in the line's bank             0        0        0        0
no credit for any channel on offer          31       31       72       63
requests made                               5,968    5,968    5,927    5,936
==========================================  =======  =======  =======  =======

The channel queues in the spine stood empty for 61, 15, 30 and 88 cycles on
channels 0 to 3, which matches the 197 lost slice cycles. Each slot offers
only its next line, so when one channel is busy the slots pile up on it (at
one point 22 of a slice's 23 slots waited on channel 1 with no credit left)
while the other channels' queues run dry. Four channels at one request a
cycle each give exactly the 4 returns a cycle that the specification asks
for, so every such cycle is lost for good. A credit also takes 7 cycles from
being spent to being usable again, where the plan assumed 5.

Attempts
--------

===========================================================  ================  ===================
Change                                                       Returns a cycle   Kept
===========================================================  ================  ===================
none (4 credits per slice and channel, 16-entry queues)      3.967             yes
8 credits, 32-entry queues                                   3.974             no
8 credits, 32-entry queues, and a slot pick that prefers     3.994 to 3.997    no
a slot whose following line lies on a lightly loaded
channel
a slot may request any of its next 4 lines out of order,     3.999, 3.991,     no
8 credits, 32-entry queues                                   3.994 (seeds
                                                             1, 2, 3)
===========================================================  ================  ===================

In the out-of-order design each slot keeps its lowest unrequested line and
a mask of the three lines after it that were requested ahead. An offer stage
gives, per slot and channel, the lowest of the next 4 lines on that channel
whose bank has a free line, and a line ahead of the pointer is offered only
on a channel that holds at least 2 more credits than the pointer line's
channel. The choice takes the offered channel with the most credits and a
slot in round-robin order, and a slot is not chosen in two cycles running.
Lookups count strides back from the slot's base, and a line not yet
requested answers miss. It cut the lost slice cycles from about 200 to
between 5 and 46 in the window, with all other bench runs passing. It costs 9,400
cells per slice (77,130 against 67,687) and leaves synthesis 1 ps of its
timing estimate, and still misses 4.000. It was not merged for that
reason. Two losses remain: channel queues that run dry for a few cycles
when most slots' next lines fall on one channel, and cycles in which the
bench's scheduler model cannot return four lines at once because its
returns must go to four different slices. The second is outside the block.

Cause
-----

The loop from request to return runs at full load with no headroom. Each
slice can make exactly one request a cycle, which is also the one return a
cycle that it has to take for the block to reach 4, and each channel sends
at most one return a cycle. A cycle in which a slice cannot request is
therefore never made up later, because no later cycle can carry two of its
requests or two of its returns. The three attempts changed which slot asks
in a cycle, not how many requests a slice can make, so none of them changed
that capacity, and each only cut the number of lost cycles. The kept design
measures 3.967. The best figure reached was 3.999, 3.991 and 3.994 (seeds 1,
2 and 3) with the out-of-order pick, which was not merged.

The bench's scheduler model, which stands for the channel scheduler of
another team, is the second limit named above. Its return policy is given in
``tb/README.rst``: at most one return a channel and one a slice in a cycle,
so a cycle in which the ready lines cannot be matched to four different
slices returns fewer than four.

What was not tried: a lookahead of more than 4 lines, and letting the slices
see the spine's queue depths, which would need new slice ports.
