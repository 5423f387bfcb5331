Moab-MUD specification
======================

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip. It is hardened as one IHP SG13G2 macro, ``moab_mud``, that the chip places four times side by side. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps, with binary spreading codes of length 16 and QPSK data. Each user has 3 path fingers on each antenna, so an instance runs 48 fingers. Path search and the radio front end are outside the block.

Each finger filters its path with the user's code plus an adapted part that is kept orthogonal to the code, and the adapted part is updated blind by LMS from the finger's own output. This is the constrained MMSE receiver of *New multiuser detection schemes for direct-sequence CDMA systems* (section 5.4.1, Constrained MMSE detection), in which minimizing the output energy under the code constraint is the MMSE criterion, so no training is needed. A decision-directed channel estimator follows each finger. Paths are combined by maximal ratio on each antenna and the antennas by equal gain, as in *Base station 2-dimensional reconfigurable receiver architecture for DS-CDMA* (section II). The block emits 8-bit soft bits.

The ports, the register map and the order rules seen from outside are in doc/interface.rst. This document gives the arithmetic, the scheduling rules and the structure. The reference model (model/) implements both, and the RTL is bit-exact against it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - domain
   * - ``clk``
     - 140 MHz
     - 7.14 ns
     - everything but the register port front end
   * - ``cfg_clk``
     - 50 MHz
     - 20 ns
     - register port handshake, asynchronous to ``clk``

- ``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through a reset synchronizer (``moab_reset_sync``) in their own domain. ``rst_n`` also clears the register crossing's return synchronizer on ``cfg_clk``, through a second reset synchronizer in that domain. In ``test_mode`` the internal resets follow the pins directly.
- Sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at 25 MHz from the tester with ``scan_en`` and ``test_mode`` high.
- Full scan with four balanced chains on ``clk`` and one on ``cfg_clk``, so no chain crosses a domain.
- Clock gates are instantiated through ``moab_clock_gate`` (``sg13g2_slgcp_1``): one for each MAC lane, one for each correlator and one for the back end. ``scan_en`` or ``test_mode`` opens every gate.

Number formats
--------------

All values are two's complement integers. Two operations narrow a value, and every narrowing in the block is one of them:

- ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s`` of 1 or more, and ``x`` for ``s`` of 0. This rounds to nearest with ties up (toward plus infinity).
- ``sat(x, lo, hi)`` clamps ``x`` to the range. ``satN`` is the range of an N-bit signed value, ``-2^(N-1)`` to ``2^(N-1) - 1``.

Complex values have I and Q parts, and ``conj(a) * b`` is ``(aI*bI + aQ*bQ) + j(aI*bQ - aQ*bI)``. Rounding and saturation act on each part.

.. list-table:: Formats
   :header-rows: 1

   * - value
     - width (each part)
     - range
     - notes
   * - sample ``r[k]``
     - 8
     - -128 to 127
     - the finger's half-chip phase, k = 0 to 15
   * - code ``s[k]``
     - 1
     - +1 or -1
     - ``CODE`` bit k set means -1
   * - despread value ``z``
     - 13
     - -2048 to 2048
     - ``sum s[k] r[k]``
   * - projected sample ``p16[k]``
     - 13
     - -4096 to 4080
     - ``16 r[k] - s[k] z``, the projection with 4 fraction bits, exact
   * - weight ``w[k]``
     - 12
     - -2047 to 2047
     - adapted part, saturates symmetrically
   * - code sum ``c``
     - 16
     - -32752 to 32752
     - ``sum s[k] w[k]``
   * - accumulator ``acc``
     - 24
     - see below
     - exact
   * - finger output ``y``
     - 12
     - -2048 to 2047
     - ``sat12(rnd(acc, Y_SHIFT + 6))``
   * - estimate state ``g``
     - 21
     - -2^19 to 2^19
     - channel estimate with 7 fraction bits against ``h``
   * - channel estimate ``h``
     - 12
     - -2048 to 2047
     - ``sat12(rnd(g, 7))``
   * - weighted output ``v``
     - 17
     - -32768 to 32768
     - ``rnd(conj(h) * y, 8)``
   * - combined sum ``t``
     - 19
     - -196608 to 196608
     - sum of ``v`` over the symbol's fingers
   * - soft value
     - 8
     - -128 to 127
     - ``sat8(rnd(t, SOFT_SHIFT))``

