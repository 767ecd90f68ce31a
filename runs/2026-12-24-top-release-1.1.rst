The top's whole run on release 1.1
==================================

This record covers the top's whole sign-off run on the layouts of release
1.1, which the session before had stopped without a verdict
(``runs/2026-12-24-release-1.1.rst``). The build folder of that session was
still in place, with the same hashes (slice ``synth.v`` ``7206581592ee``
and ``10_finish.v`` ``51723e17014b``, top ``synth.v`` ``f9428ac55651`` and
``10_finish.v`` ``b747c3d441d6``), so nothing was laid out again. The
pictures are those of the release 1.1 record, from the same DEF files.

.. image:: images/jujube_src_release-1.1.png
   :width: 480
   :alt: the routed top of release 1.1 (DEF 4a5327b06e2c), the layout that this run judged

The run
-------

``signoff run signoff/jujube_src.toml -j 8 --record`` on commit ``f044699``
(bench of ``0915f76``), with 40 GB of swap added and nothing heavy beside it
for its first 3 hours 23 minutes (only the mutant checks of a few seconds
below). It ran from 05:22 to 09:39
(4 hours 17 minutes) and said SIGNOFF OPEN, with only the two listed rows
open::

    PASS  equiv        6 of 6 items passed, 228 s
    PASS  bench        16 of 16 items passed, 260 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 333 s
    PASS  gatesim      22 of 22 items passed, 1105 s
    PASS  power        5 of 5 items passed, 3718 s
    PASS  lvs          7 of 7 items passed, 4099 s
    PASS  slack        42 of 42 items passed, 4448 s
    PASS  mutants      2 of 2 items passed, 5315 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 10 (all): rtl/cell_clock_gate.v:9: ... inverted at pin CLK of
            u_slice2.u_desc_table.g_entry[30].u_index_gate.u_icg
            note: survivor 98 (control): rtl/ring_station.v:196:
            u_slice2.u_ring_station.status_request_seen_low stuck at 1 ...
    OPEN  ir           0 of 2 items passed, 9390 s
            fail drop/VDD: 3.4716 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153) [open: tool: ...]
            fail drop/VSS: 4.1554 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 9492 s
    PASS  sdc          22 of 22 items passed, 14143 s
    PASS  routing      6 of 6 items passed, 15446 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_returns_per_cycle: 3.967 (at least 4) [open: 3.967 against 4 in the kept design, ...]
            note: all_levels_cells = 3.0766e+05, with no bound
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN jujube_src (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ================  ================
Figure                      Release 1.0       Release 1.1
==========================  ================  ================
setup slack (SS)            +26.7 ps          +73.6 ps
hold slack                  +0.6 ps           +7.9 ps
synthesized cells (spine)   34,029            34,080
timed endpoints             66,722            66,730
cell area (spine)           9,854.8 um2       10,504.3 um2
wire length                 1,324,820 um      1,316,410 um
power                       422.9 mW          423.2 mW
IR drop, VDD and VSS        3.47%, 4.16%      3.47%, 4.16%
mutants, control mutants    29 of 30, 20/20   29 of 30, 19/20
die area                    212,874.6 um2     212,874.6 um2
==========================  ================  ================

The run wrote the top's rows of ``runs/signoff.csv``. The slice's rows
there are still those of release 1.0's recorded run, since the slice's whole
run of release 1.1 was made without ``--record``.

Two yosys processes of the mutants check took 17 GB each near the start,
and up to 27 GB of swap was in use, so the first hour ran slowly. The sdc
check's audits then ran one after another on one thread each (shift SS from
06:42 to 07:58, func SS from 07:58 to about 09:18), which is most of the
difference from release 1.0's 2 hours 17 minutes. From 08:45 a ``--only``
run of the slice shared the machine with that last audit (below).

The ``ir`` row was tried again, as the sign-off command's notes ask of every
'tool:' row, and gave the same figures as on release 1.0's layouts
(3.4734% and 4.1577% then), so the row stands, with its spread figure
brought up to date in ``signoff/pending``.

The top's control mutant 98
---------------------------

The draw leaves control mutant 98 alive, as in the stopped run: slice 2's
``status_request_seen_low`` is set in every ``ring_clk`` cycle out of reset,
without its condition. ``make mutant-proof`` (``036141c``) writes that
mutant of ``rtl/ring_station.v`` and proves it equivalent to the station at
the station's own ports, from a reset of both domains with the clocks
ticking independently and later resets of either free::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free (not paired one to one), assuming the run starts from a reset, no tick of any clock counted: rst=1, ring_rst=1, all at once; control_rule: off (glitches on clocks and resets are not looked for)
    mutant proof seen-low-set: equivalent (exit 0)

``make mutant-proof-case`` holds the flag at 1 through the ring reset as
well, as the station of ``017e15a`` behaved, and the check finds the
difference at ``ring_out`` after a second ring reset::

    Verdict: NOT-EQUIVALENT (exit 1)
    mutant proof seen-low-held: different (exit 1)

So no bench case at the top's ports can catch mutant 98. Mutant 10 is
caught by ``make clock-edge``, as before.

The slice's bench-dependent checks with the final bench
-------------------------------------------------------

The slice's whole run of release 1.1 (SIGNOFF PASS) used the bench of
``d5e5822``; ``0915f76`` added one case, a RETURNS read of slice 2 after a
ring reset. ``signoff run signoff/src_slice.toml -j 6 --only
bench,coverage,gatesim,mutants`` with its own output folder, from 08:45 to
09:11, passed each of them::

    PASS  bench        15 of 15 items passed, 316 s
    PASS  coverage     3 of 3 items passed, 464 s
    PASS  gatesim      22 of 22 items passed, 1159 s
    PASS  mutants      2 of 2 items passed, 1522 s
    SIGNOFF PARTIAL src_slice (not signed off): 4 passed; not run: ...

The mutants check caught 30 of 30 and 20 of 20. This is no sign-off run:
the slice's verdict stays that of its whole run with the earlier bench.

The project's drop checks
-------------------------

Run on this run's report and the slice's whole run of release 1.1:

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``make ir-spread``         PASS: VDD 1.365%, VSS 1.497% at the top against 2%
                           (0.707% and 0.668% at the slices); 423.2 mW in all, each
                           slice 89.4 mW
``make ir-sum-spread``     PASS: VDD 0.567% + 0.707% = 1.274%, VSS 0.517% + 0.682% =
                           1.198%, against 3%
``make ir-sum``            FAIL, as listed: VDD 0.567% + 3.472% = 4.039%, VSS 0.517% +
                           4.155% = 4.672%
=========================  ==========================================================

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of ``9081f03`` under ``/var/cache``, with
``env -i`` and an empty ``HOME``, ran from 09:45 to 10:29 and exited 0
after 2,602 s, the clone at 5.3 GB at its end. Among its lines::

    mutant proof seen-low-set: equivalent (exit 0)
    mutant proof seen-low-held: different (exit 1)
    ring copy rtl: pass (exit 0, 9 results, 0 errors)
    ring copy case: FAIL (exit 1, 9 results, 33 errors)
    clock edge: pass (11 of 11 runs pass)
    PASS  mutants      2 of 2 items passed, 2340 s
    CI rc=0 after 2602 s

The commits after it change only records, documents and the reason text of
the ir row in ``signoff/pending``.

Not run
-------

The slice's whole run was not made again with the final bench; only the
four checks above. The other own checks were run on these layouts in the
session before (``runs/2026-12-24-release-1.1.rst``) and not again.
