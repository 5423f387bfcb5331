Clock trees 3 to 5
==================

Clock tree 3 is flow/cts.tcl as it stood, on place 5. Clock tree 4 is the same script on the keep-out placement (walls_trial.rst). Clock tree 5 is the revised script on the keep-out placement, and clock tree 6 the same script on place 6 (walls_trial.rst), which was routed.

Diagnosis of clock tree 3
-------------------------

At the slow corner the latest sink was 3.77 ns before balancing, under the main copy of a lane's clock gate, and the balancing pass padded every other tap and gate up to it (306 buf_4 pads, about 0.145 ns each). That branch was late for three reasons:

- The gate tap sat on the trunk at x = 22 um and drove 8 gates spread over 1,100 um, so the gate input had a slew of 0.62 ns.
- The placer had left the main copy of each gate up to 360 um from its registers. The weak gate cell then drove that wire with a slew of 0.3 to 0.5 ns and took 0.68 ns.
- Register taps receive their edge at 1.43 to 1.63 ns from the pin, and a register is another 0.6 to 0.85 ns below its tap, so even without pads the registers arrive at 2.5 to 3.3 ns.

The skew was mostly the SRAM clock pins. The tree builder drives them two levels below the root of their net, while the registers beside them sit four or five levels down, so they came 0.4 to 0.6 ns early, and the balancing pass did not pad them.

Changes
-------

- Every gate, the main copy too, is moved to the mean position of the registers it drives, with its driver beside it.
- Each gate tap sits at the mean position of its 8 gates, not on the trunk.
- The balancing target is taken once, before any pads. Taps and gates are padded first, and the SRAM clock pins after them, since their arrival moves with the pads above them (padding both in one round overshot and raised the target to 3.99 ns).
- After the bounded setup pass, a second pass may only remove buffers, size and swap pins. The first pass had threaded a chain of 40 buf_1 rebuffer cells into a control-to-estimator path (-0.727 ns in clock tree 4).

Results
-------

Clock figures from scripts/clock_report.tcl, one corner a session, with placement estimates of the wires. Setup at the slow corner and hold at the fast corner from the stage's own report.

.. list-table::
   :header-rows: 1

   * - run
     - slow insertion / skew / port spread (ns)
     - fast insertion / skew / port spread (ns)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - pad buffers
   * - clock tree 3 (place 5, old script)
     - 4.049 / 0.768 / 0.081
     - 2.404 / 0.452 / 0.083
     - -0.875 / -9.17
     - +0.017
     - 306
   * - clock tree 4 (keep-outs, old script)
     - 3.924 / 0.680 / 0.034
     - 2.416 / 0.566 / 0.029
     - -0.727 / -11.10
     - +0.037
     - 225
   * - clock tree 5 (keep-outs, revised script)
     - 3.447 / 0.514 / 0.034
     - 2.077 / 0.497 / 0.029
     - -0.499 / -5.89
     - +0.017
     - 195
   * - clock tree 6 (place 6, revised script)
     - 3.203 / 0.430 / 0.009
     - 1.900 / 0.347 / 0.021
     - -1.255 / -34.12
     - +0.031
     - 116

Five trials on place 5 led to the revision. Moving the gates alone took the slow insertion to 3.48 ns and the setup WNS to -0.43 ns. Padding the SRAM pins in the same rounds as the gates made an SRAM clock pin the latest sink, at 3.78 ns.

On place 6 the setup pass left -0.707 ns, and the stage ended at -1.255 ns after the hold passes (610 hold buffers). The worst paths run from a control register across the die into the combiner, through a chain of 18 buf_1 rebuffer cells that the buffer-free pass did not remove. These paths are left to an engineering change on the routed database.

Open
----

- The slow-corner insertion is 0.75 ns over its limit of 2.7 ns. The trunk alone takes 1.4 to 1.7 ns to the register taps. A register tap placed at x = 22 um ends up 380 to 510 um east after repair and legalization, which puts a long stub on each trunk node net, and the gate taps on the root net slow the north node by about 0.27 ns. Neither was changed in this pass.
- The tree builder still splits the SRAM pins from the registers inside each tree, which adds a level for the registers.
