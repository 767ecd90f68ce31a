The sustained workload over 16 seeds
====================================

The sign-off bench runs the ``workload`` test at seed 1 only. The workload is
random (stream bases, lengths and strides, lookups, the scheduler model's
latencies and the mesh stop's credit delays), so one seed's rates do not say
what the workload gives. This record holds the test at seeds 1 to 16.

The run
-------

``make workload-seeds`` on commit ``4714b4a`` (RTL of release 1.1, bench of
``0915f76``), which runs the bench's ``workload`` test on the RTL once a seed
with the sign-off's period of 0.952 ns. Each rate is counted by the bench
over its 6,000-cycle window. All 16 runs printed BENCH PASS and all four
figure lines. It took 3 minutes 53 seconds. The table is the script's
``build/checks/workload_seeds/seeds.txt``::

    seed  returns/cycle  releases/cycle  demand latency  promote latency
       1          3.967           3.965               7                7
       2          3.960           3.960               7                7
       3          3.949           3.948               7                7
       4          3.945           3.945               7                7
       5          3.916           3.915               7                7
       6          3.922           3.922               7                7
       7          3.951           3.951               7                7
       8          3.947           3.947               7                7
       9          3.944           3.946               7                7
      10          3.944           3.943               7                7
      11          3.950           3.950               7                7
      12          3.950           3.951               7                7
      13          3.971           3.967               7                7
      14          3.950           3.949               7                7
      15          3.957           3.957               7                7
      16          3.947           3.945               7                7
    workload-seeds: 16 seeds; returns per cycle mean 3.948, 3.916 to 3.971; releases per cycle mean 3.948, 3.915 to 3.967; longest demand latency 7, promote 7 cycles

Result
------

- Returns: 3.948 a cycle on average, 3.916 to 3.971 over the 16 seeds,
  against the required 4. The target is missed at every seed, and it stays
  listed in ``signoff/pending``. Seed 1, which the sign-off runs, gives
  3.967; 14 of the 16 seeds give less.
- Releases: 3.948 a cycle on average, 3.915 to 3.967, against at least 3.6.
  The target is met at every seed.
- Demand lookups were answered within 7 cycles and promoted lines reached
  the mesh port within 7 at every seed, against 9 and 11.

``make workload-seeds-case`` judges a copy of seed 1's log whose returns
figure line is cut short (``tests/cases/workload_seeds``); the script fails
on it, as it must.

The rates here are the bench's, with its scheduler model's return policy
(``tb/README.rst``). The workload was not run at more than 16 seeds.
