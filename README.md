# Moab-MUD

Moab-MUD is the uplink multiuser detector of a CDMA base-station receive chip, hardened as one arrayable IHP SG13G2 macro, `moab_mud`. One instance serves 8 asynchronous users on 2 antennas at 3.84 Mcps with length-16 codes and QPSK. Each of its 48 fingers filters one path with the user's code plus an adapted part that is kept orthogonal to the code and updated blind by LMS, a decision-directed channel estimator follows each finger, and a combiner adds the paths by maximal ratio and the antennas by equal gain into 8-bit soft bits. Four MAC lanes, four sample SRAMs and four weight SRAMs carry the work at 140 MHz. The chip places four instances side by side.

![layout](runs/layout.png)

Route 9 (closure pass 2), the last routed layout, 1014 x 4056 um: the whole die with its units' cells and the eight SRAMs (left) and a routed window at the corner of a weight SRAM with Metal2 to Metal5 (right), supply straps outlined. runs/placement.png colours the units of route 9's placement (place 9), each held in its band; the pockets between the sample banks are no fuller than the rest of the north band.

The design is specified in doc/specification.rst and doc/interface.rst, the verification plan is doc/verification.rst, the review of the plan and the later findings are doc/design_review.rst, and doc/integration.rst is for the chip team. Runs and their records are in runs/, listed in runs/runs.rst.

## Targets and results

Route 9 is the layout of closure pass 2 (runs/closure_2.rst), built by `make` from commit 75ccd19 and run through `make signoff` at commit eb2be4d; `signoff run --record` with signoff/pending holding this layout's three open rows gives SIGNOFF OPEN, 27 checks passed and 3 open (runs/signoff.rst).

| target | limit | measured on route 9 | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner, 5% OCV, 0.25 ns uncertainty | 7.14 ns, no negative slack | -1.982 ns, 185 of 23,726 endpoints, 108 ns in all (missed); recovery -0.031 ns on 8 endpoints (missed) | runs/signoff.rst, eb2be4d |
| hold at every corner | no negative slack | -0.079 ns at the fast corner, 18 endpoints (missed); 131 hold cells in the final netlist against the plan's 350 | as above |
| flow timing against sign-off | same worst paths, within 2% of the period | the final stage's -1.982 / -0.079 ns and endpoints equal sign-off's | runs/closure_2.rst |
| soft symbols per 1000 cycles, sustained workload | at least 13.7 | 13.714, no drop, gap flag or error | `make bench`, run `workload`, ea8e825 |
| longest window-to-soft-word latency | none, it shows the scheduling margin | 173 cycles | as above |
| bench runs | 12 at most, under 40 s | 12 runs, about 4 s of simulation | runs/mutants.rst |
| coverage, in CI | 90% of lines and branches | 99.6% and 99.2% | runs/mutants.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (survivor 10 taken to be equivalent, not proved) | `make mutants`, ea8e825 |
| cells | about 31,000 (estimate); sign-off `size` at most 93,000 logic cells | 115,425 cells at synthesis; `size` passes | runs/signoff.rst |
| netlist against RTL, equivalence, crossings, structure, gate simulation | pass | pass (`rtl`: 381 of 37,213 compare points rest on random cycles) | runs/signoff.rst |
| utilization | 53% at RTL freeze | 53.4% at global placement | `make floorplan-check` |
| outline | 4:1, die at most 4,113,700 um2 | 1014.24 x 4055.94 um die (4,113,686 um2), core 994.08 x 4033.26 um | runs/rtl_freeze.rst |
| units in their bands | at most 2% of a unit's cell area outside; pockets between the sample banks no more than 10 points over the rest of the north band | 0.03% at most (control unit); pockets 55.9% against 55.1% | `make band-check` |
| clock insertion, skew, sample-port spread | 2.7 ns, 0.6 ns, 0.5 ns at slow and fast | slow: 3.328, 0.971, 0.018 ns (insertion and skew missed); fast: 1.438, 0.425, 0.014 ns | `make clock-report`, runs/closure_2.rst |
| routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, `routing` passes (the supply short of route 3 is gone) | runs/closure_2.rst |
| antennas | none | 6 nets, from 264 after routing, after two rounds of diodes (500 diodes) (missed) | runs/signoff.rst |
| electrical | Liberty's slew, capacitance and fanout; a buffer at each port | 42 slew and 36 capacitance pins at the slow corner, 105 ports without a buffer (missed) | runs/signoff.rst |
| static IR drop | 3% per rail | `ir` passes, with ideal supplies on the TopMetal1 pins | runs/signoff.rst |
| DRC, LVS | clean, no waiver | both pass; DRC density not checked, the SRAMs are black boxes | runs/signoff.rst |
| Liberty views against the routed macro | within 5% (floors 5 ps, 0.5 fF) | 935 figures a corner; 38, 26 and 22 clock-to-output figures of `reg_rdata` and `reg_ack` over 5% (up to 9.5%) at slow, typical and fast (missed) | `make views-check`, doc/integration.rst |
| west and east sample pins | every pair at the same height, layer and shape | 37 of 37 pairs | as above |
| abutted pair from the Liberty views | setup and hold met at every corner | setup 3.549 / 4.889 / 5.629 ns, hold 1.155 / 0.685 / 0.426 ns at slow / typical / fast | as above |