Finger-symbol
-------------

One finger-symbol is the work of a finger on one window n: 16 chips of its antenna at its half-chip phase. With the window's samples ``r[k]``, the code ``s[k]`` that applies to the window (see Code changes) and the stored adapted part ``w[k]`` (all zero when the finger restarts, in which case the weight SRAM is not read):

1. Despread: ``z = sum_k s[k] r[k]``.
2. Projection: ``p16[k] = 16 r[k] - s[k] z``, exact. ``sum_k s[k] p16[k] = 0``, so ``p16`` is orthogonal to the code.
3. Filter: ``acc = 256 z + sum_k rnd(conj(w[k]) * r[k], 1)``. The code part of the filter has amplitude 512 in weight units, and each product is narrowed by one bit before it is added.
4. Code sum: ``c = sum_k s[k] w[k]`` (additions only).
5. Finger output: ``y = sat12(rnd(acc, Y_SHIFT + 6))``.
6. Update, for each k, with ``S = MU + 8``:
   ``e[k] = -(2^(S-4) s[k] c + conj(y) * p16[k])``, and
   ``w'[k] = sat(w[k] + rnd(e[k], S), -2047, 2047)``.
   This is the single narrowing of ``w[k] - s[k] c / 16 - conj(y) p16[k] / 2^S``. The term in ``c`` takes out the part of ``w`` along the code before rounding, so rounding cannot build up a code component. ``e`` needs 36 bits.
7. ``w'`` is written back and used by the finger's next window.

Accumulation is exact
~~~~~~~~~~~~~~~~~~~~~

Each part of ``conj(w) * r`` is a sum of two products of a 12-bit weight, at most 2047 in size, and an 8-bit sample, at most 128, so it lies within plus or minus 524032 and within plus or minus 262016 after ``rnd(., 1)``. Sixteen of them sum to at most 4192256 in size. The code term ``256 z`` is at most 256 * 2048 = 524288 in size. The worst input, every weight at -2047 and every sample at -128 with the code term of the same sign, gives 4716544, which is below 2^23 = 8388608. The 24-bit accumulator never overflows, and the sum is exact for every input. The same holds at every partial sum, because every term has the same bound.

Without the one-bit narrowing the product sum alone reaches 8384512, which leaves 4095 for the code term, so the code could carry no more than twice the weight's least significant bit. The narrowing costs half a least significant bit of each product, against a code amplitude of 512.

Orthogonality
~~~~~~~~~~~~~

After an update without saturation, ``c' = sum_k s[k] w'[k] = sum_k s[k] (w[k] - s[k] c/16 - conj(y) p16[k]/2^S + d[k])`` with rounding errors ``d[k]`` of at most one half. The first three terms cancel to zero, because ``sum s[k]^2 = 16`` and ``sum s[k] p16[k] = 0``, so ``|c'| <= 8``. The code component of the adapted part therefore stays within 8 / 16 of a weight step on every chip, whatever the code. The long model run shows this for the all-ones code and a balanced code (model/README.rst).

Channel estimator
-----------------

Each finger keeps a complex estimate state ``g``. A restart loads ``g = 2^11 H_INIT``, which makes ``h = 16 H_INIT``. For every finger output ``y``, in the finger's symbol order:

1. ``h = sat12(rnd(g, 7))``.
2. ``v = rnd(conj(h) * y, 8)``. ``v`` goes to the combiner. The estimate is used before it is updated.
3. The decision is taken from ``v``: ``aI = +1`` if ``vI >= 0``, else -1, and ``aQ`` likewise.
4. The target is ``y * conj(a)``: ``qI = yI aI + yQ aQ``, ``qQ = yQ aI - yI aQ``, at most 4096 in size.
5. ``g' = g + rnd(128 q - g, BETA)``.

