Moab-MUD interface
==================

This note specifies what is seen at the ports and registers of ``moab_mud``. It is written so that the block can be verified from it without reading the RTL. The arithmetic behind the soft values is given in the specification (doc/specification.rst), and the reference model follows both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 140 MHz (7.14 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - north
     -
     - register port clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - async
     - register port reset, active low
   * - ``smp_in_valid``
     - in
     - 1
     - west
     - ``clk``
     - sample word valid
   * - ``smp_in_data``
     - in
     - 36
     - west
     - ``clk``
     - sample word
   * - ``smp_out_valid``
     - out
     - 1
     - east
     - ``clk``
     - ``smp_in_valid`` one cycle later
   * - ``smp_out_data``
     - out
     - 36
     - east
     - ``clk``
     - ``smp_in_data`` one cycle later
   * - ``soft_valid``
     - out
     - 1
     - south
     - ``clk``
     - soft word valid
   * - ``soft_data``
     - out
     - 24
     - south
     - ``clk``
     - soft word
   * - ``soft_ready``
     - in
     - 1
     - south
     - ``clk``
     - soft word accepted when high with ``soft_valid``
   * - ``reg_req``
     - in
     - 1
     - north
     - ``cfg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - north
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - north
     - ``cfg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``cfg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``cfg_clk``
     - read data of the last read
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     -
     - test mode, opens the clock gates and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 5
     - north
     -
     - chains 0 to 3 on ``clk``, chain 4 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 5
     - north
     -
     - chain outputs (low in the RTL, connected by scan insertion)

In functional operation ``scan_en`` and ``test_mode`` must be low.

Sample stream
-------------

The front end delivers, for every chip, one word for antenna 0 and then one word for antenna 1, 7.68 M words/s in all (on average one word every 18.23 core cycles). A word is taken in every cycle in which ``smp_in_valid`` is high. There is no ready signal, so the block never stalls the stream.

.. list-table:: Sample word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - I of the on-time half-chip sample, two's complement
   * - 15:8
     - Q of the on-time half-chip sample
   * - 23:16
     - I of the late half-chip sample
   * - 31:24
     - Q of the late half-chip sample
   * - 32
     - antenna
   * - 33
     - chip parity, equal to bit 0 of the chip index within the slot
   * - 34
     - slot start, set on both words of the first chip of a 2560-chip slot
   * - 35
     - frame start, forwarded only

Every word is forwarded unchanged to ``smp_out_*`` one cycle after it arrives, including during alignment errors. While the core is in reset, ``smp_out_valid`` is low and words are not taken. The reset synchronizer releases the core at the second rising edge of ``clk`` after ``rst_n`` rises, so the first word taken is the one sampled at the third edge. A word presented in the first or second cycle after ``rst_n`` rises is ignored and not forwarded.

Two words of the same antenna must be at least 10 core cycles apart. A sample bank can be busy with reads for 8 cycles, and each antenna has a one-word write buffer, so a closer pair could overflow it. A word that passes the alignment checks and comes fewer than 10 cycles after the previous word written for its antenna is dropped, whatever the state of the banks. It sets the ``SAMPLE_OVERFLOW`` flag and resynchronizes the stream (see below), and it still moves the chip index and the expected antenna on. Spacing is counted from written words only, so a word dropped by the alignment checks or as an overflow does not count.

Stream alignment
~~~~~~~~~~~~~~~~

After a core reset no word is written and no symbol is produced until the first antenna-0 word with slot start set. That word is chip 0 of the 512-chip sample history. From then on the block expects antenna 0 and antenna 1 in turn, with the chip index rising by one at every antenna-0 word (modulo 512).

.. list-table:: Alignment checks, in the order they are applied to a word
   :header-rows: 1

   * - condition
     - action
   * - antenna differs from the expected one
     - ``ALIGN_ERROR`` set, resynchronization. An antenna-0 word is then taken as the first word of the next chip, an antenna-1 word is dropped.
   * - antenna-0 word with slot start, chip index not 0
     - ``ALIGN_ERROR`` set, resynchronization, the word becomes chip 0
   * - parity differs from bit 0 of the chip index (antenna-0 word)
     - ``PARITY_ERROR`` set, resynchronization, the chip index moves on by one more, so that the word is written with matching parity
   * - parity differs from bit 0 of the chip index (antenna-1 word)
     - ``PARITY_ERROR`` set, resynchronization, the word is dropped

Slot start on an antenna-1 word is not checked. A slot start that finds the chip index at 0 (every 2560 chips, since 2560 is five times 512) is normal.

A resynchronization has the same effect whatever caused it:

- every finger's pending windows are discarded, and results of finger-symbols already in the lanes are not used,
- every symbol still open in the combiner is closed and counted as dropped, and every user's next soft word carries the gap flag,
- every enabled finger restarts its adapted part at zero and reloads its channel estimate from the finger table,
- a code change that is waiting takes effect at once,
- no window is served until all 16 of its chips have been written after the resynchronization.

How many symbols a resynchronization closes depends on how far their results had progressed, so the drop counter can move by up to two per user (three at ``LANES`` = 3).

Soft decisions
--------------

.. list-table:: Soft word
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - soft I, two's complement
   * - 15:8
     - soft Q, two's complement
   * - 18:16
     - user
   * - 22:19
     - the user's symbol number modulo 16
   * - 23
     - gap flag

The port is a valid/ready stream. A word stays on ``soft_data`` with ``soft_valid`` high until a cycle with ``soft_ready`` high. Words of one user leave in symbol order. Words of different users are interleaved in no fixed order.

The gap flag is set on a user's first word after any of its symbols was dropped or after a resynchronization. A symbol is dropped when the 16-word output FIFO is full at the moment the symbol completes, or when a newer symbol needs the accumulator that it holds (see the specification). Each dropped symbol increments the dropped-symbol counter.

While ``rst_n`` is low, ``soft_valid`` is low and the FIFO is empty.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``. They must stay stable while ``reg_req`` is high.
2. The block performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` changes to the read data in the cycle in which ``reg_ack`` rises.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. Outside a register port reset it does so only after ``reg_req`` has fallen. The next request may start in the following cycle.

An access takes at most 12 ``cfg_clk`` cycles from request to acknowledge. A write to a code register may be held longer (see the code registers). ``reg_rdata`` is a ``cfg_clk`` register. It keeps the data of the last read until the next read is acknowledged, and it is 0 after a register port reset.

Reading or writing an address that is not in the map completes normally. Reads return 0 and writes are ignored. Reserved bits read as 0.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- While ``cfg_rst_n`` is low, ``reg_ack`` is low and requests are not taken. A request that is open when ``cfg_rst_n`` falls is abandoned on the register side. The core either completes it with the address, data and direction that were presented, or does not perform it at all, and it never writes any other register.
- While ``rst_n`` is low, the core does not take requests and ``reg_ack`` does not rise. A request that has not been acknowledged when ``rst_n`` falls is performed once the reset ends, on registers that hold their reset values. This holds even if the core had performed it before the reset, so a write lands again and a read returns the value after the reset.
- A request that was acknowledged before ``rst_n`` fell is not performed again, provided ``rst_n`` stays low for at least one ``clk`` cycle. ``reg_ack`` stays high until ``reg_req`` falls, and ``reg_rdata`` keeps the data read before the reset.
- A reset of one domain leaves the other working. The core keeps processing samples through a register port reset, and the register port stays usable through a core reset (its requests wait).
- In the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, a request may be raised and will be served.

Register map
------------

All registers are 32 bits. Register writes land in the core a few core cycles before ``reg_ack`` rises.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00 to 0x2F
     - ``FINGER[f]``
     - RW
     - 0
     - finger table, one entry for finger f (0 to 47)
   * - 0x30 to 0x37
     - ``CODE[u]``
     - RW
     - 0
     - spreading code of user u (0 to 7)
   * - 0x38
     - ``CONTROL``
     - RW
     - 0x0000_5256
     - step sizes and scales
   * - 0x39
     - ``STATUS``
     - RW1C
     - 0
     - sticky error flags
   * - 0x3A
     - ``DROPPED``
     - RW
     - 0
     - dropped-symbol counter; any write clears it
   * - 0x3B
     - ``ID``
     - RO
     - 0x4D4D_0100 + LANES
     - block identifier and lane count

.. list-table:: FINGER[f]
   :header-rows: 1

   * - bits
     - field
     - description
   * - 8:0
     - ``DELAY``
     - path delay in half-chips (0 to 511); window n of the finger covers chips ``DELAY/2 + 16n`` to ``DELAY/2 + 16n + 15`` at half-chip phase ``DELAY mod 2`` (0 on-time, 1 late)
   * - 15
     - ``ENABLE``
     - finger enabled
   * - 23:16
     - ``H_INIT_I``
     - initial channel estimate, I, two's complement
   * - 31:24
     - ``H_INIT_Q``
     - initial channel estimate, Q

Finger f belongs to user ``f / 6`` and antenna ``(f / 3) mod 2``, as path ``f mod 3``. The mapping is fixed. The delays of a user's enabled fingers must lie within 31 half-chips of each other (less than one symbol). Outside that rule a user's soft words are not specified, but the block keeps working and other users are not affected.

.. list-table:: CODE[u]
   :header-rows: 1

   * - bits
     - field
     - description
   * - 15:0
     - ``CODE``
     - bit k gives chip k of the code: 0 for +1, 1 for -1

.. list-table:: CONTROL
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 3:0
     - ``MU``
     - 6
     - LMS step exponent, the update is divided by 2 to the power ``MU + 8``
   * - 6:4
     - ``BETA``
     - 5
     - channel estimator step exponent (0 to 7)
   * - 11:8
     - ``Y_SHIFT``
     - 2
     - right shift from the 24-bit finger accumulator to the 12-bit finger output is ``Y_SHIFT + 6``
   * - 15:12
     - ``SOFT_SHIFT``
     - 5
     - right shift from the combined sum to the 8-bit soft value

The reset values suit samples whose wanted path reaches about a quarter of full scale per chip. With ``BETA`` at 2 the decision-directed estimates slipped phase on the model's multipath cases, and at 5 they held. ``CONTROL`` should be written while no finger is enabled. A write while fingers are running takes effect from the next finger-symbol that each unit starts, in no fixed order between fingers.

.. list-table:: STATUS (write 1 to clear a flag)
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - ``ALIGN_ERROR``
     - a misplaced slot start or a word of the wrong antenna
   * - 1
     - ``PARITY_ERROR``
     - a word's chip parity disagrees with the chip index
   * - 2
     - ``SAMPLE_OVERFLOW``
     - a sample word came fewer than 10 cycles after the previous word written for its antenna
   * - 3
     - ``OVERRUN``
     - a window ended while its finger's pending store was full
   * - 8
     - ``RUNNING``
     - read only: the chip index has started after the last core reset

``DROPPED`` counts dropped symbols of all users in bits 15:0 and stops at 0xFFFF. A write to it clears it. When a write and a drop meet in one cycle, the write wins and that drop is lost from the count.

When a flag is set and cleared in the same cycle, it stays set.

When requests meet
------------------

Finger table writes
~~~~~~~~~~~~~~~~~~~

A write to ``FINGER[f]`` is stored at once and read back at once, but the scheduler applies it only when finger f has no window waiting for a lane and none being read from the sample store. Until then the finger runs on the entry it had. A window keeps the delay, phase and enable under which it ended until its lane has read it. A second write before the first is applied replaces it.

- An enable is a write that sets ``ENABLE`` on a finger that is disabled. It takes effect at the finger's first window end after it is applied. The finger joins its user from the first symbol that no other finger of the user has ended yet, starts its adapted part at zero, and loads ``H_INIT`` into its channel estimate.
- A disable stops new windows. The windows that ended while the finger was enabled are still served, and their symbols wait for them.
- A delay change takes effect at the next window end under the new delay. A window that ends less than 16 chips after the finger's previous window end is not served, and a window whose number is not above the last one the finger ended is not served. So a move of less than 16 chips serves no symbol twice, and the finger sits out at most one symbol. A move of k windows later leaves the finger unserved for about k symbol periods, until its window numbers pass the last one it ended. A move of k windows earlier skips k of its window numbers, and for a user with a single finger these are k soft-word numbers that never come, with no gap flag and no ``DROPPED`` count.
- A write that keeps ``ENABLE`` set changes the delay and ``H_INIT`` and restarts nothing. A change of ``H_INIT`` is used at the finger's next restart. A restart takes ``H_INIT`` from the table when its lane picks the window.
- A write that lands while a window of the finger is still filling applies to that window, because the window has not ended.
- While a finger table write is waiting to be applied, a code write or an enable of another finger of the same user may see the user's latest window number before or after the waiting write, so its first symbol is not specified to the symbol. Software should leave about 500 core cycles between them.

Code writes
~~~~~~~~~~~

A new code takes effect for all of the user's fingers from one symbol number: the first number that no finger of the user had ended when the write landed. Windows with lower numbers use the old code. Each finger restarts its adapted part at zero on its first window with the new code. If no finger of the user has ended a window since the last core reset or resynchronization, the code takes effect at once.

A second write to a code register while the previous change still waits is held, with ``reg_ack`` low, until that change has reached all fingers (at most three symbol periods, about 1750 core cycles, while samples flow). A read of ``CODE[u]`` returns the last value written, which is the waiting code while a change waits.

Status and counter
~~~~~~~~~~~~~~~~~~

Flags are sticky, and a write of 1 clears them. An event in the same cycle as the clearing write leaves the flag set. ``DROPPED`` is cleared by any write, and a drop in the same cycle is not counted.

Soft port back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

``soft_ready`` may stay low for any time. The FIFO holds 16 words. Symbols that complete while it is full are dropped, counted and flagged, and processing of samples goes on unaffected, so weights and channel estimates do not depend on back-pressure.
