Mutants and coverage
====================

``make mutants`` (``signoff run signoff/moab_mud.toml --only lock,design,bench,coverage,mutants``) on the RTL with the two-stage combiner add:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - lines covered
     - 976 of 980 (99.6%)
     - 90%
   * - branches covered
     - 344 of 347 (99.1%)
     - 90%
   * - mutants caught, all modules
     - 27 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20 (one more proved equivalent)
     - 14 of 20

The first mutant run caught 26 and 15 and left nine survivors. Three of them (18, 90 and 91) are now caught by new stimulus: a crowded lane in ``registers`` in which exactly one finger may overrun, and a delay change of -2 half-chips on fingers 6 and 44 in ``delay_change``, whose next window must be sat out. The bench runs still take about 4 s together.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 12
     - correlator 0's clock gate ignores ``test_mode``
     - It acts only while ``test_mode`` is high, which functional runs must hold low, and the RTL has no chains. It belongs to the clock-gate test-pin class that signoff sets aside, but the analysis did not finish on this design. The scan-shift simulation of the netlist opens every gate and would see a closed one.
   * - 21
     - the sign of the code-sum term inverted in lane 1
     - Equivalent: inverting ``op_negate`` flips the sign of every term of c and also the sign with which c enters the update, so ``s[k] c`` is unchanged in 16-bit arithmetic.
   * - 27
     - one finger's pending-store room stuck high for serving
     - Listed as a miss. The OVERRUN flag is still set as in the design, but the refused window is lost and later symbols of the user are dropped with the gap flag. The reference model marks every symbol after a refused window as droppable, so the testbench accepts the losses. Catching it needs the model to decide which window is refused when that is certain.
   * - 95
     - the register port's busy synchronizer stuck at 0
     - It shifts ``reg_ack`` by one ``cfg_clk`` cycle after a register port reset. The interface bounds the access time (12 cycles) but fixes no exact latency for an asynchronous handshake.
   * - 103
     - finger 30's window number not cleared on a disable or resynchronization
     - Equivalent: it changes the number only in cycles that also clear its valid bit, and every path that sets the valid bit reloads the number.
   * - 109
     - a finger's "being read" state stuck high
     - It delays applying a ``FINGER[41]`` write by at most 9 cycles, and in every run a sample word is written at least 19 cycles after a register write lands. The interface leaves the exact landing cycle free.
