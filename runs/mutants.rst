Mutants and coverage
====================

We ran ``signoff run signoff/moab_mud.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL with the read data registered on ``cfg_clk``, once with the testbench and vectors as they stood and once with the changes below. Both runs ended with ``SIGNOFF PARTIAL`` (only the five checks asked for), and every check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - lines covered
     - 992 of 996 (99.6%)
     - 992 of 996 (99.6%)
     - 90%
   * - branches covered
     - 352 of 355 (99.2%)
     - 352 of 355 (99.2%)
     - 90%
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20 (one more proved equivalent)
     - 17 of 20 (one more proved equivalent)
     - 14 of 20
   * - bench runs together (``rtl_simulation_s``)
     - 4.4 s
     - 5.8 s
     - 40 s

From the second run::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 307 s
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Register port
-------------

``reg_rdata`` is now a ``cfg_clk`` register that changes in the cycle in which ``reg_ack`` rises. The testbench checks it in every ``cfg_clk`` cycle: the new data as ``reg_ack`` rises, the last read's data in every other cycle, and 0 during and after a register port reset. ``core_reset`` gained a read in the first cycle after a core reset and a read raised halfway through a core reset (kind 4, bit 17), which must not be acknowledged before ``rst_n`` rises and must return the reset value. ``cfg_reset`` already had a read in the first cycle after ``cfg_rst_n`` rises. We also built the testbench with Verilator against the previous ``moab_reg_cdc``, whose read data came straight from the core, and the new checks failed in ``cfg_reset`` and ``registers`` (``reg_rdata changed from 0x00000000 to 0xebfd80be without a read acknowledge``). No mutant of the draw lies in the new read-data register, so the mutant figures do not show these checks.

Mutant 27
---------

Mutant 27 holds finger 30's pending-store room high for serving, while ``OVERRUN`` still comes from the unmutated compare. The window that should be refused is served instead, the one-bit count wraps to zero, and the window that was waiting is never read. Both symbols then wait for finger 30 until newer symbols close them as dropped. The model used to mark every soft word after a possible overrun droppable, so the testbench accepted the losses.

The specification (Scheduling, Window ends) now says what a refusal does: the refused window is not a member of its symbol, nothing is dropped or flagged, and the refused window follows from the lane's round-robin order. The model follows each lane's job selection for all 36 frame phases, with a spread on every write event, and uses a room decision only when every schedule agrees (model/README.rst, Lane schedule). In ``registers`` a second crowd of six lane-2 fingers runs after a core reset with the soft port open: four end on one chip and two end one and two chips later, then 16 chips come at twice the rate. The model is certain that only window 4 of finger 30 is refused, and none of the crowd's symbols is droppable. With mutant 27 the run fails (the second run's log of mutant 27)::

    ERROR at 246308.6 ns: user 5: soft word 0xad0000 has symbol 5, expected entry 106 (0x1dff00, symbol 3) is not droppable
    ERROR at 277279.3 ns: user 5: entry 106 (0x1dff00, symbol 3) never arrived

