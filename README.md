# Moab-MUD

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip, hardened as one arrayable IHP SG13G2 macro, `moab_mud`. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps with length-16 codes and QPSK. Each of its 48 fingers filters one path with the user's code plus an adapted part that is kept orthogonal to the code and updated blind by LMS, a decision-directed channel estimator follows each finger, and a combiner adds the paths by maximal ratio and the antennas by equal gain into 8-bit soft bits. Four MAC lanes, four sample SRAMs and four weight SRAMs carry the work at 140 MHz. The chip places four instances side by side.

![layout](runs/layout.png)

Route 15 (runs/closure_4.rst), the last routed layout, 1014 x 4056 um, drawn by the finish stage: the whole die with its units' cells and the eight SRAMs (left) and a routed window at the corner of a weight SRAM with Metal2 to Metal5 (right), supply straps outlined. runs/placement.png colours the units of route 12's placement (route 15's placement is route 13's and was not drawn), each held in its band; the pockets between the sample banks are no fuller than the rest of the north band.

The design is specified in doc/specification.rst and doc/interface.rst, the verification plan is doc/verification.rst, the review of the plan and the later findings are doc/design_review.rst, and doc/integration.rst is for the chip team. Runs and their records are in runs/, listed in runs/runs.rst.

## Targets and results

Route 12 is the layout of closure pass 3 (runs/closure_3.rst), built by `make` from commit c9df5d4. `make signoff` on it gave SIGNOFF FAIL on `record` alone (the figures had moved from route 9), with 27 checks passed and 3 open; with the three pending rows below rewritten, `signoff run --record` on the same database gave SIGNOFF OPEN (27 passed; antenna, slack and electrical open) and renewed runs/signoff.csv (runs/signoff.rst).

