Clock edges of the clock gates
==============================

The top's sign-off mutant 10 survived the whole runs of release 1.0
(``runs/2026-12-23-release-1.0.rst``): the clock inverted at pin ``CLK`` of
the cell in ``u_slice2.u_desc_table.g_entry[30].u_index_gate``. The gate
then opens at the falling edge, so the entry's index and lap are written
half a cycle early with the same cycle's values. ``runs/2026-12-21-survivors.rst``
gives the reading of the RTL: in the commit cycle the entry is empty, and
every reader of its index or lap is gated by the entry's state, so no port
changes in a zero-delay simulation. The sign-off bench may look only at the
ports, so a better test of it has to be a check of the project's own.

The check
---------

``tb/clock_edge_watch.sv`` is bound into every ``cell_clock_gate``. It
records the time of each rising edge of the gate's source clock and fails a
rising edge of the gated clock at any other time, from the first rising
edge of the source clock on. ``make clock-edge`` (``scripts/clock_edge.py``)
runs each of the eleven runs of ``design.json``'s bench on the RTL with the
watch, on the simulator of ``tools/README.rst``, with the first clock's
period given last as the sign-off gives it. A run passes when the simulator
exits 0, the bench prints ``BENCH PASS`` and no ``BENCH FAIL``, and the
watch's closing line counts at least one gate and one gated rise and no
rise off the source clock's rising edge; a run without that line fails.

``make clock-edge-case`` runs the ``workload`` test with
``tests/cases/clock_edge/cell_clock_gate.v`` in place of
``rtl/cell_clock_gate.v``: the same cell, with its clock inverted in that
one instance, which is mutant 10. It passes only if the run fails by the
watch itself.

Results
-------

Commit ``03bc439``, the RTL of RTL freeze:

==================  ==========  =====================  ==========================  =======
Run                 Gates       Gated rises            Off the source clock's      Verdict
                                                       rising edge
==================  ==========  =====================  ==========================  =======
workload, seed 1    2,856       371,358                0                           pass
lookups, seed 2     2,856       104,656                0                           pass
credits, seed 3     2,856       180,149                0                           pass
poison, seed 4      2,856       130,949                0                           pass
strides, seed 5     2,856       69,754                 0                           pass
ring, seed 6        2,856       108,815                0                           pass
resets, seed 7      2,856       325,016                0                           pass
collision, seed 8   2,856       89,259                 0                           pass
random, seed 9      2,856       89,353                 0                           pass
queue, seed 10      2,856       19,468                 0                           pass
pool, seed 11       2,856       234,493                0                           pass
==================  ==========  =====================  ==========================  =======

The eleven runs took 54 s together at four threads. With mutant 10 the
``workload`` run still ends in ``BENCH PASS``, so the bench alone does not
see it, and the watch fails it with 26 early rises::

    ERROR: tb/clock_edge_watch.sv:40: clock edge: jujube_src_tb.dut.u_slice2.u_desc_table.g_entry[30].u_index_gate.u_clock_edge_watch: gated clock rose at 247520, its source clock last rose at 247044
    BENCH PASS
    clock edge: 2856 gates, 371357 gated rises, 26 off the source clock's rising edge
    clock edge case tests/cases/clock_edge/cell_clock_gate.v: caught (1 of 1 runs fail by the watch)

Given a simulator command that runs nothing (``SIMULATE=false``), both
targets fail: ``clock edge: FAIL (0 of 11 runs pass)`` and ``NOT CAUGHT``.

What it does not change
-----------------------

The sign-off ``mutants`` check runs only the sign-off bench, so it still
counts mutant 10 as a survivor (29 of 30 at the top, against a bar of 26).
The watch runs on the RTL in a zero-delay simulation: it finds a gate that
opens on the wrong edge of its own clock, not a late gated clock, which the
sign-off timing and ``make clock-skew`` judge. ``make clock-edge`` is part
of ``make check`` (CI) and of ``own-checks``.
