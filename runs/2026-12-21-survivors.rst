Surviving mutants
=================

The bench drives the whole top, and the slice is tested where it stands, as
``dut.u_slice0`` with the mutant in all four slices. The last sign-off runs
left seven survivors: ``2``, ``10`` and ``17`` at the top (commit
``1683937``), and ``13``, ``22``, ``92`` and ``93`` in the slice's earlier
run. The slice's new sign-off run, on the same RTL and bench, caught ``93``
with the ``pool`` run and left ``13``, ``22`` and ``92``.

For each survivor we found the register that it changes and when, looked for
the rule of the Jujube-SRC interface specification that the change breaks,
and wrote a sequence that makes the change reach a port. Each new check was
run against its mutant alone, on a build of the sign-off's mutated netlist
with the new bench, and on the real RTL. No RTL fault was found.

======  =============================================  ==============================================  ==========================
No.     Mutant                                         What it changes                                 Fate
======  =============================================  ==============================================  ==========================
top 2   ``ring_station`` line 125, slice 2,            after a ``clk`` reset, the ``clk`` copy of      caught by ``resets``
        ``control_request_clk`` stuck at 1             ``CONTROL`` loads the hold register at once,
                                                       which can still hold a value from before a
                                                       ring reset
top 10  ``cell_clock_gate``, clock pin of the index    the index and lap of entry 30 of slice 2 are    survives, changes no port
        gate of slice 2, entry 30 inverted             written at the falling edge of the commit
                                                       cycle
top 17  ``round_robin`` line 11, slice 0, channel 3,   the order in which slice 0's streams take       survives, left free
        ``through[2]`` inverted                        turns on channel 3
13      ``round_robin`` line 14, channel 3,            slot 15 is left out of the turns after the      survives, left free
        ``above[15]`` stuck at 0                       previous grant on channel 3, so it mostly
                                                       waits while other slots offer there
22      ``desc_table`` line 431, reset value of one    one entry in window position 0 starts pending   caught by ``pool``
        entry's state, bit 0 inverted                  after every ``clk`` reset
92      ``desc_table`` line 397, ``fill_valid``        entry 311 (slot 19, window position 7) takes a  caught by ``resets``
        stuck at 1 in one entry's ``fill_hit``         fill from the held return tag in a cycle with
        (control)                                      no return
93      ``line_pool`` line 173, poison write of one    the line leaves with poison 0                   caught by ``pool`` in the
        line lost (control)                                                                            sign-off run
======  =============================================  ==============================================  ==========================

New checks
----------

Mutant 2 (top). We clear ``CONTROL`` in all five stations, hold the ring in
reset, and give a ``clk`` reset inside it. The ring's registers are at their
reset values throughout, so by the Resets section the ``clk`` copies must
take 0x0001 again, and one install a slice must be requested while the ring
is still in reset. The mutated station copies the hold register, which kept
0x0000, because the ring side loads it only outside a ring reset. The resets
run fails with it::

    MISMATCH cycle 7507: timed out waiting for the request of line 0 of stream 2 (base 2918377296c5 stride 5 length 6, slice -1) at 2918377296c5 [request -1, return -1, out -1 dmd 0]
    MISMATCH cycle 7507: slice 2 sent no request after a clk reset inside a ring reset

Mutant 22 (slice). A window entry is looked at by a lookup of the line just
past the last one that its stream has requested (the match also covers the
next line). That entry must be empty, because no stream holds a line before
its request appears at a ``reqC`` port (Demand lookup section). The pending
entry answers hit and promotes instead. To see this in every window
position, the ``pool`` run gives a ``clk`` reset after its three fills, when
every entry was last written on lap 0. It then fills every slot 16 times.
In round 0 the slices' ``REQ_ENABLE`` is cleared and line 0 of each
one-line stream is looked up. In round p (1 to 15) each stream has p lines,
its last line is held, and the address of line p is looked up. Every answer
must be miss::

    MISMATCH cycle 3789: after a clk reset, a lookup of 18c1480304b0 in window position 0 of stream 12 answered hit, not miss