``g`` stays within the range of the targets, 128 * 4096 = 2^19 in size, so 21 bits hold it without saturation. The estimate converges to ``y conj(a)``, which carries the path's phase and its amplitude times the square root of two.

Combiner
--------

For user u and symbol n the combiner adds ``v`` over every finger that is a member of the symbol (see Scheduling) into ``t``, with both antennas in one sum (equal gain). When the symbol is complete it emits the soft word with ``sat8(rnd(tI, SOFT_SHIFT))`` and ``sat8(rnd(tQ, SOFT_SHIFT))``. Six fingers of at most 32768 give at most 196608 in size, within 19 bits.

Sample store and input stage
----------------------------

The sample store has four single-port 256x32 SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist``): bank ``2a + b`` holds antenna ``a``'s chips of parity ``b``. Chip ``i`` of antenna ``a`` is written to bank ``2a + (i mod 2)`` at address ``(i / 2) mod 256``, as the word arrives (both half-chip phases). The store holds the last 512 chips of each antenna.

The input stage registers ``smp_in_*`` once. That register drives ``smp_out_*`` and the write path, so the west and east port registers are the same flops. Each antenna has a one-word write buffer, because its banks can be busy with reads for 8 cycles. A word waiting in the buffer is written in the first cycle in which its bank is free. A sample bank is busy for at most 8 cycles, so a word that comes 10 cycles or more after the previous word of its antenna always finds the buffer free. The overflow rule is therefore stated by spacing from the previous word written for the antenna, which does not depend on the read schedule (Moab-MUD interface, Sample stream).

