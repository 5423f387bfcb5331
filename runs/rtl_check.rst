Netlist against RTL
===================

We ran ``signoff run --only equiv,rtl`` on the database of clock tree 3, with a configuration of our own that pointed at it. The first attempt could not read the netlist::

    ERROR: Cannot add cell `\clock_pad_0' because a signal with the same name was already created

The clock-tree script names each buffer and its output net alike, which Verilog readers refuse. The finish stage now renames such nets (324 of them) before it writes the netlist. The scan-shift simulation stopped on the same names in Verilator when it was run on the clock-tree database.

With the names fixed, ``equiv`` passed (6 of 6 items, 73 s) and ``rtl`` failed after 754 s::

    FAIL  rtl          5 of 6 items passed, 754 s
        fail registers: 114 of 11560 registers' next states differ from the RTL: u_combiner.sum_i[1][0], ...
        note: 38 registers of the final netlist have no partner: u_combiner.sum_i[0][19], ...

Cause
-----

The combiner's sums are arrays (``logic [18:0] sum_i [SLOTS]``) written at fixed indices. The reader turns each into a memory with 16 write ports, and the memory pass inside ``synth`` widens it into 2 words of 152 bits, after which the flops are named after those words. Netlist flop ``sum_i[w][19*k+b]`` holds RTL ``sum_i[8*w+k][b]``, so ``sum_i[1]`` was paired with the wrong element and the elements of the first word above bit 18 had no partner. The 114 failing registers are ``sum_i[1]``, ``sum_q[1]`` and the 19-bit registers loaded from the sums (``add_base_i``, ``add_base_q``, ``emit_i``, ``emit_q``). Nothing was merged, and the testbench passes on the synthesized netlist.

Fix
---

Mapping the arrays to flops before ``synth``, with ``memory -nowiden``, keeps one 19-bit word for each element. On a netlist synthesized that way, ``equiv`` and ``rtl`` both passed (``rtl`` 7 of 7 items in 531 s, with 380 of 36,604 compare points resting on 20,000 random cycles, all multiplier products). The cell count moved from 116,621 to 116,592.

The change is not in flow/synth.tcl yet. It changes the netlist and so the whole layout, and the routed layout of this pass was built from the netlist without it. It is the first change of the next pass, and until then ``rtl`` fails on the routed layout for this reason.

Noted on the way: the first ``check`` of that synthesis reports 672 undriven read paths of the estimator's 48-entry ``state`` array, for finger indices 48 to 63. Those reads are out of range in the RTL as well, where they give X. Whether an index above 47 can be formed was not checked.