| target | limit | measured on route 12 | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner, 5% OCV, 0.25 ns uncertainty | 7.14 ns, no negative slack | -0.779 ns, 91 of 23,818 endpoints, 19.4 ns in all (missed); recovery met (+0.32 ns) | runs/signoff.rst, c9df5d4 |
| hold at every corner | no negative slack | -0.046 ns at the fast corner, 2 endpoints (missed); 170 hold cells in the final netlist against the plan's 350 | as above |
| flow timing against sign-off | same worst paths, within 2% of the period | the final stage's -0.779 / -0.046 ns and endpoints equal sign-off's | runs/closure_3.rst |
| soft symbols per 1000 cycles, sustained workload | at least 13.7 | 13.714, no drop, gap flag or error | `make bench`, run `workload`, 7099f78 |
| longest window-to-soft-word latency | none, it shows the scheduling margin | 174 cycles on route 12's RTL; 175 since the registered completion test (runs/mutants.rst) | as above |
| bench runs | 12 at most, under 40 s | 12 runs, about 4 s of simulation | runs/mutants.rst |
| coverage, in CI | 90% of lines and branches | 99.6% and 99.2% | runs/mutants.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (survivor 10 taken to be equivalent, not proved) | `make mutants`, 7099f78 |
| cells | about 31,000 (estimate); sign-off `size` at most 93,000 logic cells | 115,577 cells at synthesis (sign-off's count), 85,309 logic cells; `size` passes | runs/signoff.rst |
| netlist against RTL, equivalence, crossings, structure, gate simulation | pass | pass (`rtl`: 381 of 11,808 registers' next states rest on random cycles) | runs/signoff.rst |
| utilization | 53% at RTL freeze | 53.7% at global placement | `make floorplan-check` |
| outline | 4:1, die at most 4,113,700 um2 | 1014.24 x 4055.94 um die (4,113,686 um2), core 994.08 x 4033.26 um | runs/rtl_freeze.rst |
| units in their bands | at most 2% of a unit's cell area outside; pockets between the sample banks no more than 10 points over the rest of the north band | 0.08% at most (lane 3); pockets 56.4% against 55.8% | `make band-check` |
| clock insertion, skew, sample-port spread | 2.7 ns, 0.6 ns, 0.5 ns at slow and fast | slow: 2.960, 0.877, 0.023 ns (insertion and skew missed); fast: 1.411, 0.456, 0.016 ns | `make clock-report`, runs/closure_3.rst |
| routing | no overflow, no violation, no open net | global route 0 overflow, detailed route 0 violations, open nets found by the ECO stage routed again (4 -> 0), `routing` and `lvs` pass | runs/closure_3.rst |
| antennas | none | 2 nets, from 236 after routing, after two rounds of diodes (397 diodes) (missed) | runs/signoff.rst |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | standard cells and port buffers met; 4 SRAM pins over the macros' own limits (bank `A_WEN` 0.609 ns against 0.595 ns, a weight macro's `A_DOUT` 79.8 fF against 64 fF) (missed) | runs/signoff.rst |
| static IR drop | 3% per rail | 0.07% (VDD) and 0.06% (VSS), with ideal supplies on the TopMetal1 pins | runs/signoff.rst |
| DRC, LVS | clean, no waiver | both pass; DRC density not checked, the SRAMs are black boxes | runs/signoff.rst |
| Liberty views against the routed macro | within 5% (floors 5 ps, 0.5 fF) | 935 figures a corner, all within; largest 1.98%, 2.02% and 2.20% at slow, typical and fast | `make views-check`, doc/integration.rst |
| west and east sample pins | every pair at the same height, layer and shape | 37 of 37 pairs | as above |
| abutted pair from the Liberty views | setup and hold met at every corner | setup 4.049 / 5.153 / 5.759 ns, hold 0.912 / 0.528 / 0.316 ns at slow / typical / fast | as above |

## Status

The design is not signed off. Route 12 passes every sign-off check but three, each in signoff/pending with its figure and cause: `slack` (setup -0.78 ns, hold -0.05 ns), `electrical` (four SRAM pins over the macros' own limits) and `antenna` (2 nets). signoff/pending now gives route 15's figures for `slack` and `antenna`, and has no `electrical` row, since route 15 met every electrical limit (below). The project's own clock report misses insertion (2.96 ns) and skew (0.88 ns) at the slow corner; every other own check passes, the Liberty check now included. No release has been made, and `signoff run --release` has not been run.

Closure pass 3 took setup from -1.98 to -0.78 ns, hold from -0.079 to -0.046 ns, the electrical misses from 42 slew and 36 capacitance pins and 105 unbuffered ports to four SRAM pins, and recovery to a pass (runs/closure_3.rst). The fixes: a buffer at every port, electrical repair to 1.0 ns of transition in every stage from placement to the ECO with the test enables included, clock gate drivers kept beside their gates, gate taps bounded in height and fewer tree buffers, the estimator's token registered in the combiner, and an open net check in the ECO stage. Still open, with their causes:

- Setup: the combiner's completion and order logic (6.5 ns of logic from an accumulator's symbol number to the emit registers) and the input stage's `_1252_` into 16 control registers. Route 11, the same flow without the token register and the tree changes, finished at -0.52 ns in a side folder: the placement moves the worst paths from run to run.
- Clock tree: the weight macros' clock pins come 0.5 ns later routed than on the tree stage's estimate, so they are the latest sinks and set both the skew and the insertion; the registers span 2.08 to about 2.7 ns.
- The ECO stage's detailed router leaves a clock trunk net open without counting a violation (route 11 and route 12); the stage now finds such nets by extraction and routes them again, but the router's cause is not known.
- Hold at the fast corner: 2 endpoints into the estimator, 46 ps short, after the antenna rounds.
- Antennas: 2 nets left after two rounds of diodes.

After route 12 the combiner's grant was moved to the cycle after its completion test, and the input stage now decodes its write event per antenna in its register: the causes of route 12's two worst setup paths (design review P23 and P24). The bench passes (latency 175 cycles) and the mutant scores stay above their limits (runs/mutants.rst).

Route 13 (runs/closure_4.rst), built by `make` from commit d0194f2, is the first layout of those fixes. It was better than route 12 at every stage up to detailed routing (-0.738 ns extracted, against -1.400 ns). Then the ECO stage's repairs timed every net they made by a near-zero wire load, because the stage read extracted SPEF and had no estimate of its own (design review P26), and sign-off's setup came to -2.645 ns. The ECO stage now makes the placement estimate under the SPEF, buffers SRAM outputs over 90% of their load limit (P27), and sizes cells for setup without inserting buffers (P28). Routes 14 and 15 took route 13's routed database through the corrected stage. Route 15 is what `make` at this commit builds. On route 15 `signoff run --only slack,electrical,antenna` found every electrical limit met, setup -0.669 ns (route 12: -0.779 ns), hold -0.067 ns at the fast corner and 3 antenna nets. Route 14 passed `lvs` and `routing`. DRC, LVS, the views, the own checks and `--record` were not run on route 15. The target table above, views/ and runs/signoff.csv therefore remain route 12's, and `rebuilt` and `record` are expected to differ until a routed layout is signed off. The placement stage now builds the `scan_en` tree itself, because the repair's own buffering of that 11,750-pin net did not finish in 2.5 hours with the OpenROAD version on this machine.

The hand-off views (LEF and Liberty at three corners) are committed in views/ from route 12 and held equal to the rebuilt ones by sign-off's `rebuilt` check.

Other open items and known weaknesses:

- The cell count is about 3.7 times the planned 31,000 (runs/trial_synthesis.rst).
- Mutant survivors 10, 12, 22, 94, 102, 103 and 109 are listed with their reasons in runs/mutants.rst; 103 is proved equivalent on the control unit (`make proofs`, in CI), and 102 and 109 act only in cycles that the specification leaves free. Survivor 10 (`ack_taken` stuck at 0) also survives the bench case that resets the register port while a served read waits for `reg_ack`.
- At 3 lanes a window can wait longer than one window period. The vectors are generated for 4 lanes only.
- The open net check of the ECO stage was seen to fail only on route 11's ECO database; no kept case makes it fail in CI, which does not route.

## Tools and commands

The sign-off tool is `signoff` (version 1.6), which must be installed on the machine. Only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: model unit tests, `make proofs` (the control-unit proof of mutant 103 passes and its broken case fails), vectors replayed through the model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and bad-input cases, and `signoff run --early` on the placed database |
| `make vectors` | regenerates tests/cases/ from model/gen_cases.py and replays every case through the model |
| `make bench`, `make mutants` | the testbench alone, or with coverage and mutants |
| `make flow-place`, `make flow-cts`, `make flow-grt` | the flow through placement, clock tree, or global route with its repair (build/flow/) |
| `make flow-route`, `make flow-eco`, `make layout` | detailed route, the ECO stage on extracted parasitics with its open net check, and the final database, netlist, GDS and picture |
| `make views`, `make views-update` | the hand-off views from the final database into build/views/, and the copy of the LEF and Liberty files into views/ |
| `make clock-report`, `make scan-shift`, `make xcheck`, `make band-check`, `make views-check` | the project's own checks: clock insertion, skew and port spread at both corners, the scan-shift simulation through every chain, the four-state simulation after reset, each unit's share outside its band, and the views against the routed macro, the pin match and the abutted pair |
| `make check-cases`, `make clock-cases`, `make scan-cases`, `make xcheck-cases`, `make views-cases` | each own check on its bad inputs, which must fail |
| `make signoff` | rebuilds the layout and the views, then runs every check of `signoff` and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
