The layouts rebuilt on a new machine, and the slice's whole run again
=====================================================================

This record covers a session that began on a new machine: the build folder
of ``runs/2026-12-22-top-signoff.rst`` was gone, so both levels were built
again from the committed files of ``25cc993``, and the slice's whole sign-off
run was made again on the result. The top's whole run, which needs about
four hours after the slice's, did not fit into what was left of the session
and was not started.

Rebuild
-------

``make -j3 route gds views routed-pictures`` on an empty build folder, with
the flow's pinned four threads a stage, from 15:14 to 15:32 (18 minutes for
synthesis, placement, the clock tree, routing, the ECO, fill, the GDS merge,
the slice's views and the pictures of both levels). Every result came out
byte for byte the same as the one that the last records judged (SHA-256,
first 12 digits):

=================================  ================  =================
File                               Last records      This rebuild
=================================  ================  =================
slice ``10_finish.v``              ``572562bc944a``  ``572562bc944a``
slice ``10_finish.def``            ``0e9f7dd7b48f``  ``0e9f7dd7b48f``
slice ``src_slice.gds``            ``16711d8b3446``  ``16711d8b3446``
slice ``synth.v``                  ``a01dd5edc985``  ``a01dd5edc985``
slice ``views/src_slice.lef``      ``cac2c99b2151``  ``cac2c99b2151``
top ``10_finish.v``                ``c800b2e73d93``  ``c800b2e73d93``
top ``10_finish.def``              ``e2149b2b2ae2``  ``e2149b2b2ae2``
top ``jujube_src.gds``             ``a20a7267ba06``  ``a20a7267ba06``
=================================  ================  =================

So the sign-off figures of ``6eac7f8`` in the last record stand for the
layouts that the current commit builds.

The slice's timing views are written one corner a session (``make views``
runs ``flow/views.tcl`` once for each of SS, FF and TT), so the fast view
holds only the fast corner's clock-to-output; the top's ``corners`` check,
which compares the views, passed in the last record's run.

The slice's whole run
---------------------

``signoff run signoff/src_slice.toml -j 8 --record``, alone on the machine,
from 15:40 to 17:20 (100 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    6 of 6 items passed, 83 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  crossings    5 of 5 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 305 s
    ERROR rtl          0 of 1 items passed, 434 s
            error run: read_verilog: yosys exited with -9: no output; ...
            read_slang: yosys exited with -9: no output; ...
    PASS  lvs          7 of 7 items passed, 584 s
    ...
    PASS  slack        42 of 42 items passed, 1046 s
    PASS  corners      11 of 11 items passed, 1047 s
    PASS  bench        15 of 15 items passed, 1781 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  ir           2 of 2 items passed, 3538 s
    PASS  mutants      2 of 2 items passed, 3739 s
    PASS  sdc          21 of 21 items passed, 4477 s
    SIGNOFF FAIL src_slice (not signed off): 26 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl check did not run. The kernel's out-of-memory killer stopped both of
its Yosys processes, at 16.0 GB and 24.6 GB resident (``dmesg``: "Out of
memory: Killed process ... (yosys.bin)", about 15:45 and 15:47), while the
run's other checks held the rest of the machine's 47 GB. The same check on
the same RTL passed in the slice's whole run of the last session, on the
same thread count; which checks overlap in time, and so how much memory they
take together, differs from run to run. This is a failed sign-off run, not
a pass, and the slice stays without a whole run that says PASS in this build
folder. ``runs/signoff.csv`` did not change: the run wrote no figures into
it. The figures that it measured are those of the last record: setup
+13.7 ps at SS, hold +8.4 ps, 54,705 timed endpoints, 68,466 synthesized
cells, 89.4 mW, 0.92 m of wire, 3.967 returns a cycle.

The rtl check alone, and the top's levels check
-----------------------------------------------

Not run. It needs a whole run of the slice that says PASS, and this
session's slice run failed. After that run, the rtl check alone was started
into a folder of its own (``signoff run signoff/src_slice.toml --only rtl
-j 8 --out build/signoff/src_slice_rtl``) under a 15-minute limit, from
17:23 to 17:38. It had not ended when the limit stopped it, with no new
out-of-memory kill, so it decided nothing: the rtl check on this machine is
undecided, not passed. The next session starts with the slice's whole run,
alone, and watches its memory; the top's whole run follows it.

What stays open
---------------

- A whole run of the slice that says PASS in the build folder (its rtl
  check was stopped by the out-of-memory killer here), then a whole run of
  the top after it (about four hours, alone on the machine), so that its
  levels and goals checks judge the pair in a sign-off run.
- The sustained workload's 3.967 returns a cycle against 4, in
  ``signoff/pending``.
- Hold at the top is thin: +0.6 ps at FF in the last whole run, inside the
  spine.