The chip index and its alignment checks are given in doc/interface.rst (Stream alignment). The input stage keeps a fill count, the number of antenna-0 words written since the last start or resynchronization, counting an antenna-0 word that caused the resynchronization and was written, saturating at 16. When a word of chip ``i`` is written into its bank, the input stage reports a write event (antenna, chip index ``i``, and whether the fill count had reached 16 with chip ``i``'s antenna-0 word). The scheduler uses the event to end windows. A word still in its write buffer at a resynchronization is written but reports no event. The first slot start after a core reset is a start, not a resynchronization, and it is parity-checked like any antenna-0 word.

Scheduling
----------

Windows and their numbers
~~~~~~~~~~~~~~~~~~~~~~~~~

Finger f, with active delay ``d``, has window n ending at chip ``E = (floor(d/2) + 16n + 15) mod 512``. Window numbers are kept modulo 32, which matches the 512-chip index exactly. Two numbers are compared by their difference modulo 32, read as a signed value from -16 to 15: ``later(a, b)`` is true when ``(a - b) mod 32`` lies from 1 to 15.

Window ends
~~~~~~~~~~~

A write event of antenna a and chip i ends window ``n = ((i - floor(d/2) - 15) mod 512) / 16`` of every enabled finger on antenna a for which ``(i - floor(d/2) - 15) mod 16 = 0``. Each finger keeps ``last_n`` and ``last_end`` (the number and end chip of the last window it ended, or none). For each such window end:

- If ``last_n`` is set and ``later(n, last_n)`` is false, nothing happens. The window was covered before a delay change.
- Otherwise ``last_n = n`` and ``last_end = i``, ``user_last`` is updated (below), and the window is served when all of these hold: the fill count is 16; ``last_end`` was none or ``(i - last_end) mod 512`` is at least 16; the finger's pending store has room. A window that fails only the last condition sets ``OVERRUN``.
- A served window becomes pending, with its number, and the finger becomes a member of symbol n of its user (the combiner is told at once, see Combiner rules).
- The user's ``user_last`` becomes n if it was none or ``later(n, user_last)``, whether or not the window is served.
- Under the delay rule the fingers of one user that end windows on one event end at most two numbers, n and n + 1. Each served window is a member of its own number, and ``user_last`` takes the later one.

A window refused for want of room is lost to its finger alone. It does not become pending, and the finger is not a member of symbol n, so the symbol completes with the user's other members, or is never opened when the finger was its only one. A refusal drops no symbol, sets no gap flag and does not count in ``DROPPED``. The finger's next window is served as usual once the store has room, and its adapted part and estimate go on from its last served window. Which window is refused follows from the lane's order (Lanes and the frame). A window stays pending until its lane picks it, after every pending window ahead of it in round-robin order, and a window whose write event comes before the job strobe of its finger's pending window finds no room.

The pending store holds one window at ``LANES`` = 4 and two at ``LANES`` = 3. While a finger has a pending window, or one being read from the sample store, its active entry (enable and delay) does not change. A finger table write is applied to the active entry in the first cycle in which the finger has neither. An enable is a write that sets ``ENABLE`` on a finger whose active entry is disabled. A write that keeps ``ENABLE`` set changes only the delay and ``H_INIT`` and restarts nothing. Applying an enable sets ``last_n = user_last`` (none if ``user_last`` is none) and leaves ``last_end`` none, so the finger joins from the first symbol that no other finger of the user has ended, and marks the finger to restart both its adapted part and its channel estimate on its next served window. Applying a disable clears ``last_n`` and ``last_end``. A window counts as being read from its job strobe to the last bank read, 9 cycles, and an application that meets a write event on the finger's antenna, or the cycle after a window end of the finger's user, waits one cycle, so that an enable sees ``user_last`` after that window end. A table write that lands while a window is still filling applies to that window, because the window has not ended. When the last enabled finger of a user is disabled, ``user_last`` is cleared.

Lanes and the frame
~~~~~~~~~~~~~~~~~~~

Finger f belongs to lane ``f mod LANES`` at slot ``f / LANES``, so a lane holds 12 fingers (16 at ``LANES`` = 3). A global frame counter runs from 0 to 35. Lane L's sample slot starts at frame cycle ``L * 36 / LANES`` and lasts ``36 / LANES`` cycles. The scheduler chooses, two cycles before the slot starts, one pending window of the lane's fingers, in round-robin order of slots after the one it served last, and issues it as a job at the start of the slot. A job carries the finger, antenna, the window's first chip ``(floor(d/2) + 16n) mod 512``, the phase ``d mod 2``, n, the code to use, and the two restart marks. In the 8 cycles after the job strobe the sample store reads the two banks of the job's antenna in parallel, 2 chips a cycle, and the write port of that antenna is not ready in exactly those cycles. Window beat j (chips 2j and 2j+1) is on the window bus 4 + j cycles after the job strobe, and the finger output leaves the lane exactly 32 cycles after it. ``MU`` and ``Y_SHIFT`` are taken at the job strobe. The other antenna's banks, and the spare cycles of the slot, are free for writes. A lane starts one finger-symbol every 36 cycles, so 4 lanes serve 48 fingers in 432 of the 583 cycles of a symbol. A window waits 36 cycles for each window pending ahead of it in its lane, its finger's older one included, and up to 36 cycles for the next pick. At the nominal rate no finger has a second window pending, so a window waits at most 432 cycles for its lane at ``LANES`` = 4 and 576 at ``LANES`` = 3, and its last bank read comes 8 cycles after the job strobe (440 and 584 cycles after the window ends). Above the nominal rate a window can also wait behind its finger's older window and then a further round of the lane.

Code changes
~~~~~~~~~~~~

Each user has a current code and, while a change waits, a next code with its first symbol ``n_new``. A code write with ``user_last`` set stores the next code with ``n_new = user_last + 1``. A code write that meets the cycle after a window end of its user is held for that cycle, so that it sees ``user_last`` after that window end. Windows with that number have not ended for any finger of the user, so no lane has started them. With ``user_last`` none, the write replaces the current code at once.

A job takes the next code if a change waits and ``later(n, n_new)`` or ``n = n_new``, else the current code. Every finger carries a mark that is set on each of its user's code writes. A job that takes the newest written code clears the mark, and restarts the adapted part if the mark was set.

The change reaches all fingers when any enabled finger of the user ends a window (served or not, including one that does not advance ``last_n``) with ``(n - n_new) mod 32`` from 2 to 15, because the user's delays lie within one symbol, so every window below ``n_new`` has ended. The next code becomes the current one when, in addition, no window of the user below ``n_new`` is pending, since above the nominal rate a window can wait longer than two window periods for its lane. A change also completes at once on a resynchronization and when the user has no enabled finger, and a code write that lands in the same cycle as a resynchronization takes effect at once. A second code write for the user waits until the first change completes, and its ``n_new`` is one above ``user_last`` at that time. A read of ``CODE[u]`` returns the next code while a change waits.

Resynchronization
~~~~~~~~~~~~~~~~~

The input stage signals a resynchronization for every alignment, parity or overflow event. The scheduler clears every pending window, ``last_n``, ``last_end`` and ``user_last``, completes waiting code changes, and marks every finger for both restarts. The combiner closes every open symbol as dropped and sets every user's gap flag. Jobs already issued finish, but their results find no open symbol and are discarded, and the restart marks overwrite whatever they leave in the weights and estimates. No new window is served until the fill count reaches 16 again, which is much longer than a job takes.

Combiner rules
~~~~~~~~~~~~~~

The combiner keeps, for each user, two accumulators at ``LANES`` = 4 (three at ``LANES`` = 3), each with a symbol number, a mask of member fingers still owed, the sum ``t`` and an open flag.

- Membership. When a served window of finger f ends, the accumulator for (user, n) is found or opened, and f is set in its owed mask. If every accumulator of the user is open with another number, the oldest is closed as dropped (gap flag, counter) and reused.
- Results. A result of finger f for symbol n is added to the open accumulator with that number if f is owed there, and f is cleared from the mask. A result that finds no such accumulator is discarded.
- Completion. A symbol is complete when its owed mask is empty and every enabled finger of the user has ``last_n`` set and not below n, so no further member can join. Members therefore depend only on window ends, never on when results arrive.
- Order. A user's symbols leave in number order. A complete symbol waits while an older symbol of the user is still open.
- Output. A complete symbol is written into the 16-word FIFO with the user's gap flag, which is then cleared. If the FIFO is full, the symbol is dropped instead (gap flag, counter). When several users complete in one cycle, the lowest user number goes first and the others wait. A symbol is written one cycle after it is found complete, and only if it is still complete then: the order compare, the choice among all accumulators and the select of the sums take a cycle each. A user therefore sends at most one symbol every two cycles, far above its rate.

A disabled finger stays owed in every symbol for which its window ended while it was enabled, so disabling a finger neither reorders nor drops symbols. At the nominal rate four lanes clear every window within 432 cycles plus the job latency, and a user's windows end within one symbol of each other, so two accumulators suffice at ``LANES`` = 4. Above the nominal rate a crowded lane can hold a window longer, and a symbol still waiting for it can then be dropped when its accumulator is taken for a newer symbol.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - count
     - content
   * - ``moab_mud``
     - 1
     - top level, ``LANES`` parameter
   * - ``moab_input_stage``
     - 1
     - port register, alignment checks, chip index, fill count, write buffers
   * - ``moab_sample_store``
     - 1
     - four sample banks, read schedule, bank data registers, window bus
   * - ``moab_control``
     - 1
     - register file, frame counter, scheduler, finger table, code registers, status
   * - ``moab_reg_cdc``
     - 1
     - four-phase handshake across ``cfg_clk`` and ``clk``
   * - ``moab_correlator``
     - ``LANES``
     - window capture, phase select, despread, projection
   * - ``moab_mac_lane``
     - ``LANES``
     - complex multiplier and accumulator, weight SRAM, update
   * - ``moab_channel_est``
     - 1
     - shared estimator datapath, 48-entry state array
   * - ``moab_combiner``
     - 1
     - accumulators, order, output FIFO, soft port
   * - ``moab_sram_sp``, ``moab_sram_tp``
     -
     - SRAM wrappers
   * - ``moab_clock_gate``, ``moab_sync``, ``moab_reset_sync``
     -
     - clock gate, two-flop synchronizer, reset synchronizer wrappers

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All on ``clk``. A strobe is high for one cycle.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - meaning
   * - input stage, sample store
     - ``wr_valid[a]``, ``wr_addr[a][7:0]``, ``wr_odd[a]``, ``wr_data[a][31:0]``; back ``wr_ready[a]``
     - write of antenna a, performed in a cycle with both valid and ready. ``wr_ready[a]`` is low while antenna a's banks are read.
   * - input stage, control
     - ``chip_event[1:0]``, ``chip_index[8:0]``, ``chip_full``; ``resync``; ``align_error``, ``parity_error``, ``sample_overflow``, ``running``
     - write event strobe, one bit per antenna and decoded in the input stage's register so that the 48 fingers' window-end tests start from a register of their own antenna; resynchronization strobe, error strobes, level
   * - control, sample store and lanes
     - ``job_valid``, ``job_lane[1:0]``, ``job_finger[5:0]``, ``job_antenna``, ``job_first_chip[8:0]``, ``job_phase``, ``job_number[4:0]``, ``job_code[15:0]``, ``job_restart_weights``, ``job_restart_estimate``, ``job_h_init[15:0]``
     - job strobe at the first cycle of lane ``job_lane``'s slot; the sample store and the lanes take their timing from it
   * - control, lanes and back end
     - ``mu[3:0]``, ``beta[2:0]``, ``y_shift[3:0]``, ``soft_shift[3:0]``
     - ``CONTROL`` fields
   * - sample store, correlators
     - ``win_valid``, ``win_lane``, ``win_index[2:0]``, ``win_data[63:0]``
     - window bus, window chips ``2j`` (bits 31:0) and ``2j+1`` (bits 63:32) for ``j = win_index``, 4 + j cycles after the job
   * - lanes, channel estimator
     - ``res_valid``, ``res_finger[5:0]``, ``res_number[4:0]``, ``res_y[23:0]`` (Q in 23:12), ``res_restart``, ``res_h_init[15:0]``
     - finger output strobe, 32 cycles after the job, one a cycle at most
   * - control, combiner
     - ``member[47:0]``, ``member_next[47:0]``, ``member_number[8][4:0]``; ``settled_valid[7:0]``, ``settled_number[8][4:0]``, ``no_fingers[7:0]``; ``resync``
     - member strobes of window ends for each user's ``member_number`` and the number after it; for each user the lowest ``last_n`` over its enabled fingers (valid only when all are set); users with no enabled finger
   * - channel estimator, combiner
     - ``token_valid``, ``token_finger[5:0]``, ``token_number[4:0]``, ``token_v[33:0]`` (Q in 33:17)
     - weighted output strobe
   * - combiner, control
     - ``dropped_count[4:0]``
     - symbols dropped two cycles before, up to 16 (24 at ``LANES`` = 3) on a resynchronization. The combiner registers each accumulator's drop and sums them in the next cycle, so the sum does not follow the allocation logic in the same cycle; ``DROPPED`` therefore counts a drop three cycles after it, which no register read can tell from the cycle of the drop, since a read takes longer through the crossing.

Sizes
-----

Cell count and lane count
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane count is the sizing parameter, and it is set to 4. The plan estimated 31,000 cells with about 5,200 flip-flops. The trial synthesis gave 86,475 logic cells (buffers and ties aside) and 11,272 flip-flops at 4 lanes, and 80,694 and 11,109 at 3 lanes, so neither setting is near the estimate, and the planned size is corrected to 86,000 logic cells. We keep 4 lanes because at 3 a window can still be read 584 cycles after it ends at the nominal rate (Lanes and the frame), longer than a finger's 583-cycle window period, and table writes then take effect a window late in the worst case. The counts and the reasoning are in runs/ (Trial synthesis and the lane count).

.. list-table:: Flip-flops by unit at 4 lanes
   :header-rows: 1

   * - unit
     - flip-flops
     - main holders
   * - control
     - 3,406
     - finger table (48 x 26 bits), active entries, window state, codes
   * - four lanes and correlators
     - 3,501
     - window buffers (4 x 256), multiplier and update pipelines
   * - channel estimator
     - 2,578
     - state array (48 x 42 bits)
   * - combiner
     - 1,298
     - 16 accumulators, output FIFO (16 x 24 bits)
   * - input stage, sample store, crossing
     - 485
     - port register, write buffers, bank data registers

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um)
     - 197,958
   * - four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um)
     - 385,066
   * - standard cells after buffer removal, with scan flip-flops
     - 1,461,000
   * - core at 53% utilization, with 5% allowed for placement repair
     - 3,994,000

