The slice's whole run with the final bench, and the top's ir again
==================================================================

This record covers two sign-off runs on the layouts of release 1.1, made in
the build folder of ``runs/2026-12-24-release-1.1.rst`` with the same hashes
(slice ``synth.v`` ``7206581592ee``, ``10_finish.v`` ``51723e17014b``, DEF
``eb7b22c6dcb0``, GDS ``ad39d632f466``; top DEF ``4a5327b06e2c``, GDS
``07f7e66ca276``), so nothing was laid out again. The pictures are those of
the release 1.1 record.

.. image:: images/src_slice_release-1.1.png
   :width: 320
   :alt: the routed slice of release 1.1 (DEF eb7b22c6dcb0), the layout that this run judged

The slice's whole run
---------------------

``signoff run signoff/src_slice.toml -j 8 --record`` on commit ``442b320``,
whose bench is that of ``0915f76``. The slice's earlier whole run on these
layouts used the bench of ``d5e5822``. It ran from 15:32 to 17:07 (1 hour 35
minutes), beside the top's ``--only ir`` run below, and said SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 1090 s
    PASS  lvs          7 of 7 items passed, 1314 s
    PASS  slack        42 of 42 items passed, 1519 s
    PASS  bench        15 of 15 items passed, 1972 s
    PASS  coverage     3 of 3 items passed, 2068 s
    PASS  gatesim      22 of 22 items passed, 3434 s
    PASS  drc          3 of 3 items passed, 3763 s
    PASS  mutants      2 of 2 items passed, 4135 s
    PASS  sdc          21 of 21 items passed, 4767 s
    PASS  routing      6 of 6 items passed, 5348 s
    PASS  ir           2 of 2 items passed, 5476 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the ``record`` check writes the figures in place of
comparing them, so 28 checks pass where the run without it passed 29. Its
figures are those of the earlier whole run: setup +26.0 ps and hold +7.7
ps, 68,686 synthesized cells, 89.36 mW, coverage 100% of lines and
branches, mutants 30 of 30 and control 20 of 20, drop 0.567% on VDD and
0.517% on VSS. They now stand as the slice's rows of ``runs/signoff.csv``,
which held release 1.0's until this run.

The top's ir check again
------------------------

``signoff run signoff/jujube_src.toml --only ir -j 8`` on the same commit,
with sign-off version 1.6d, from 15:26 for 2,356 s, tried the ``tool:`` row
again and gave the figures of the top's whole run::

    OPEN  ir           0 of 2 items passed, 2356 s
            fail drop/VDD: 3.4716 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153) [open: tool: ...]
            fail drop/VSS: 4.1554 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769) [open: tool: ...]
            note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

The row stays open in ``signoff/pending`` with its reason, and
``make ir-spread`` stands in as before. No other check of the top was run.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of ``ab7d80b``, with an empty environment and
an empty ``HOME``, exited 0 after 2,303 s. Its ``workload-seeds-case`` saw
the script fail on the cut-short log, as it must, and ``ring-copy-case`` and
``mutant-proof-case`` failed as they must. Commits after ``ab7d80b`` change
only this record.