Mutant 92 (slice). The return crossbar in the spine clocks a slice's tag
register only when it serves that slice, so between returns the slice sees
the tag of its last return. The mutated entry then fills whenever it waits
on the line and generation of that tag. This shows only after a ``clk``
reset, when a line is given the generation of a return from before the
reset, or after a stray return that names the next generation of a free
line. The resets run now fills 20 slots of each slice with 8-line streams
after a ``clk`` reset, with the returns held, and notes the tag of line 7 of
the twentieth stream of each slice. After a drain, a stray return with that
tag is sent to each slice, a second ``clk`` reset follows, and the same fill
is repeated with every base moved by 2^32 lines, so each line keeps its
channel and the slice gives the same pool lines (the run checks that the tag
repeats). By the Contracts with the neighbours section no return from
before the reset may act after it, and every line must leave with the data
of its own return. The mutated entry fills at once, and its line leaves
with the first fill's data::

    MISMATCH cycle 9195: mesh port 3 line 070c8fb1a403 carries wrong data (first word 1ecc161fc72196fe, expected 1e8e8231...)
    MISMATCH cycle 9195: mesh port 3 sent line 7 of stream 79 (base 070c8fb1a3fc stride 1 length 8, slice 3) at 070c8fb1a403 [request 9047, return -1, out -1 dmd 0] in order before its return

The slice's earlier record gave a reason for leaving mutant 92, that the
crossbar zeroes the tag of a slice that it does not serve. That is wrong:
``tag_next`` is zero then, but ``tag_reg`` is not clocked.

The sequence reaches entry 311 only because the twentieth stream of a slice
lands in slot 19 and a slice gives the same pool lines to the same fill. The
specification states neither, so a change of the slot or pool line choice
keeps the check but may no longer reach that entry. The bench-fault message
of the repeated tag shows the second case. The other entries that wait on
bank 3 are not reached by this sequence.

Survivors without a check
-------------------------

Mutant 10 (top) writes one entry's index and lap half a cycle early, with
the same values, because the commit index and the lap come from registers.
In the commit cycle the entry is empty, and every reader of its index or lap
is gated by the entry's state: the fill match waits on pending or promoted,
the head line is used by a skip only for a sent head, and the lookup's
window match needs a state other than empty. No output sampled at a rising
edge can change in a zero-delay simulation, so the mutant is a timing fault.
All eleven runs pass with it. This was not proved.

Mutants 17 (top) and 13 (slice) change the order in which a slice's streams
are picked for a request on channel 3. The specification sets no order here:
the Lines and streams section lets lines of different streams interleave
freely and puts the round-robin rule on in-order lines leaving at the mesh
port, and the Requests section states credits, the channel hash, the tag and
the order in the spine's queues, but not which of a slice's streams requests
first. The pick still grants one slot that offers, so no request is lost or
doubled. All eleven runs pass with either mutant.

Found on the way
----------------

The Resets section says that after a ring reset the ``clk`` copies of
``CONTROL`` follow the reset values within about 10 ``ring_clk`` cycles, but
not whether the count starts at the reset or at its release. The RTL starts
the copy only after the release, because the ring side of the handshake is
held in reset. A slice whose ``REQ_ENABLE`` was cleared therefore stays
stopped through a long ring reset. The resets run holds its ring reset for 8
``ring_clk`` cycles and counts from the release, and no check was written
for the other reading. This was found by reading the RTL, and the Resets
section of ``doc/interface.rst`` now says that the count starts at the
release.

Bench time
----------

The sign-off bench check (``--only design,bench -j 4``) passes at both
levels. No run was added, and the workload run's figures are unchanged
(3.967 returns and 3.965 releases a cycle, demand and promote latency 7).
The wall times are those of a shared machine:

=========  ==============  ==============  ===============  ===============
Run        Cycles before   Cycles after    Wall top (s)     Wall slice (s)
=========  ==============  ==============  ===============  ===============
workload   9,391           9,391           3.6              3.4
lookups    16,211          16,211          5.3              5.1
credits    6,595           6,595           2.3              2.1
poison     5,108           5,108           2.0              1.6
strides    5,517           5,517           1.8              1.8
ring       9,047           9,047           3.1              3.0
resets     6,767           9,945           3.4              3.2
collision  3,768           3,768           1.4              1.2
random     3,501           3,501           1.2              1.2
queue      721             721             0.2              0.2
pool       14,262          22,077          7.3              7.3
all        80,888          91,881          31.5             30.2
=========  ==============  ==============  ===============  ===============

Before the change the top's runs took 27.5 s in all on the same check.

Not run
-------

- The sign-off mutants check was not run with the new bench. The catches
  above come from single runs of the mutated netlists of the two sign-off
  runs, with ``+signoff_mutant``. The mutants that the resets and pool runs
  caught before (slice 3, 4, 5, 7, 16, 23, 24, 26, 93, 100 and 104, top 22,
  27, 29 and 99) were run again with the new bench and are still caught. The
  other runs did not change.
- The new checks were not run on the synthesized or routed netlists, and
  coverage was not measured again.
- The reasons for mutants 10, 13 and 17 rest on reading and on the passing
  runs, not on a proof.