Utilization is the placed standard-cell area (fill and decap aside) plus the macro area, over the core area. A 4:1 outline of that core is 994 x 4033 um (die 1014 x 4056 um), against the plan's 780 x 3110 um. With the macros 80 um from the east core edge, the west channel beside the weight macros is 201 um wide after the 10 um halo, where the plan had 55 to 90 um, and the east channel 70 um. Global route showed that the west channel has room, and that the traffic that crosses the weight macros, where no layer below Metal5 runs north-south, is what overflowed (runs/ Channel keep-outs and band assignment).

Timing budget at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The period of 7.14 ns, less 0.25 ns of setup uncertainty and 5% derate, leaves about 6.4 ns for a register-to-register path, and about 5.5 ns of logic after clock-to-output and setup of a scan flop.
- The SRAM read (clock to ``DOUT``) takes 5.0 to 5.6 ns, so every output bit goes straight into a flop by the macro's pins.
- Port paths have 7.14 - 3.6 - 0.25 = 3.29 ns inside the block. The sample register sits by the west pins.
- A signal between bands travels up to 3 mm, about 1 ns with repeaters. Where it feeds deep logic it is registered in the receiving unit first: the estimator registers the lanes' result bus, and the combiner registers the membership, settled numbers and resynchronization from the control unit and the token from the estimator. The token and the control inputs are then one cycle late alike, so the combiner sees them in the same order as at its ports; a soft word leaves one cycle later than without the token register, and one more for the registered completion test (Combiner rules).
- The lane's loop is the accumulator (one cycle). The multiplier may have two stages, because the turnaround from the last filter product to the first update product is at most 4 cycles. The update after the multiplier has no loop and may be pipelined.