## Status

The design is not signed off. Route 9 passes every sign-off check but three, each in signoff/pending with its figure and cause: `slack` (setup -1.98 ns, hold -0.08 ns, recovery -0.03 ns), `electrical` (slew, capacitance and port buffers) and `antenna` (6 nets). The project's own clock report misses insertion and skew at the slow corner, and the Liberty check misses on the `cfg_clk` outputs. No release has been made, and `signoff run --release` has not been run.

Closure pass 2 fixed the north band's congestion (the placer did not see the sample banks and crowded the pockets between them: 88,041 overflow before, 0 now), the supply short, the clock slew, the register naming of the combiner, and cut the antenna nets from 189 to 6 and the setup miss from 4.53 to 1.98 ns (runs/closure_2.rst). Still open, with their causes:

- Setup: weak gates on long wires within the kit's 2.5 ns transition limit (the worst path passes a `nor4` at 2.16 ns of transition). An ECO trial that repaired to 1.0 ns on the routed layout did not route clean; the flow at the current commit repairs to 1.0 ns before detailed routing (below).
- Electrical: the clock gates' test enables are not repaired, because the function constraints hold `scan_en` and `test_mode` constant and the repair skips constant nets and route 9's flow inserted no port buffers. Both are fixed in the flow at the current commit (below).
- Clock tree: clock nets now route on Metal4 and Metal5 and the tree is planned with those layers' wire values (balanced to 2.60 ns on estimates), but the routed tree is 0.7 ns later, and the weight macros' clock pins are latest.
- Hold: the antenna rounds reroute nets after the ECO's hold repair, which leaves 18 endpoints short at the fast corner.
- The Liberty views' `cfg_clk` clock-to-output arcs lie 5 to 9.5% above the routed macro's; the cause is not found.

The flow at the current commit goes further than route 9: every port gets a buffer, the electrical repair before detailed routing works to 1.0 ns of transition and repairs the test enables too. Judged at global route on a copy of route 9's database, setup after the stage's repair is -1.06 ns against route 9's -1.82 ns, and hold at the fast corner +0.03 ns, and its detailed route ends with 0 violations (runs/closure_2.rst, Closure pass 3 started). Its ECO stage and sign-off have not run, so `make signoff` at the current commit builds a new layout, whose views will differ from the committed ones until `make views-update`.

The hand-off views (LEF and Liberty at three corners) are committed in views/ from route 9 and held equal to the rebuilt ones by sign-off's `rebuilt` check.

Other open items and known weaknesses:

- The cell count is about 3.7 times the planned 31,000 (runs/trial_synthesis.rst).
- Mutant survivors 10, 12, 21, 95, 103 and 109 are listed with their reasons in runs/mutants.rst. Survivor 10 (`ack_taken` stuck at 0) also survives the new bench case that resets the register port while a served read waits for `reg_ack`.
- At 3 lanes a window can wait longer than one window period. The vectors are generated for 4 lanes only.

## Tools and commands

The sign-off tool is `signoff` (version 1.6), which must be installed on the machine. Only its verdict SIGNOFF PASS signs the design off. The flow also needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` (run by `.ci/run`) | the test command: model unit tests, vectors replayed through the model, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks and bad-input cases, and `signoff run --early` on the placed database |
| `make vectors` | regenerates tests/cases/ from model/gen_cases.py and replays every case through the model |
| `make bench`, `make mutants` | the testbench alone, or with coverage and mutants |
| `make flow-place`, `make flow-cts`, `make flow-grt` | the flow through placement, clock tree, or global route with its repair (build/flow/) |
| `make flow-route`, `make flow-eco`, `make layout` | detailed route, the ECO stage on extracted parasitics, and the final database, netlist, GDS and picture |
| `make views`, `make views-update` | the hand-off views from the final database into build/views/, and the copy of the LEF and Liberty files into views/ |
| `make clock-report`, `make scan-shift`, `make xcheck`, `make band-check`, `make views-check` | the project's own checks: clock insertion, skew and port spread at both corners, the scan-shift simulation through every chain, the four-state simulation after reset, each unit's share outside its band, and the views against the routed macro, the pin match and the abutted pair |
| `make check-cases`, `make clock-cases`, `make scan-cases`, `make xcheck-cases`, `make views-cases` | each own check on its bad inputs, which must fail |
| `make signoff` | rebuilds the layout and the views, then runs every check of `signoff` and the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
