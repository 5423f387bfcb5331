# Moab-MUD

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip, hardened as one arrayable IHP SG13G2 macro, `moab_mud`. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps with length-16 codes and QPSK. Each of its 48 fingers filters one path with the user's code plus an adapted part that is kept orthogonal to the code and updated blind by LMS, a decision-directed channel estimator follows each finger, and a combiner adds the paths by maximal ratio and the antennas by equal gain into 8-bit soft bits. Four MAC lanes, four sample SRAMs and four weight SRAMs carry the work at 140 MHz. The chip places four instances side by side.

![layout](runs/layout.png)

The first routed layout (route 3), north up, 1014 x 4056 um: the TopMetal1 supply straps run north-south over everything, and the eight SRAMs stand 80 um from the east edge. runs/placement.png colours the units of the same placement.

The design is specified in doc/specification.rst and doc/interface.rst, the verification plan is doc/verification.rst, and the review of the plan is doc/design_review.rst. Runs and their records are in runs/.

## Targets and results

Figures of the layout come from `make signoff` on route 3 unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner, 5% OCV, 0.25 ns uncertainty | 7.14 ns, no negative slack | -4.53 ns, 969 endpoints (missed) | runs/signoff.rst, route 3 |
| hold at every corner | no negative slack | -0.98 ns at the slow corner, -0.45 ns at the fast corner (missed) | runs/signoff.rst, route 3 |
| soft symbols per 1000 cycles, sustained workload | at least 13.7 | 13.714, no drop, gap flag or error | `make bench`, run `workload` |
| longest window-to-soft-word latency | none, it shows the scheduling margin | 173 cycles | `make bench`, run `workload` |
| bench runs | 12 at most, under 40 s | 12 runs, about 4 s | `make bench` |
| coverage, in CI | 90% of lines and branches | 99.6% and 99.1% | runs/mutants.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | runs/mutants.rst |
| cells | about 31,000 (estimate) | 86,201 logic cells at synthesis (sign-off `size` passes at most 93,000), 111,645 placed cells | runs/trial_synthesis.rst |
| utilization | 53% at RTL freeze | 53.5% at global placement, 56.8% routed | runs/rtl_freeze.rst |
| outline | 4:1 | 1014.24 x 4055.94 um die (3.999:1), core 994.08 x 4033.26 um | runs/rtl_freeze.rst |
| clock insertion, skew, sample-port spread | 2.7 ns, 0.6 ns, 0.5 ns | routed and extracted: slow corner 2.072, 0.729 (skew missed), 0.000 ns; fast corner 0.894, 0.305, 0.000 ns | runs/signoff.rst, route 3 |
| routing | no overflow, no violation | global route 17, detailed route 0 violations; 1 supply short on Metal5 | runs/route_3.rst |
| antennas | none | 189 nets over the ratio (no repair in this pass) | runs/route_3.rst |
| static IR drop | 3% per rail | `ir` passes, with ideal supplies on the TopMetal1 pins | runs/signoff.rst |
| DRC, LVS | clean, no waiver | DRC deck passes (density not checked); LVS finds the one supply short | runs/signoff.rst |
| abutted timing from the Liberty views | setup and hold met | not run | |

## Status

The RTL is frozen (runs/rtl_freeze.rst). The design is placed, routed and streamed to GDS, and `make signoff` has run every check of `signoff` in both modes and the project's own checks on it. It is not signed off: the verdict is SIGNOFF OPEN, with 23 checks passed and every miss listed in signoff/pending with its figure (runs/signoff.rst). The misses:

- Setup misses by 4.5 ns and hold by up to 1 ns, with 247 slew and 128 capacitance violations. The flow repairs timing only on placement estimates, and the routed wires past the macros are much longer. Repair after global route, and after the tree on the clock gates' enable nets, is the next step.
- The netlist-against-RTL check fails on names, not logic: synthesis widens the combiner's sum arrays into two words, and the flops lose the RTL's element names. The fix (`memory -nowiden` ahead of `synth`) passed on its own netlist and is the first change of the next pass (runs/rtl_check.rst).
- 189 antenna violations, because antenna repair rerouted 27,307 nets for over 35 minutes and was left out of this pass.
- One VDD-to-VSS short where a rail's via stack to TopMetal1 meets a Metal5 strap.
- The slow-corner clock insertion is over 2.7 ns.

The cell count is about 2.8 times the planned 31,000. Both lane counts were synthesized (86,475 logic cells at 4 lanes, 80,694 at 3), neither is near the estimate, and the lane count stays at the planned 4 (runs/trial_synthesis.rst). Other open items and known weaknesses:

- Mutant survivors 12, 21, 27, 95, 103 and 109 are listed with their reasons in runs/mutants.rst. Mutant 27 is a real miss of the testbench.
- At 3 lanes a window can wait longer than one window period, so finger-table writes can take effect a window late. The vectors are generated for 4 lanes only.
- The hand-off views (LEF, Liberty at three corners, abutment timing) are not built yet.

## Tools and commands

The sign-off tool is `signoff` (version 1.6), which must be installed on the machine. Only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` (run by `.ci/run`, 18 minutes on 15 cores) | the test command: model unit tests, vectors replayed through the model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and bad-input cases, and `signoff run --early` on the placed database |
| `make vectors` | regenerates tests/cases/ from model/gen_cases.py and replays every case through the model |
| `make bench`, `make mutants` | the testbench alone, or with coverage and mutants |
| `make flow-place`, `make flow-groute` | the flow through placement or global route (build/flow/) |
| `make flow-cts`, `make flow-route`, `make layout` | clock tree, routing, and the final database, netlist, GDS and picture |
| `make clock-report`, `make scan-shift`, `make xcheck` | the project's own checks: clock insertion, skew and port spread at both corners, the scan-shift simulation through every chain, and the four-state simulation after reset |
| `make check-cases`, `make clock-cases`, `make scan-cases`, `make xcheck-cases` | each own check on its bad inputs, which must fail |
| `make signoff` | rebuilds the layout, then runs every check of `signoff` and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
