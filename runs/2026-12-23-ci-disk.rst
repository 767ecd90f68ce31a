CI on a full disk, and the top's ir row tried again
===================================================

The CI run on ``d178995``
-------------------------

The CI run on ``d178995``, the commit that ended the previous session,
failed with exit 2 after 1,333 s. The layout step that writes the top's
extracted wires for its ECO stopped on the disk::

    [ERROR RCX-0171] cannot write build/jujube_src/9_eco_routed.spef: No space left on device (os error 28)
    make: *** [Makefile:88: build/jujube_src/9_eco.odb] Error 1
    SIGNOFF FAIL jujube_src (not signed off): 4 passed; failed: mutants; not run: ...

The lock, design, bench and coverage checks of the top passed in that run.
Its ``mutants`` check failed as well. Its own report was not kept, so the
cause of that failure was not read; the same check passed on the same RTL
and bench in the CI run below and in the release run.

At the start of this session the machine's disk had 4.1 GB free. The
build folders of the session before held 43 GB: the working build (19 GB,
with older sign-off runs), the release clone's build (18 GB, the whole runs
of ``runs/2026-12-23-release-1.0.rst``), a clone for a CI trial (5.3 GB) and
scratch folders. The swap files, which the top's whole run needs, take
another 73 GB. CI builds in its own checkout on the same disk, so what the
session leaves there is taken from CI.

What changed
------------

- The working build, the CI trial and the scratch folders were deleted, and
  the release build became the working build, so the layouts and sign-off
  runs of release 1.0 are kept.
- ``.ci/run`` prints the space free for ``build/`` before it starts, and
  warns below 8 GB.
- The session ends with the two extra swap files removed (40 GB), which
  leaves the one of 32 GB; the top's whole run used up to 28 GB of swap
  beside the 47 GB of memory.

The CI run on a clean clone
---------------------------

``.ci/run`` on a clean clone of ``03bc439`` under ``/var/cache``, with
``env -i`` and an empty ``HOME``, exited 0 after 1,817 s. The clone's size,
read every 30 s, peaked at 5.8 GB. The top's functional checks in that run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 1666 s
    GATE PASS
    equivalence jujube_src: PASS
    clock edge: pass (11 of 11 runs pass)

The lock check is not applicable in a clone outside the project's workspace;
CI's own checkout passed it in the failed run above.

The same run on a clean clone of ``ad308db``, after the hand-off SDC per
corner, exited 0 after 1,402 s, again with 5.8 GB at its peak. Its routed
netlists and the top's DEF had the hashes of release 1.0 (top netlist
``c800b2e73d93``, slice netlist ``572562bc944a``, top DEF ``e2149b2b2ae2``,
the first twelve digits of each SHA-256). The commits after ``ad308db``
change only documents.

The top's ir row tried again
----------------------------

The sign-off command is still 1.6d. ``signoff run signoff/jujube_src.toml
-j 8 --only ir`` on the layouts of release 1.0, into its own folder, took
21 minutes and gave the same figures as the release run::

    OPEN  ir           0 of 2 items passed, 1266 s
            fail drop/VDD: 3.4734 % (at most 2), 24.3 mV at u_slice1 (427.815, 306.153) [open: tool: ...]
            fail drop/VSS: 4.1577 % (at most 2), 29.1 mV at u_slice1 (427.815, 305.769) [open: tool: ...]
            note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

The 'tool:' row in ``signoff/pending`` stands unchanged, and ``make
ir-spread`` stays its stand-in (1.31% and 1.44%, ``runs/2026-12-22-whole-pair.rst``).
No layout changed, so ``ir-spread`` was not run again.

Not done
--------

- The hold at the top stays at +0.6 ps at FF: nothing was laid out again.
- The CI failure's ``mutants`` report was not read, as said above.
