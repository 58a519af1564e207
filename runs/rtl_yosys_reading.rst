RTL as Yosys reads it
=====================

The first mutant run on the committed RTL stopped before any mutant, because
the unmutated design, read by Yosys and simulated in Verilator, failed the
workload run while the RTL itself passed::

    error run: with no mutant on, run test=workload of scd_top_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL with 2271 errors, after:
    ERROR at 3189.375 ns (cycle 2551): tile 4 packet 0 beat 0:
    got 00000000000403e8, expected 00000000030403e8

We rebuilt the bench with one module at a time taken from Yosys's reading.
``scd_wm`` and ``scd_cres`` each failed alone, and a trace of the window
manager's ports showed the first difference at its bank port: the event word
written at intake was all zeros. A ten-line module reproduced it. A write to a
part-select with a variable base, such as ``row[bank*8 +: 8] = value`` after a
default of zero, is elaborated into a shift by a negative amount, and the
Verilog that Yosys writes for it is a part-select that starts below bit 0,
which Verilator reads as zero. Reads with a variable base are written with a
positive offset and are not affected.

The fix is in the RTL: each such write (eleven in ``scd_wm``, ``scd_tile``,
``scd_xbar`` and ``scd_cres``) is now a loop over the constant positions with
a compare, which every tool reads alike. Synthesis was never affected, since
Yosys's own cells have the right meaning, but the mutant check and any other
simulation of Yosys's output were.

.. list-table::
   :header-rows: 1

   * - RTL
     - workload on Yosys's reading
     - seams
     - window
   * - before
     - 2,271 errors
     - not run
     - not run
   * - after
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
