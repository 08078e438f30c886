Bench on the RTL as Yosys reads it
==================================

The first mutant run of ``rtu`` stopped before drawing any mutant, because
its reference run failed: with no mutant on, every bench run hung on the RTL
as Yosys reads it, while all of them passed on the RTL itself.

::

   ERROR mutants      0 of 1 items passed, 220 s
   error run: with no mutant on, run test=workload of rtu_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL watchdog: no transfer for 5000
   cycles; rays queued 739, in flight 256, done 5, beats owed 0

Cause
-----

Each top unit was read through Yosys on its own and dropped into the RTL
bench. The tile and every top unit passed the ``test=order`` run except
``rtu_merge`` and ``rtu_matcher``. A lock-step comparison of the merge and
its Yosys reading, on random inputs, differed first in ``out_ready[7]``.
Both units pick a tile with

::

   pick[3'(i + int'(pointer))] = 1'b1;

A size cast keeps the signedness of its operand, so the index is a signed
3-bit value and tiles 4 to 7 index at -4 to -1, outside ``pick[7:0]``. Yosys
drops the write, as the language says; Verilator indexes with the bits.
Exhaustive inputs to the pick alone differed in 1,020 of 2,048 cases. The
synthesised netlist would have lost every record of tiles 4 to 7.

Fix
---

The merge computes the tile number into an unsigned ``logic [2:0]`` and
decodes it. The matcher's two picks of the same form get the same change.

.. list-table::
   :header-rows: 1

   * - Unit read through Yosys
     - ``test=order`` before
     - after
   * - ``rtu_merge``
     - hang, 272 rays done
     - pass
   * - ``rtu_matcher``
     - hang, 102 rays done
     - see the matcher's record
   * - tile, other top units
     - pass
     - pass

The mutant run itself has not yet been repeated on the whole fixed design.
