Moab-MUD verification plan
==========================

The block is checked against the reference model (model/), which follows doc/specification.rst and doc/interface.rst at chip granularity. The model writes the stimulus and the expected soft words of every testbench run into tests/cases/RUN/. The self-checking testbench (tb/) plays the stimulus into the RTL or a netlist and checks every soft word, the register reads and the error flags.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - covers
   * - ``workload``
     - 48 fingers, 8 users, 3.84 Mcps, ``soft_ready`` high; prints ``FIGURE soft_symbols_per_kcycle`` and the longest window-to-soft-word latency, and fails on any drop, gap flag or error flag
     - throughput, activity for power
   * - ``core_reset``
     - ``rst_n`` pulsed in mid-traffic, with a sample word, a write or a read in the first cycle after it ends, a read raised halfway through a reset that must return the reset value, and reads and writes that the core has served when ``rst_n`` falls, 50 ns or 25 ns after their request is taken, which must be served again after the reset, and a write and a read acknowledged before ``rst_n`` falls with ``reg_req`` held until after the reset, which must not be served again and must keep ``reg_ack`` high and the read data on ``reg_rdata``
     - core reset alone, register port across it
   * - ``cfg_reset``
     - ``cfg_rst_n`` pulsed in mid-traffic, during an open register write, and three ``cfg_clk`` cycles into a read, when the core has served the read and its done flag is high but ``reg_ack`` has not risen, with a read or a write in the first cycle after it ends; soft words must go on unchanged
     - register port reset alone
   * - ``early_reset``
     - reset long before the first slot start, stream entered in mid-slot
     - start-up alignment
   * - ``backpressure``
     - ``soft_ready`` low for a long stall, then short random stalls; then, after a core reset, 36 rounds in which a window of finger 8 waits behind three windows of lane 0 while the stream runs at one chip every 10 cycles, so that its symbol is closed as dropped when finger 9 opens the second symbol after it, with the read of the waiting window on a different frame cycle in each round
     - drops, gap flag, drop counter, a result that meets the reuse of its accumulator
   * - ``bringup``
     - a user brought up one finger at a time with unequal delays, then a finger disabled in mid-stream
     - joining, masks, order
   * - ``delay_change``
     - delay changes of 2 and 30 half-chips in mid-stream
     - window ownership, no symbol served twice
   * - ``code_change``
     - code writes in mid-stream with fingers 15 chips apart, and a second write while the first waits; then, after a core reset, a write with the switch at 13 while window 12 of the later finger waits behind ten windows of lane 0 and the stream runs at one chip every 10 cycles, so that the change completes before the lane reads that window
     - code switch symbol, restart, a waiting window below the switch
   * - ``saturation``
     - full-scale samples, weights driven to the rail, every step size
     - saturation and rounding corners
   * - ``alignment``
     - misplaced slot start, parity error, wrong antenna order, two words of one antenna too close
     - resynchronization, error flags
   * - ``same_chip``
     - every finger of a lane ends its window on the same chip, then after a core reset fingers 31 half-chips apart (delays 232 and 201) for 24 symbols: user 0 has the later delay on its lower finger on each antenna, users 1 and 5 on the higher finger of one antenna, so that one event ends windows n and n + 1 of a user, and users 2, 3, 4, 6 and 7 have 201 on antenna 0 and 232 on antenna 1 and take a code write after window 12 at 201, so that window 12 at 232 ends half a chip after window 13 at 201 has reached the switch number; then for 8 symbols each antenna-1 word comes one cycle after its antenna-0 word, and finger 30 at 201 on antenna 0 opens user 5's symbol n (17 to 24) in the cycle before fingers 33 and 34 end n and n - 1
     - worst-case lane wait, latency, a window number for each finger of an event, the old code below the switch, a symbol opened in the cycle before its second member strobe
   * - ``registers``
     - every register, reserved bits, unmapped addresses, write-1-to-clear, and one finger of a crowded lane refused a window with the soft port open
     - register map, ``OVERRUN``

Vector files
------------

Each run has two files in tests/cases/RUN/, read by ``$readmemh``. The first line is a comment that names the generator, and each further line is one 64-bit entry in 16 hex digits. Both files end with an all-zero entry.

``stimulus.mem`` holds the entries in the order in which the testbench applies them. Bits 63:60 give the kind.

