# Moab-MUD

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip, hardened as one arrayable IHP SG13G2 macro, `moab_mud`. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps with length-16 codes and QPSK. Each of its 48 fingers filters one path with the user's code plus an adapted part that is kept orthogonal to the code and updated blind by LMS, a decision-directed channel estimator follows each finger, and a combiner adds the paths by maximal ratio and the antennas by equal gain into 8-bit soft bits. Four MAC lanes, four sample SRAMs and four weight SRAMs carry the work at 140 MHz. The chip places four instances side by side.

![placement](runs/placement.png)

Placement of the trial netlist (place 5), north up, 1012 x 4048 um: control in blue, input stage in orange, sample store in red, lanes and correlators in green, channel estimator in purple, combiner in brown, macros in dark grey.

The design is specified in doc/specification.rst and doc/interface.rst, the verification plan is doc/verification.rst, and the review of the plan is doc/design_review.rst. Runs and their records are in runs/.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at the slow corner, 5% OCV, 0.25 ns uncertainty | 7.14 ns, no negative slack | placement: WNS -0.168 ns, TNS -0.21 ns (within 5% of the period); not yet routed | runs/place_trial.rst, place 5 |
| hold at the fast corner | no negative slack | placement with ideal clocks: -0.257 ns on SRAM inputs, repaired after the clock tree | runs/place_trial.rst, place 5 |
| soft symbols per 1000 cycles, sustained workload | at least 13.7 | 13.714, no drop, gap flag or error | `make bench`, run `workload` |
| longest window-to-soft-word latency | none, it shows the scheduling margin | 173 cycles | `make bench`, run `workload` |
| bench runs | 12 at most, under 40 s | 12 runs, about 4 s | `make bench` |
| coverage | 90% of lines and branches | 99.6% and 99.1% | runs/mutants.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | runs/mutants.rst |
| cells | about 31,000 (estimate) | 86,204 logic cells at synthesis, 105,983 placed cells | runs/trial_synthesis.rst |
| utilization | 53% at RTL freeze | 53.4% at placement | runs/place_trial.rst, place 5 |
| outline | 4:1 | 1012 x 4048 um die (3.999:1) | runs/place_trial.rst |
| clock insertion, skew, sample-port spread | 2.7 ns, 0.6 ns, 0.5 ns | slow corner 3.914, 0.765, 0.038 ns (missed); fast corner 2.345, 0.476, 0.039 ns (met), on the clock tree of place 2 | runs/cts_2.rst |
| global route | no overflow | 10,348 overflow on place 5, over the weight macros | runs/groute_place.rst |
| static IR drop | 3% per rail | not run | |
| abutted timing from the Liberty views | setup and hold met | not run | |

## Status

The RTL, the reference model, the testbench with mutants and coverage, the constraints and the flow through placement are in place, and the placed design is within 5% of the period at the slow corner. The clock tree, routing and finishing stages exist, but the design does not route yet: global route overflows over the weight macros, because the placer spreads the estimator, combiner and lanes across the bands (runs/groute_place.rst). The design is not signed off, and the GDS, the full `signoff` run, RTL freeze and the hand-off views (LEF, Liberty at three corners, abutment timing) are open.

The cell count is about 2.8 times the planned 31,000. Both lane counts were synthesized (86,475 logic cells at 4 lanes, 80,694 at 3), neither is near the estimate, and the lane count stays at the planned 4 (runs/trial_synthesis.rst). Open items and known weaknesses:

- Mutant survivors 12, 21, 27, 95, 103 and 109 are listed with their reasons in runs/mutants.rst. Mutant 27 is a real miss of the testbench.
- The clock tree misses insertion and skew at the slow corner. Most of it is gated trees that span several bands, which the same band regions would cure.
- Holding each unit in its band with placement regions did not converge in the placer with four regions, and one region for the back end alone moved the other units and made the overflow twelve times worse (runs/regions_trial.rst). Routing needs the band plan held by another means.
- At 3 lanes a window can wait longer than one window period, so finger-table writes can take effect a window late. The vectors are generated for 4 lanes only.

## Tools and commands

The sign-off tool is `signoff` (version 1.6), which must be installed on the machine. Only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` (run by `.ci/run`, 13 minutes on 15 cores) | the test command: model unit tests, vectors replayed through the model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and bad-input cases, and `signoff run --early` on the placed database |
| `make vectors` | regenerates tests/cases/ from model/gen_cases.py and replays every case through the model |
| `make bench`, `make mutants` | the testbench alone, or with coverage and mutants |
| `make flow-place`, `make flow-groute` | the flow through placement or global route (build/flow/) |
| `make flow-cts`, `make flow-route`, `make layout` | clock tree, routing, and the final database, netlist, GDS and picture |
| `make clock-report`, `make scan-shift`, `make xcheck` | the project's own checks: clock insertion, skew and port spread at both corners, the scan-shift simulation through every chain, and the four-state simulation after reset |
| `make check-cases`, `make clock-cases`, `make scan-cases`, `make xcheck-cases` | each own check on its bad inputs, which must fail |
| `make signoff` | rebuilds the layout, then runs every check of `signoff` and the own checks |