In an intermediate run the new crowd replaced the old one, and mutant 18 (lane 2's pointer bit 1 read as 0 in one compare of the round-robin pick) survived, because in the new crowd slot 6 is never waiting when the pointer is at 7. The old crowd is now kept in front of the new one with its stalled soft port, and in the second run it catches mutant 18 again through the ``STATUS`` read (``entry 1468 (read 0x39): reg_rdata 0x00000100, expected 0x00000108``).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why it survives
   * - 10
     - the register port's ``ack_taken`` stuck at 0
     - Drawn since ``reg_ack`` and the read data became flops of their own. With the flag stuck low, the read data is loaded in every cycle in which the request and the synchronized done flag are high, instead of once. The core holds ``read_data`` from the read until the request drops, so every load gives the same value, and we take the mutant to be equivalent. The tool did not prove it.
   * - 12
     - correlator 0's clock gate ignores ``test_mode``
     - It acts only while ``test_mode`` is high, which functional runs must hold low, and the RTL has no chains. It belongs to the clock-gate test-pin class that signoff sets aside, but the analysis did not finish on this design. The scan-shift simulation of the netlist opens every gate and would see a closed one.
   * - 21
     - the sign of the code-sum term inverted in lane 1
     - Equivalent: inverting ``op_negate`` flips the sign of every term of c and also the sign with which c enters the update, so ``s[k] c`` is unchanged in 16-bit arithmetic.
   * - 95
     - the register port's busy synchronizer stuck at 0
     - It shifts ``reg_ack`` by one ``cfg_clk`` cycle after a register port reset. The interface bounds the access time (12 cycles) but fixes no exact latency for an asynchronous handshake. We did not look at it again after the read data moved to ``cfg_clk``.
   * - 103
     - finger 30's window number not cleared on a disable or resynchronization
     - Equivalent: it changes the number only in cycles that also clear its valid bit, and every path that sets the valid bit reloads the number.
   * - 109
     - a finger's "being read" state stuck high
     - It delays applying a ``FINGER[41]`` write by at most 9 cycles, and in every run a sample word is written at least 19 cycles after a register write lands. The interface leaves the exact landing cycle free.

Not checked
-----------

The gate-level runs were not part of these runs. The netlists in the flow's build folder predate the registered read data, so the new ``reg_rdata`` checks are expected to fail on them until synthesis is repeated. The model's lane schedule assumes that a write event comes at most 9 cycles after its word, taken from the bank-read rule of the specification, and this was not measured in the RTL.

After the netlist changes
-------------------------

``reg_ack`` and the read data now leave flops of their own, and the combiner registers its control inputs and the soft-value shift. The same command on that RTL (-j 4) drew a new set::

    PASS  mutants      2 of 2 items passed, 263 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are 10 (new, above), 12, 21, 95, 103 and 109. Lines 99.6% and branches 99.2%, as before, and the bench runs took 3.7 s together.

After the token register
------------------------

The combiner now registers the estimator's token at its input (runs/closure_3.rst). ``make mutants JOBS=4`` on that RTL (commit 7099f78) drew a new set::

    PASS  mutants      2 of 2 items passed, 332 s
    90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The survivors are 10, 12, 22, 95, 103 and 109. Mutant 22 is the sign of lane 1's code-sum term inverted (``op_negate``), the mutant numbered 21 in the draw above, and equivalent for the same reason; the others are the ones above. Lines 99.6% and branches 99.2% (1,023 of 1,027 and 358 of 361), the bench 16 of 16 with a longest latency of 174 cycles.

Combiner completion test registered
-----------------------------------

``make mutants JOBS=4`` after the combiner's grant was moved to the cycle after the completion test (Combiner rules in the specification): bench 16 of 16, longest latency 175 cycles (one more), soft symbols 13.714 per 1000 cycles; lines 99.6% (1,034 of 1,038) and branches 99.2% (362 of 365); mutants 27 of 30 in the draw ``all`` and 16 of 20 in the draw ``control`` with one more proved equivalent (96). The draws change with the netlist, so the numbers are not those of the draws above.

The survivors are 10, 12 and 22 (as above), 95 (``u_busy_sync.meta`` stuck at 0, as above), and three new ones:

- 103: ``settled_ok`` of accumulator 15 stuck at 1 in the grant's candidate term. The term is there because the settled test could in principle fall between the completion test and the grant, for example when a finger of an idle user is enabled in that cycle; no bench run makes it fall there, so the mutant lives. It is not equivalent. The assertion beside the candidate (a candidate is ready in both cycles) would fire on it. A bench case that enables a finger of an idle user one cycle after that user's symbol is found complete is still to be written.
- 104: ``resync || enable_off[f]`` stuck at 0 as the condition that clears ``last_number`` in the control unit. Not analysed yet.
- 110: the slot compare in the control unit's ``reading`` term stuck at 1. Not analysed yet.

The assertion that a candidate is ready in both cycles was seen to fire when the candidate's ``open`` term was left out (a trial edit, not kept): no bench run passed, and each failure read was the assertion.

Survivors 102, 103 and 109
--------------------------

We ran ``signoff run signoff/moab_mud.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j 6`` on commit 98aba0e, once as it stood and once with the proof files below added. The testbench and vectors did not change, and both runs gave the same figures and the same survivors:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - bench runs
     - 16 of 16 passed (``rtl_simulation_s`` 8.3 s)
     - 40 s
   * - lines covered
     - 1,033 of 1,037 (99.6%)
     - 90%
   * - branches covered
     - 362 of 365 (99.2%)
     - 90%
   * - mutants caught, draw ``all``
     - 27 of 30
     - 26 of 30
   * - mutants caught, draw ``control``
     - 16 of 20, one more proved equivalent
     - 14 of 20

The survivors are 10, 12, 22 and 94 (as in the section above, where 94 was numbered 95), and 102, 103 and 109, which are taken up here. No bench case was added, because none of the three can be caught by a check written from the specification, as explained below. The model and the vectors are unchanged, so ``make vectors`` and the model tests were not run again.

Mutants are simulated on the netlist that Yosys writes from the RTL (``mutants/mutated.v``), which holds no assertions. The assertion beside the combiner's candidate therefore cannot catch mutant 102 in this check, although the previous section expected it to. It still fires in the RTL testbench runs.

Mutant 103
~~~~~~~~~~

The mutant lets ``last_number`` of finger 30 take the enable or window-end value in a cycle with a resynchronization or a disable, where the RTL holds it. ``last_valid`` of finger 30 is cleared in those cycles all the same. Every path that sets ``last_valid`` also loads ``last_number``, so the two numbers are equal whenever ``last_valid`` is set. Both readers of the number mask it while ``last_valid`` is clear:

- ``advance`` tests ``!last_valid || later(number, last_number)``.
- The user's lowest number counts only with ``settled_all``, which needs ``last_valid`` of every enabled finger, and a disabled finger is left out of the tree. The combiner loads ``settled_number`` in the same cycle as ``settled_valid`` and ``no_fingers`` and reads it only when ``settled_valid`` is set.

The mutant is therefore equivalent. The signoff proof ran out of time on the whole design, so we proved the two control-unit facts on ``moab_control`` alone. tests/cases/mutants/last_number.sv is bound into the control unit and keeps finger 30's number as the mutant would. It asserts, from reset on, that ``advance[30]`` is the same with either number and that the user's lowest number is the same whenever ``settled_all[5]`` is set. We ran it from tests/cases/mutants with ``sby -f last_number.sby -d DIR`` (PDR, 8 s), and it passed. With the mutant's enable value changed to ``user_last + 1``, the same run failed at step 5, so the check is not vacuous. ``make proofs`` runs both, the proof and the changed case, and CI runs it as part of ``make ci``; it fails unless the proof passes and the changed case fails (about 25 s). The step from the control unit's registers to the combiner's ``settled_ok`` is the argument above and was not part of the proof.

Mutant 102
~~~~~~~~~~

``ready`` contains ``settled_ok``, so the mutant's candidate is the real one with ``settled_ok`` taken from the cycle of the completion test rather than from the cycle of the grant. Its outputs are those of a design in which a fall of user 7's settled test reaches the grant of accumulator 15 one cycle later. A resynchronization reaches the combiner before the fall that it causes, and the grant tests it. The fall of interest comes from an enable of a finger of user 7 while the user has no enabled finger, since the new finger has no ``last_n``. For the mutant to act, that enable must reach the combiner in exactly the cycle after the symbol's last result has made it complete. The enable applies in the cycle in which the write lands, and the interface fixes that cycle only as a few cycles before ``reg_ack`` rises. The specification gives the lane's output 32 cycles after the job strobe and no latency from there to the combiner. The model therefore cannot say whether the real design still sends the symbol, and in either case the symbol's content is the same unless the new finger later ends a window with the symbol's number. A test that tells the mutant apart would have to place the write landing to one core cycle against the frame, which the stimulus cannot do. We leave it as a survivor.

Mutant 109
~~~~~~~~~~

The mutant makes finger 41 count as being read whenever lane 1 reads any of its fingers. A table write to finger 41 that lands while another lane-1 finger is read is then applied when that read ends, at most 9 cycles after the landing, where the specification applies it at once. The difference shows at the ports only if a write event on antenna 1 comes in between and ends a window of finger 41, or ends a window of another user-6 finger before an enable of finger 41 takes ``user_last``. The testbench presents the next word only after the access has ended, and as noted in the first survivor table, a sample word is written at least 19 cycles after a register write lands in every run.

A testbench can only know that a write has landed once ``reg_ack`` has risen. From the RTL of the crossing (read, not measured), ``reg_ack`` rises on the third ``cfg_clk`` edge after the done flag is set, 5.6 to 8.4 core cycles after the landing. A word presented in the same instant is taken at the next ``clk`` edge, and its write event comes two cycles later if its bank is free, so at the landing plus 8 cycles at the earliest. The mutant would miss that event only when the done flag met a ``cfg_clk`` edge within about 3 ns, and another lane-1 finger's job strobe came within one cycle of the landing. That needs a word driven across the clock domains with no synchronizer, and a frame phase that the stimulus cannot choose, so such a run would catch the mutant in a few per cent of its attempts at best. We did not build it, and the mutant stays a survivor.

Window ends sorted into n and n + 1
-----------------------------------

With the control unit sending two member strobes a user (``member`` and ``member_next``), the mutant check left two survivors in the new combiner logic: 29, bit 4 of user 5's incoming next number stuck at 0 in the high compare registered for an accumulator allocated for the low number, and 97, the ``!resync`` term of ``any_high`` stuck at 0. We added a part to the ``same_chip`` run for 29 and a proof for 97, and ran ``signoff run signoff/moab_mud.toml --only lock,design,bench,coverage,mutants --out build/signoff/mut -j 4`` on commit 8c713c4. It ended with ``SIGNOFF PARTIAL`` and every check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - bar
   * - bench runs
     - 16 of 16 (``rtl_simulation_s`` 7.2 s)
     - 16 of 16 (``rtl_simulation_s`` 4.5 s)
     - 40 s
   * - lines covered
     - 1,121 of 1,126 (99.6%)
     - 1,121 of 1,126 (99.6%)
     - 90%
   * - branches covered
     - 382 of 385 (99.2%)
     - 382 of 385 (99.2%)
     - 90%
   * - mutants caught, draw ``all``
     - 27 of 30, one more proved equivalent
     - 28 of 30, one more proved equivalent
     - 85%
   * - mutants caught, draw ``control``
     - 16 of 20, one more proved equivalent
     - 16 of 20, one more proved equivalent
     - 70%

The before column is the run on commit 9807de1. The mutants proved equivalent are 26 and 96, both by the sign-off check's own proof. The draw did not change. The survivors are 12, 23, 95, 97, 104 and 107. Mutants 104 and 107 are the forms of 102 and 103 above in this draw.

Mutant 29
~~~~~~~~~

The high compare made in an allocation cycle is read only in the next cycle, by a ``member_next`` strobe of the same user. At the nominal cadence the antenna-1 word of a chip comes 18 cycles after the antenna-0 word, so no run had two member events of one user in consecutive cycles. ``same_chip`` now ends with 8 symbols in which each antenna-1 word follows its antenna-0 word by one cycle, which the interface allows. Finger 30 at 201 on antenna 0 opens user 5's symbol n, and in the next cycle fingers 34 (232) and 33 (201) end n - 1 and n on antenna 1, for n from 17 to 24. The model predicts the run without droppable words. On the RTL it passes. With the mutant's edit made in the worktree for one bench run, and undone after it, ``same_chip`` failed: the antenna-1 event missed the accumulator of n and took it for a second one, so user 5's symbols came with the gap flag and without finger 30's part, and ``DROPPED`` read 8. In the mutant check above, ``same_chip`` caught it.

Mutant 97
~~~~~~~~~

A resynchronization that meets a ``member_next`` strobe lets the mutant find or allocate an accumulator for the high number. The resynchronization wins every register that leaves the membership logic: ``open`` is cleared, ``number`` and ``owed`` hold, ``drop_slot`` takes ``open`` and ``gap`` is set. The mutant still changes the sums, the registered matches and the pending adds, but only of accumulators that are closed from the next cycle on, and an allocation rewrites all three before it opens one again. The mutant is therefore equivalent. The sign-off check did not decide it on the whole design, so it stays a survivor there.

tests/cases/mutants/resync_high.sv is bound into ``moab_combiner`` and keeps every register that the mutant's membership logic reaches as the mutant would, with the term taken out for any set of users, chosen freely in every cycle. It asserts from reset on that the kept ``open``, ``number``, ``owed``, ``drop_slot`` and ``gap`` equal the design's, that ``ready``, the token match, the matched sums and the grant with its sums are the same, and that the kept sums, matches and pending adds differ from the design's only in closed accumulators. ``sby -f resync_high.sby`` passed (PDR, 42 s). The copy in which the mutant's high allocation wins over the resynchronization failed at step 3. A comparison of the whole combiner against an edited copy ran 30 minutes of PDR without an answer and was stopped. ``make proofs`` runs the proof and its failing copy after those of mutant 103 (72 s for all four).
