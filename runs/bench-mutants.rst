Testbench, mutants and coverage
===============================

Run: ``signoff run signoff/pheasant_bru.toml --only lock,design,bench,mutants,coverage``
on commit 74efbd9 (``NUM_TAGS`` = 80), default mutant seed.

The first bench on the RTL found two faults. The dependency matrix wrote a
take's column with the live set of the cycle after the take, so a tag taken
the cycle before a recovering tag was freed by a contradictory correct report
escaped the kill (runs ``younger_clear`` and ``same_rob``). The column now
takes the live set of the take cycle. The second failure, restore outputs that
did not hold with ``test_mode`` high, was a gap in the specification: the
outputs are now undefined while ``test_mode`` is high, and the run holds it
low.

The first mutant draw caught 20 of 30. The bench then gained sweeps of every
matrix bit both ways, every tag freed from every link alone, both ROB wraps,
more reset phases, exact register accesses under traffic and an exact
acknowledge fall time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - bar
   * - general mutants caught
     - 28 of 30 (93.3%)
     - 85%
   * - control mutants caught
     - 18 of 20 (90%)
     - 70%
   * - lines covered
     - 221 of 221 (100%)
     - 90%
   * - branches covered
     - 58 of 58 (100%)
     - 90%
   * - CPU time of the twelve runs
     - 1.06 s
     - 40 s

A second draw (``--seed 2``) caught 29 of 30 and 19 of 20.

After the second review (commit 4af059e), the bench gained the
rename-to-queue scoreboard and the runs ``clear_reuse``, ``blind_request``
and ``reg_reset_short``, which absorbed ``tag_pressure``, ``random`` and
``reg_reset``. The same command on 4af059e, with the default seed and four
threads, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - result
     - bar
   * - general mutants caught
     - 28 of 30 (93.3%)
     - 85%
   * - control mutants caught
     - 18 of 20 (90%)
     - 70%
   * - lines covered
     - 232 of 232 (100%)
     - 90%
   * - branches covered
     - 61 of 61 (100%)
     - 90%
   * - CPU time of the twelve runs
     - 1.5 s
     - 40 s

The four survivors of that draw are the first four of the table below.

Survivors
---------

No test that the specification allows reaches these, so they stand as known
weak spots of the bench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no test catches it
   * - counter clock gate enable stuck at 1 (``bru_csr``)
     - the counter reloads its own value, which costs only power
   * - counter range compare, address bit 3 inverted (``bru_csr``)
     - reads and writes of all sixteen addresses, with every counter above
       zero, still return the specified values
   * - free-list pointer group 37 without its reset (``bru_flptr_store``)
     - the pointers are undefined after a core reset and are never read
       before they are written
   * - ``csr_rdata`` reloaded while the synchronized acknowledge is high
       (``bru_csr_port``)
     - the hold register does not change in that window
   * - bit 29 of a 32-bit counter (seed 2)
     - reaching it takes 2\ :sup:`29` events
   * - write data register loaded while ``csr_req`` is low (seed 2)
     - the core side reads it only while the request is high and the data
       stable