.. list-table::
   :header-rows: 1

   * - kind
     - entry
     - fields
   * - 0
     - end
     - the testbench waits ``DRAIN`` cycles (bits 31:0, at least 3000) and checks that nothing more is expected
   * - 1
     - sample word
     - bits 35:0 the word, bits 55:40 idle ``clk`` cycles before it (``smp_in_valid`` low), counted from the cycle after the previous entry ended
   * - 2
     - register write
     - bits 39:32 address, bits 31:0 data; a full four-phase access, the next entry starts after ``reg_ack`` falls
   * - 3
     - register read
     - bits 39:32 address, bits 31:0 expected data, bit 40 set to check the ``DROPPED`` counter against the testbench's own count of skipped symbols instead of bits 31:0
   * - 4
     - core reset
     - bits 15:0 cycles with ``rst_n`` low; bit 16 set if the next entry starts in the first cycle after ``rst_n`` rises; bit 17 set if the next entry, a read or write, is raised while ``rst_n`` is low; bit 18 set if the next entry, a read or write, is raised before the reset and ``rst_n`` falls bits 27:20 ns after the ``cfg_clk`` edge that takes its request; bit 19 set if the previous entry, a plain read or write, holds ``reg_req`` after ``reg_ack`` rises, ``rst_n`` falls 1 ns after the first ``clk`` edge that follows the sampling of ``reg_ack`` high, and ``reg_req`` falls 8 ``cfg_clk`` cycles after ``rst_n`` rises
   * - 5
     - register port reset
     - bits 15:0 ``cfg_clk`` cycles with ``cfg_rst_n`` low; bit 16 as for kind 4; bit 17 set if the reset is asserted while the previous entry's register write is still open (``reg_req`` high, before ``reg_ack``); bit 18 set if it is asserted three ``cfg_clk`` cycles into the previous entry's read, before ``reg_ack`` (the bench fails the entry if the read has ended by then). That the core's done flag is high at that point was seen once with a probe of ``u_reg_cdc.done`` in the RTL simulation, which is not kept, because the bench also runs on the gate netlist.
   * - 6
     - soft ready
     - bit 0 the level of ``soft_ready`` from now on; bits 31:16 if not zero, a seed for random stalls (ready high with probability one half in each cycle) until the next kind-6 entry
   * - 7
     - wait
     - bits 31:0 ``clk`` cycles
   * - 8
     - write without waiting
     - as kind 2, but the next entry starts at once while the access goes on; used for a code write that the block holds

Register accesses run on ``cfg_clk`` with inputs changed after its rising edge. A sample word of kind 1 is held for exactly one ``clk`` cycle, and ``smp_in_data`` keeps the last word while ``smp_in_valid`` is low.

- Before the first entry the testbench holds ``rst_n`` and ``cfg_rst_n`` low for 12 ``clk`` cycles and releases both. ``soft_ready`` is high until the first kind-6 entry.
- With bit 16 of a reset entry clear, the next entry starts in the third cycle after the reset rises, the first cycle in which a word or request is taken.
- For bit 17 of kind 5 the previous entry is a kind-2 write. The testbench asserts ``cfg_rst_n`` one ``cfg_clk`` cycle after raising that write's ``reg_req``, and lowers ``reg_req`` with it.
- For bit 17 of kind 4 the testbench raises the next entry's request after half of the reset cycles, at the next ``cfg_clk`` edge, and releases ``rst_n`` after the rest. The entry after it starts when the reset is over, and a further register entry waits for the access to finish.
- For bit 18 of kind 4 the testbench leaves the port idle for 6 ``cfg_clk`` cycles and raises the next entry's request at a ``cfg_clk`` edge chosen so that a ``clk`` edge follows the request edge by 0.5 to 2 ns. The core then sets its done flag about 15 ns after the request is taken, so at 25 ns ``rst_n`` falls between the two flops of the return synchronizer and at 50 ns after both. These times were seen once with a probe of ``u_reg_cdc`` in the RTL simulation, which is not kept. The rest is as for bit 17.
- The 12-cycle acknowledge bound is checked for every access except code writes, kind-8 writes and accesses that overlap a core reset.

``expect.mem`` holds the expected soft words in the order in which the model emits them. It lists only symbols that can be emitted. A symbol that a resynchronization is certain to close is left out, because its 4-bit number could be taken for the next word's. Words of different users are checked independently, so their order across users is free.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 23:0
     - the soft word as specified in doc/interface.rst, with the gap flag as expected when no symbol of the user is dropped in the testbench
   * - 32
     - droppable: the symbol may be missing because of back-pressure, a resynchronization or an overrun that the model cannot place
   * - 33
     - last entry of the file before the end marker
   * - 63:40
     - index (from 0) of the stimulus entry whose sample word ended the symbol's last window, for the latency figure

Checking rules
~~~~~~~~~~~~~~

For every soft word of user u, the testbench moves through u's expected entries and skips those whose symbol number (bits 22:19) differs from the word's. A skipped entry must be droppable, and each skipped entry counts as a dropped symbol. The entry found must match the word's soft I and soft Q exactly, and the gap flag must equal the entry's flag or be set if any entry of u was skipped since u's previous word. When the end entry's drain is over, every remaining entry must be droppable and counts as dropped. A word whose number belongs to one of the user's next eight entries, past an entry that must arrive, reports that entry as missing, and the check goes on from the word's entry. Any other word that matches no entry is reported as unexpected, and the entry stays. The testbench prints at most four soft word errors for one user, and at the end one report for each user whose symbols never arrived, naming the first six. A register read with bit 40 compares ``DROPPED`` with the count so far. A core reset clears the gap flags and ``DROPPED``, so only skips of symbols whose window index lies after the last core reset or ``DROPPED`` write count toward such a read, and a run uses bit 40 only when no symbol has been closed by a resynchronization since then.