Floorplan
---------

The block is a tall strip, 4:1, and every macro stands 80 um from the east core edge in the kit's poly direction (R0 or MX), so that a continuous west channel and a narrow east channel run past the stack. From north to south, with each band's share of the free height:

- the control band under the north pins (register port, clocks, resets and scan), 7%,
- antenna 0's banks as a face-to-face pair (R0 over MX), with 5% between them,
- the input band, which holds the sample register and the write buffers and reaches the east edge, 7%,
- antenna 1's banks as a pair, with 5% between them,
- the window band, 1%,
- weight macros 0 and 1 as a pair with lanes 0 and 1 in the band between them, 21%,
- a band between the pairs, 1%,
- weight macros 2 and 3 with lanes 2 and 3, 21%,
- the back end (channel estimator, combiner, FIFO) along the south edge, 32%.

The shares follow the units' cell areas at placement: 0.46 mm2 for the control unit, the register crossing and the sample path, 0.30 mm2 for each pair of lanes with their correlators, and 0.49 mm2 for the estimator and the combiner, so that each group fills about half of its bands. The window band and the band between the weight pairs lie between macro edges without pins.

The sample pins sit in the input band on Metal3. Each ``smp_out`` pin leaves the east edge at exactly the height of its ``smp_in`` pin, so two abutted instances meet pin to pin, and the sample register between them is placed by the west pins. The soft port is on the south edge and the register port, clocks and scan pins on the north edge.

