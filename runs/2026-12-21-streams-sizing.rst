STREAMS sizing from the first synthesis
=======================================

The plan asks for ``STREAMS`` to be set from the first synthesis of the full
RTL, so that the four slices and the spine come nearest the planned total of
about 300,000 cells. The first slice synthesis at the planned 28 streams gave
92,764 cells, which with the spine's 33,980 makes about 405,000, so the
count had to come down.

We synthesized the slice at several values of ``STREAMS`` with the flow's own
synthesis script and settings (SS libraries, the functional SDC, registers
kept), changing only the parameter's default in a scratch copy. The first
series ran on commit ``1da6ae1``. The slice's RTL then moved on (clock gates
on the window and slot fields, a registered install decode), so the series
was repeated on the finished slice at commit ``b9efcca``, and the choice
rests on that one.

=========  =========  ==========  ==========  ========================
STREAMS    Cells      Registers   Area um2    Four slices and spine
=========  =========  ==========  ==========  ========================
12         43,268     8,628       18,225      207,100
22         64,733     11,648      21,161      292,900
23         67,687     11,950      21,439      304,700
28         77,808     13,460      22,866      345,200
=========  =========  ==========  ==========  ========================

The spine synthesizes to 33,980 cells. The slice grows by about 2,150 cells
per stream over a base of about 17,500, which is the pool, the stream
buffer's port logic, the arbiter and the ring station. 23 streams comes
nearest 300,000 (304,700 against 292,900 at 22), so ``STREAMS`` is now 23,
within the accepted range of 12 to 32. The slice then comes to 67,700 cells,
close to the 67,000 that the plan estimated at 28 streams: each stream costs
more than planned, mostly in the descriptor table's windows.

On commit ``1da6ae1`` the counts were 48,487 at 12, 65,916 at 19, 68,978 at
20 and 88,114 at 28 streams.

Synthesis estimated the 952 ps clock met at every size, by 0 to 6 ps on its
own layout estimate. Its log lines are kept with the tool notes in
``tools/README.rst``.
