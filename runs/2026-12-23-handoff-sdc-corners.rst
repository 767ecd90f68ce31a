Hand-off constraints for each corner
====================================

The hand-off SDC of each level and mode was written at SS alone
(``runs/2026-12-23-handoff-views.rst``). Its port budgets count from the
register that the constraints' helper finds nearest the mean clock arrival,
and that register differs between corners, so at TT and FF the file gave
other slacks than the constraints it comes from, in places more setup slack,
and ``make check-handoff-sdc`` only noted those corners.

What changed
------------

- ``flow/handoff_sdc.tcl`` takes the corner from ``CORNER`` and writes
  ``<level>_<mode>_<corner>.sdc`` in a session with only that corner's cells,
  macro views and parasitics loaded. ``make views`` writes all twelve files
  (two levels, two modes, SS, TT and FF); the files without a corner in
  their name are gone.
- ``make check-handoff-sdc`` reads each corner's file at its corner and
  judges every corner as it judged SS: the same worst setup and hold slack
  as the source constraints to 0.001 ps, and no unmatched object.
- ``make check-views-cases`` has a seventh broken copy, ``sdc_corner``: the
  top's SS file for the functional mode read at TT.

Results
-------

Commit ``c0e33ed``, on the views of release 1.0 (layouts unchanged).
Worst slack in ps, hand-off file against source constraints, each at its
own corner; before, the SS file was read at every corner:

=========================  ====================  ====================  ====================
Level, mode, corner        Setup before          Setup now             Hold now
=========================  ====================  ====================  ====================
top func SS                32.122 / 32.122       32.122 / 32.122       26.384 / 26.384
top func TT                161.700 / 158.871     158.871 / 158.871     13.997 / 13.997
top func FF                226.955 / 223.810     223.810 / 223.810     2.422 / 2.422
top shift SS               5538.606 / 5538.606   5538.606 / 5538.606   26.384 / 26.384
top shift TT               5670.748 / 5688.704   5688.704 / 5688.704   13.997 / 13.997
top shift FF               5739.130 / 5743.299   5743.299 / 5743.299   2.422 / 2.422
slice func SS              8.711 / 8.711         8.711 / 8.711         28.569 / 28.569
slice func TT              204.369 / 204.354     204.354 / 204.354     17.803 / 17.803
slice func FF              258.570 / 257.529     257.529 / 257.529     8.548 / 8.548
slice shift SS             5555.777 / 5555.777   5555.777 / 5555.777   28.569 / 28.569
slice shift TT             5690.164 / 5685.437   5685.437 / 5685.437   17.803 / 17.803
slice shift FF             5765.895 / 5764.628   5764.628 / 5764.628   9.175 / 9.175
=========================  ====================  ====================  ====================

Hold before differed only in the slice's functional mode (17.553 against
17.803 at TT, 7.932 against 8.548 at FF). All 24 items of the check pass now
(``VIEWS PASS`` at both levels), against 8 judged before. All seven cases
fail as they must; the new one::

    == sdc_corner
    FAIL  views_jujube_src_sdc_func_TT_slack  setup 161.700 against 158.871, hold 13.997 against 13.997 ps (hand-off against source, at most 0.001 ps apart)
    VIEWS FAIL: 1 items

Not checked
-----------

- The files were read by the layout tool's timer only; no other timer read
  them.
- The timing models still cover the functional mode alone.