Rows stop 10 um short of every macro. Both channels beside each weight macro, and the east channel beside each sample bank, are placement keep-outs over the macro's height and its halo, so no unit can spread past a macro through a channel, and the channels keep their tracks for the vertical traffic between bands (window bus, result bus, scan, resets and the clock trunk) on Metal2 and Metal4. A wire from the east half of a band takes the east channel. The global router does not detour a wire 700 um to the west, and took such wires straight over the macros before the east channel was opened. East-west wires cross the macros on Metal5.

Each large unit is held in its band: the control unit, the register crossing, the input stage and the sample store north of the weights, lanes 0 and 1 and lanes 2 and 3 between their pairs, and the estimator and the combiner in the back band. After global placement, a unit that lies partly outside its band is squeezed into it in height, in its own order. Each band then becomes a placement region that holds its units and every other cell that lies nearest to it, and the placement is refined and legalized inside the regions. The regions are removed once the cells are legal, because buffers added later belong to no region, and from then on cells only move by legalization. A unit may have at most 2% of its cell area outside its band (``make band-check`` on any checkpoint). North of the weights, the rows between the banks of a pair and the input band's rows east of the banks are pockets that wires leave only to the west or into the east channel, since no layer below Metal5 crosses a bank north-south. The pockets are for the sample store and input stage cells that serve the bank pins and the sample port: while the regions are refined, each bank with its halo is a placement blockage (the placer sees only a region's own macros) and each pocket is a partial blockage that leaves half of its sites. Regions made before the first placement did not converge, because the placer starts each region's cells at its centre (runs/ Band regions for the units).