The throughput figure counts each user's soft words over whole periods of 1750 cycles, starting half a symbol (292 cycles) before the user's first soft word, and the number of periods is the count of whole periods between the user's first and last soft words. Without the half-symbol offset a period boundary falls on a word, and the count depends on the latency jitter.

Register port
~~~~~~~~~~~~~

The register port is checked at every falling edge of ``cfg_clk``:

- ``reg_ack`` is low while ``cfg_rst_n`` is low, rises only while ``reg_req`` is high, and falls only after ``reg_req`` has fallen.
- A read's data must be on ``reg_rdata`` in the cycle in which ``reg_ack`` rises, and must not change while ``reg_ack`` is high.
- In every other cycle ``reg_rdata`` must hold the data of the last read, and it must be 0 during a register port reset and until the next read.
- A request raised while ``rst_n`` is low must not be acknowledged before ``rst_n`` rises, and it must return the reset value of its register.

Every edge of ``reg_ack`` is also checked when it happens, because an acknowledge of one cycle can fall before the master lowers ``reg_req`` and be gone at the next falling edge. ``reg_ack`` must not rise while ``rst_n`` is low, and it must not fall while ``reg_req`` is high unless ``cfg_rst_n`` has fallen.

A run ends with ``BENCH PASS`` only when every check passed and the watchdog did not fire.

Equivalence proofs
------------------

Two mutants that no bench run can catch are shown to change no output by PDR proofs on one unit each, with every input of the unit free and from a reset on. ``make proofs`` runs them with SymbiYosys, and CI runs it. Each proof must pass, and a copy with a deliberate error must fail, so that a proof which cannot fail is seen.

.. list-table::
   :header-rows: 1

   * - proof (tests/cases/mutants/)
     - unit
     - mutant
     - copy that must fail
   * - ``last_number``
     - ``moab_control``
     - finger 30's ``last_number`` loaded in a cycle with a resynchronization or a disable
     - the enable value one higher
   * - ``resync_high``
     - ``moab_combiner``
     - ``any_high`` without its ``!resync`` term, for any set of users chosen afresh in every cycle
     - the mutant's high allocation wins over the resynchronization

The ``resync_high`` checker keeps a second copy of every combiner register that the mutant's membership logic reaches. It asserts that the copies of ``open``, ``number``, ``owed``, ``drop_slot`` and ``gap`` equal the design's, that ``ready``, the token match, the matched sums and the grant with its sums are the same, and that the sums, matches and pending adds differ only in closed accumulators. The combiner's own assertions are left out of this proof, because they hold only for the token spacing of the estimator.

Register port reset race
------------------------

A register port reset must never enable the load of the payload flops (``reg_addr``, ``reg_write``, ``reg_wdata``) while the core still holds the request. This depends on the order in which flops of ``moab_reg_cdc`` see ``cfg_rst_n``, which a zero-delay simulation of the whole block cannot show, so it is tested by a testbench of ``moab_reg_cdc`` alone (tests/cdc/reg_cdc_reset_tb.sv) that forces internal flops. Signoff's bench rules do not apply to it. ``make cdc-reset-test`` builds it with Verilator and runs it on rtl/moab_reg_cdc.sv.

- The core side holds every request for 8 ``clk`` cycles before it raises ``core_done``, so that ``core_request`` is still high when the reset comes.
- After two plain accesses, a write is raised. ``cfg_rst_n`` falls 1 ns before the second ``cfg_clk`` edge after ``reg_req`` rises, when the request flop is set and the core already sees the request. At the same moment the master lowers ``reg_req`` and inverts ``reg_addr``, ``reg_write`` and ``reg_wdata``.
- One flop is forced to its value from before the reset across that edge, and to its reset value (taken during the first reset) 1 ns after it. The first time this is ``request``, so that ``busy_seen`` sees the reset first. The second time it is ``busy_seen``, so that ``request`` sees it first.
- The testbench fails if ``core_addr``, ``core_write`` or ``core_wdata`` differs from the payload presented with the open request at any time while ``core_request`` is high, if a read returns other data than the core gave, or if an access is not acknowledged.

A renamed or missing ``request`` or ``busy_seen`` stops the build, which fails the test. ``make cdc-reset-cases`` runs the test on two edited copies of the RTL, where it must fail with the expected message:

- the payload loaded while ``!request && !ack_seen && !busy_seen`` instead of while ``idle`` is high, which is the enable that the reset could pulse, and which fails in the order with ``busy_seen`` late,
- ``busy_seen`` renamed, which fails the build.
