The top's whole sign-off run on the final layout
================================================

This record covers the first whole sign-off run of the top that ran to its
verdict, on the layout of ``6eac7f8`` (the one that the current commit
builds; see ``runs/2026-12-21-top-grid.rst`` for how it came about), and
what its two failures came from.

.. image:: images/jujube_src_signoff.png
   :width: 480
   :alt: the routed top of 6eac7f8, the layout that this run judged

Build folder
------------

The build folder from the last session was still there, and its files were
the ones named in the last record: the slice's routed netlist, DEF, GDS and
synthesized netlist, the top's routed netlist, DEF and GDS, and the slice's
abstract all had the same SHA-256 as before (``572562bc944a``,
``0e9f7dd7b48f``, ``16711d8b3446``, ``a01dd5edc985``, ``c800b2e73d93``,
``e2149b2b2ae2``, ``a20a7267ba06`` and ``cac2c99b2151``, first 12 digits).
Nothing was rebuilt.

The run
-------

``signoff run signoff/jujube_src.toml -j 8 --record``, alone on the machine,
from 03:51 to 07:56 (4 hours 5 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  design       14 of 14 items passed, 157 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  bench        16 of 16 items passed, 287 s
    PASS  rtl          6 of 6 items passed, 304 s
    PASS  crossings    5 of 5 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 800 s
    PASS  placement    4 of 4 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 1848 s
    PASS  lvs          7 of 7 items passed, 3036 s
    PASS  parasitics   3 of 3 items passed, 3991 s
    PASS  electrical   13 of 13 items passed, 3992 s
    PASS  slack        42 of 42 items passed, 3995 s
    PASS  corners      11 of 11 items passed, 3995 s
    PASS  grid         7 of 7 items passed, 4229 s
    PASS  power        5 of 5 items passed, 4602 s
    PASS  drc          3 of 3 items passed, 8245 s
    PASS  exceptions   3 of 3 items passed, 13105 s
    PASS  clocks       13 of 13 items passed, 13106 s
    PASS  constrained  19 of 19 items passed, 13106 s
    PASS  sdc          22 of 22 items passed, 13115 s
    PASS  ir           2 of 2 items passed, 13597 s
    PASS  macros       7 of 7 items passed, 13601 s
    PASS  routing      6 of 6 items passed, 14666 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail src_slice: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR goals        3 of 5 items passed, 0 s
            error all_levels_cells: this run measured no figure all_levels_cells; ...
            fail bench_returns_per_cycle: 3.967 (at least 4) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jujube_src (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Most of the time went to the timing audit behind exceptions, clocks,
constrained and sdc: one thread, 72 minutes in the func mode (05:08 to 06:20) and 62 in the
shift mode (06:27 to 07:29), each over some 100,000 lines of its table. The
DRC check read 435 of the die's 2,173 windows.

Why levels and goals failed
---------------------------

The levels check wants a whole run of the slice, saying PASS, on the same
GDS and RTL, in the slice's own folder under ``build/signoff``. The slice's
whole run on ``9070423`` had said PASS on this very GDS, but the last
session then ran the slice's ``ir`` check alone (``--only ir``) without an
``--out`` of its own, and that run emptied the whole run's folder and left
a ``PARTIAL`` report there. So the levels check found no whole run of the
slice. The goals check then had no ``all_levels_cells``, which the levels
check measures, and stopped on that item with an error. Its other failure
is the listed miss ``bench_returns_per_cycle`` (3.967 against 4), which is
in ``signoff/pending``.

Neither is a fault of the layout. The slice's whole run was then made again
into its own folder on the same layout (``signoff run signoff/src_slice.toml
-j 8 --record``, from 08:21 to 09:43, 82 minutes, of which the timing audit
took most)::

    SIGNOFF PASS src_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's levels and goals checks were not run against it in this session:
a whole run of the top after it, in the same build folder, is the next step
(about four hours).

Figures
-------

From the run's report, ``build/signoff/jujube_src/report.json``:

==========================  ===========================================
Figure                      Top
==========================  ===========================================
setup slack                 func: +26.7 ps at SS, +155.8 at TT, +219.9
                            at FF; shift: +5.58 ns at SS
hold slack                  +0.6 ps at FF, +11.8 ps at TT, +25.5 ps at
                            SS, the same in func and shift
timed endpoints             66,722; 12 exceptions over 226 endpoints
clock latency, skew         564 ps (scan_clk at SS), 228 ps over the
                            top's own registers; port skew 209 ps;
                            clock slew 36.2 ps
power (workload, TT)        65.2 mW of the top's own cells (6.4 mW in
                            the clock, 0.011 mW leakage); the slices'
                            power is not in it
static IR drop              1.31% (9.2 mV) on VDD, 1.39% (9.75 mV)
                            on VSS, against 2%, both at a clock buffer
                            just north of the notch
routing                     1.325 m of wire, 750,683 vias, no router
                            markers
DRC                         0 judged (358,492 markers in 17 rules that
                            stock blocks break too)
mutants                     28 of 30 (93.3%), control 20 of 20
coverage                    100% of lines and branches
==========================  ===========================================

The two surviving mutants are the top's ``10`` and ``17``, the same as in
every run since ``runs/2026-12-21-survivors.rst``. The mutants check's proof
that they differ from the design was not tried: the kernel's out-of-memory
killer stopped its Yosys at about 25 GB, beside the run's own 15 GB (the
machine has 47 GB), and the check noted it. Hold at FF is thin: the worst
path is inside the spine, ``u_ret_xbar.channel_data[1850]`` to
``u_ret_xbar.g_slice[3].tag_reg[4]``.

``--record`` wrote the top's 20 figures into ``runs/signoff.csv``, which
held only the slice's before.