The power grid has Metal1 rails, Metal5 horizontal straps that also cross the macros (whose supply pins are vertical Metal4 stripes), and TopMetal1 vertical straps, which carry the block's supply pins. Each full-width Metal5 strap is centred on a Metal1 rail of its own net, so the via stack from a rail up to TopMetal1 never passes through a strap of the other net. TopMetal2 is left to the chip. Signals route on Metal1 to Metal5.

Clock tree
----------

The ``clk`` pin is at the north edge above the west channel. The tree is built by flow/cts.tcl from the floorplan, not left to the tree builder's defaults:

- A trunk runs down the west channel on a rule of double width and spacing. Two feed repeaters reach one node that splits the bands into a northern and a southern half, and each half's node drives the taps of its bands.
- Each band has its own register tap. The tree builder then builds each tap net and each gated net with at most 8 sinks a buffer, as the kit's fanout limit requires, with a branch buffer every 150 um and no dummy loads. A small gated net that the builder leaves on its root buffer is split into clusters of eight, each behind a buffer of its own.
- A clock gate whose registers lie in several bands is copied into each of them. With the units held in their bands this is rare. Every gate is placed at the mean position of its registers and drives its branch through a buffer beside it, because the gate cell alone is slow (0.9 ns into the SRAM clock pins). Gates share taps of eight, each placed at the mean position of its gates.
- A balancing pass after the tree puts buffers in front of the early taps and gates until their latest sinks meet the latest sink before balancing. The SRAM clock pins, which the tree builder drives two levels above the registers beside them, are padded after the taps and gates.
- SRAM clock pins are sinks like the registers and count in the skew. The 37 sample-port registers sit in the input band under one tap, so the west and east port registers are clocked together.

The targets are an insertion delay of at most 2.7 ns, a skew of at most 0.6 ns over registers and SRAM clock pins, and a spread of at most 0.5 ns over the sample-port registers, at the slow and the fast corner. scripts/clock_report.tcl measures them, one corner a session, and fails above them. The figures of each tree are in runs/.
