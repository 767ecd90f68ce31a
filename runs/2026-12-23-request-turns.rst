Request turns on one channel
============================

Two mutants of the request pick survived the last sign-off runs, because
the specification left the order of the pick open and gave no bound on a
stream's wait. Both change slice 0's turns on channel 3: ``13`` of the slice
(``round_robin.v`` line 14, ``above[15]`` stuck at 0, so slot 15 is left out
of the slots after the previous grant) and ``17`` of the top (line 11,
``through[2]`` inverted, so slot 2 comes first whenever the previous grant
lies at or above it). The RTL is that of commit ``4a0e322``, with the bench
and specification changes below, which landed together after these runs.

The bound
---------

The slice makes one request a cycle. Each channel has a round-robin pick
over the slots that offer a line on it, and the four picks share one
register, the slot of the slice's last request on any channel. The pick
takes the first offering slot after that slot, wrapping round. A slot ``s``
that offers on channel ``c`` is therefore passed over by a request on ``c``
exactly when another slot offering on ``c`` lies between the last request's
slot and ``s``.

While every request of the slice goes to ``c``, each request moves the
starting point forward and never past ``s``, so every other slot is requested
at most once before ``s``. With 23 slots that is at most 22 requests. A
request on another channel puts the starting point at its own slot, which
can lie anywhere, and the count starts again. With ``s`` in slot 0 waiting
on channel 3, requests that alternate between slot 1 on channel 0 and slot 2
on channel 3 pass it over for as long as they go on, and the credit rule
(most credits, lower channel on a tie) alternates two channels by itself
while their credits come back at the same rate. There is no bound in cycles
either, because a channel's credits come back only as the scheduler takes
its requests. The Requests section of the specification now says all of
this.

A scratch copy of the bench bound a counter to every slice's request
generator. It counted, for each slot, the requests on its channel that went
to other slots while the slot offered there without a break (credit
included). The bench's own traffic already goes well past 22:

==============  =============================  ===================================
Run             Most passes of one slot,       Most passes within a run of
                slices 0 to 3                  requests on one channel
==============  =============================  ===================================
``workload``    51, 54, 53, 69                 4
``resets``      75, 60, 61, 78                 4
``poison``      70, 47, 44, 52                 4
``credits``     29, 43, 51, 28                 3
==============  =============================  ===================================

The check
---------

The reference model now has a turn check on one channel
(``check_turn`` in ``tb/src_model.sv``). A stream that is surely ready on that
channel (next line on it, window and every pool bank of its slice well
short of full) must be requested before any other stream of its slice is
requested twice. Before its first request the stream's slice is not known,
so its wait fails only when every slice has requested some stream twice,
counted from 64 cycles after the install. A request on another channel ends
every wait in its slice.

The ``credits`` run drives the check with ``request_turns``, once for each
channel. It installs 128 streams of 8 lines, each with a stride and low
address byte that keep all 8 lines on the channel, so every slot of every
slice fills and every request goes to that channel. On the RTL each channel
gives::

    896 waits checked after a request, 16010 requests of other streams during them, at most 22 in one; 1 first requests checked

The run grows from 6,595 to 11,157 cycles, and from 2.9 s to 3.4 s. Both mutants were
first applied by hand to a copy of the RTL, in slice 0 only, and the
``credits`` run fails on each::

    MISMATCH cycle 5586: stream 472 waited for its first request on channel 3 while every slice requested one of its streams twice
    MISMATCH cycle 5488: stream 419 of slice 0 was requested twice on channel 3 while stream 411 waited there with its line 5

Results
-------

Sign-off's mutant draw repeated, with the same 50 mutants under the same
numbers and changes at both levels, so the runs compare one for one.

=======  ==============  =================  ===================  ========================
Level    Mutant          Before             After                Caught by
=======  ==============  =================  ===================  ========================
slice    13              survived           caught               ``test=credits,seed=3``
top      17              survived           caught               ``test=credits,seed=3``
slice    all drawn       29 of 30           30 of 30
slice    control         20 of 20           20 of 20
top      all drawn       28 of 30           29 of 30
top      control         20 of 20           20 of 20
=======  ==============  =================  ===================  ========================

Top mutant 10 (a clock gate's clock pin inverted in slice 2) still survives.
No other mutant changed between survived and caught. Some changed between
caught and hung, or were caught by another run, which counts the same.

================================================================================  ======  ==========
Command (``--out`` in a folder outside the repository)                            Result  Time
================================================================================  ======  ==========
``signoff run signoff/src_slice.toml -j 4 --only bench --out bench_slice``        PASS    143 s
``signoff run signoff/jujube_src.toml -j 4 --only bench --out bench_top``         PASS    162 s
``signoff run signoff/src_slice.toml -j 4 --only bench,mutants --out mut_slice``  PASS    613 s
``signoff run signoff/jujube_src.toml -j 4 --only bench,mutants --out mut_top``   PASS    1,596 s
================================================================================  ======  ==========

Not checked
-----------

The check covers only the case that the specification bounds, a slice
whose requests all go to one channel. The order of the pick when channels
change is stated but not checked, because the spine's queues hide at the
pins the order of one slice's requests on different channels. Readiness is
judged at the pins with margins (a window of at most 12 held lines, at most
48 held lines in any bank, 64 cycles from install to the first counted
request), so a wait that comes near those limits is not checked. On the RTL
only 0 to 3 first requests a channel come later than 64 cycles after their
install, so mutant 13 is caught by one first wait. The by-hand mutants were
placed in slice 0 only, and gate-level simulation, coverage and the other
sign-off checks were not run.
